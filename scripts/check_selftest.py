#!/usr/bin/env python3
# Damaged copies of each own check's inputs, each of which that check must
# fail with the expected line, while the clean input does not show that line.
#   python3 scripts/check_selftest.py pairs slvt ...
import hashlib
import os
import pathlib
import re
import subprocess
import sys

WORK = pathlib.Path("build/checks/selftest")
TILE = pathlib.Path("build/cor_tile")
TOP = pathlib.Path("build/chabahar_cor")


def latest(level, stages, suffix):
    for stage in stages:
        path = level / f"{stage}{suffix}"
        if path.exists():
            return path
    raise SystemExit(f"FAIL selftest: no {suffix} of {level} among {', '.join(stages)}")


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def damage(name, text):
    path = WORK / name
    path.write_text(text)
    return path


def substitute(text, pattern, replacement, count=1):
    """Applies a regular expression exactly count times, or stops the test."""
    changed, made = re.subn(pattern, replacement, text, count=count, flags=re.M)
    if made != count:
        raise SystemExit(f"FAIL selftest: '{pattern}' matched {made} times, not {count}")
    return changed


# pairs: tile moved by one database unit, two nets crossed, a pin moved in the
# tile's abstract, a DEF cut short
def pairs_cases():
    top_def = latest(TOP, ["final", "route", "cts", "place"], ".def")
    tile_lef = TILE / "cor_tile.lef"
    text = top_def.read_text()
    lef = tile_lef.read_text()

    def command(def_file, lef_file=tile_lef):
        return ["python3", "scripts/check_pairs.py", str(def_file), str(lef_file)]

    moved = substitute(text, r"^(    - u_tile_1_2 cor_tile \+ \w+ \( \d+ )(\d+)",
                       lambda match: f"{match.group(1)}{int(match.group(2)) + 1}")
    crossed = substitute(text, r"\( u_tile_0_1 x_in\[0\] \)", "( u_tile_0_1 x_in[9] )")
    crossed = substitute(crossed, r"\( u_tile_0_1 x_in\[1\] \)", "( u_tile_0_1 x_in[0] )")
    crossed = substitute(crossed, r"\( u_tile_0_1 x_in\[9\] \)", "( u_tile_0_1 x_in[1] )")
    shifted = substitute(lef, r"(  PIN x_out\[0\]\n(?:.*\n){4}\s+RECT\s+\S+ )(\S+)( \S+ )(\S+)",
                         lambda match: f"{match.group(1)}{float(match.group(2)) + 0.024:.3f}"
                                       f"{match.group(3)}{float(match.group(4)) + 0.024:.3f}")
    cut = text[:text.index("\nNETS ") + 2000]
    yield "pairs", command(top_def), [
        ("tile_moved", command(damage("top.tile_moved.def", moved)),
         r"MISS: u_tile_1_1/x_out\[0\] and u_tile_1_2/x_in\[0\] are 1 dbu apart in y"),
        ("nets_crossed", command(damage("top.nets_crossed.def", crossed)),
         r"MISS: u_tile_0_0/x_out\[0\] and u_tile_0_1/x_in\[0\] are on nets"),
        ("pin_moved", command(top_def, damage("tile.pin_moved.lef", shifted)),
         r"MISS: u_tile_0_0/x_out\[0\] and u_tile_0_1/x_in\[0\] are 24 dbu apart in y"),
        ("def_cut", command(damage("top.def_cut.def", cut)),
         r"FAIL check-pairs: cannot read the layout"),
    ]


# slvt: the tile's logic turned SLVT, a master of no flavour, half the rows
# of the tile taken away, a DEF that is not there
def slvt_cases():
    tile_def = latest(TILE, ["final", "route", "cts", "place"], ".def")
    top_def = latest(TOP, ["final", "route", "cts", "place"], ".def")
    kit = pathlib.Path(os.environ["PLATFORM_DIR"]) / "lef"
    lefs = [str(kit / f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    text = tile_def.read_text()

    def command(tile, top=top_def):
        return ["python3", "scripts/check_slvt.py", str(tile), str(top)] + lefs

    body = text.index("\nCOMPONENTS ")
    head, components = text[:body], text[body:]
    turned = head + re.sub(r"^(    - \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)R ", r"\1SL ",
                           components, flags=re.M)
    foreign = substitute(text, r"^(    - \S+ INV\w+_ASAP7_75t_)R ", r"\1X ")
    rows = [line for line in text.splitlines() if line.startswith("ROW ")]
    halved = text
    for line in rows[len(rows) // 2:]:
        halved = halved.replace(line + "\n", "", 1)
    yield "slvt", command(tile_def), [
        ("tile_slvt", command(damage("tile.slvt.def", turned)),
         r"FAIL check-slvt: SLVT [3-9]\d\.\d+% of"),
        ("no_flavour", command(damage("tile.no_flavour.def", foreign)),
         r"MISS: cells of no known flavour: INV\w+_ASAP7_75t_X \(1\)"),
        ("rows_halved", command(damage("tile.rows_halved.def", halved)),
         r"FAIL tile utilization: 1\d\d\.\d%"),
        ("no_def", command(tile_def, WORK / "missing.def"),
         r"FAIL check-slvt: cannot read the layout"),
    ]


def top_spef():
    """The top's slow SPEF, or its wire estimate until it is routed."""
    routed = TOP / "chabahar_cor_slow.spef"
    if (TOP / "final.v").exists() and routed.exists():
        return routed
    estimate = pathlib.Path("build/checks/flat/chabahar_cor.estimate.spef")
    status, output = run(["make", "-s", "--no-print-directory", str(estimate)])
    if status:
        raise SystemExit(f"FAIL selftest: no wire estimate of the top\n{output}")
    return estimate


def slow_net(text, pin, factor=1000.0, branch=False):
    """Multiplies the resistances of the net that connects pin (INST:PIN or
    a port) by factor, or with branch only those that end at the pin."""
    # a SPEF with a name map names instances by their index, ports by name
    names = {}
    if "\n*NAME_MAP" in text:
        table = text.split("\n*NAME_MAP", 1)[1].split("\n*PORTS", 1)[0].split("\n*D_NET", 1)[0]
        names = {name: index for index, name in re.findall(r"^(\*\d+) (\S+)$", table, re.M)}
    instance, _, terminal = pin.rpartition(":")
    if instance:
        pin = f"{names.get(instance, instance)}:{terminal}"
    nets = text.split("\n*D_NET ")
    hits = [index for index, net in enumerate(nets)
            if re.search(rf"^\*[IP] {re.escape(pin)}( |$)", net.split("*CAP")[0], re.M)]
    if len(hits) != 1:
        raise SystemExit(f"FAIL selftest: {len(hits)} nets connect {pin} in the SPEF")
    net = nets[hits[0]]
    head, res = net.split("*RES\n", 1)
    lines = res.split("\n")
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 4 and words[0].isdigit() and (not branch or pin in words[1:3]):
            lines[index] = " ".join(words[:3] + [f"{float(words[3]) * factor:g}"])
    nets[hits[0]] = head + "*RES\n" + "\n".join(lines)
    return "\n*D_NET ".join(nets)


def flat_command(target, damage_env):
    return ["make", "-s", "--no-print-directory", target, f"FLAT_DAMAGE={damage_env}"]


# clock: the clock port's wire slowed, one tile's clock wire slowed, the
# top's parasitics missing
def clock_cases():
    text = top_spef().read_text()
    root = damage("top.clock_root.spef", slow_net(text, "clk"))
    tile = damage("top.tile_clock.spef", slow_net(text, "u_tile_2_1:clk", 1e8, branch=True))
    yield "clock", flat_command("check-clock", ""), [
        ("root_slowed", flat_command("check-clock", f"TOP_SPEF={root}"),
         r"MISS: slow core_clk insertion \d+\.\d ps"),
        ("tile_late", flat_command("check-clock", f"TOP_SPEF={tile}"),
         r"MISS: slow core_clk skew \d+\.\d ps, from \S+ to u_tile_2_1/"),
        ("no_spef", flat_command("check-clock", f"TOP_SPEF={WORK / 'missing.spef'}"),
         r"FAIL check-clock slow: no file"),
    ]


# flat: one X hop slowed, one tile's clock late against its neighbours, a
# tile netlist cut short
def flat_cases():
    text = top_spef().read_text()
    hop = damage("top.x_hop.spef", slow_net(text, "u_tile_1_1:x_out[2]", 1e5))
    late = damage("top.late_tile.spef", slow_net(text, "u_tile_2_1:clk", 1e8, branch=True))
    netlist = latest(TILE, ["final", "route", "cts", "place"], ".v").read_text()
    cut = damage("tile.cut.v", netlist[:len(netlist) // 2])
    # parasitics older than their netlist fail before the netlist is read
    tile_spef = damage("tile.spef", (TILE / "cor_tile_slow.spef").read_text())
    yield "flat", flat_command("check-flat", ""), [
        ("x_hop_slowed", flat_command("check-flat", f"TOP_SPEF={hop}"),
         r"MISS: slow setup tile to tile slack -\d+\.\d ps, from u_tile_1_1/\S+ to u_tile_1_2/"),
        ("tile_clock_late", flat_command("check-flat", f"TOP_SPEF={late}"),
         r"MISS: fast hold tile to tile slack -\d+\.\d ps, from \S+ to u_tile_2_1/"),
        ("netlist_cut", flat_command("check-flat", f"TILE_NETLIST={cut} TILE_SPEF={tile_spef}"),
         r"FAIL check-flat slow: the run ended with status \d+ and no verdict"),
    ]


def open_scan_input(text):
    """Ties the SI pin of the first scan flop of a netlist low."""
    return substitute(text, r"^(\s*SDFH\w+ [^;]*?\.SI\()[^)]*\)", r"\g<1>1'b0)")


# scan: one top flop's scan input tied low, the same in the tile, a top
# netlist cut short, a top spare flop made a scan flop
def scan_cases():
    top = latest(TOP, ["final", "route", "cts", "place"], ".v")
    tile = latest(TILE, ["final", "route", "cts", "place"], ".v")
    top_text = top.read_text()

    def command(case, top_file=top, tile_file=tile):
        return ["python3", "scripts/check_scan.py", str(top_file), str(tile_file),
                "--work", str(WORK / f"scan_{case}")]

    yield "scan", command("clean"), [
        ("top_chain_open", command("top_chain_open", damage("top.scan_open.v", open_scan_input(top_text))),
         r"MISS: chain [4-7]: "),
        ("tile_chain_open", command("tile_chain_open", tile_file=damage("tile.scan_open.v", open_scan_input(tile.read_text()))),
         r"MISS: chain [0-3]: "),
        ("netlist_cut", command("netlist_cut", damage("top.cut.v", top_text[:len(top_text) // 2] + "\nendmodule\n")),
         r"FAIL check-scan: the simulation ended with status [1-9]"),
        ("spare_scan_flop", command("spare_scan_flop", damage("top.spare_scan.v", substitute(
            top_text, r"^(\s*)DFFHQNx1_ASAP7_75t_R(\s+spare_)", r"\1SDFHx1_ASAP7_75t_R\2"))),
         r"MISS: top: spare flops with a scan input: spare_"),
    ]


# xprop: both registers behind irq (STATUS.READY and CTRL.IRQ_EN) left
# without their resets, an RTL file that is not there. One alone does not
# show, since the other one's reset value masks it.
def xprop_cases():
    slave = pathlib.Path("rtl/axi_slave.sv").read_text()
    control = pathlib.Path("rtl/integration_ctrl.sv").read_text()
    no_enable = damage("axi_slave.no_irq_enable_reset.sv", substitute(slave, r"^\s*irq_enable <= 1'b0;\n", ""))
    no_ready = damage("integration_ctrl.no_ready_reset.sv", substitute(control, r"^\s*ready <= 1'b0;\n", ""))

    def command(case, *replace):
        return ["python3", "scripts/check_xprop.py", "--work", str(WORK / f"xprop_{case}")] + \
            [word for pair in replace for word in ("--replace", pair)]

    yield "xprop", command("clean"), [
        ("irq_unreset", command("irq_unreset", f"rtl/axi_slave.sv={no_enable}",
                                f"rtl/integration_ctrl.sv={no_ready}"),
         r"MISS: irq unknown in \d+ of \d+ AXI cycles after reset"),
        ("rtl_missing", command("rtl_missing", f"rtl/axi_slave.sv={WORK / 'missing.sv'}"),
         r"FAIL check-xprop: no file"),
    ]


# gates_xprop: the sum gates' enable without its valid pair, which leaves
# every lag's gate unknown from reset to the first dump with no samples
def gates_xprop_cases():
    lag = pathlib.Path("rtl/cor_lag.sv").read_text()
    unqualified = damage("cor_lag.sum_gate_unqualified.sv",
                         substitute(lag, r"\(dump \| \(both_valid & \((carry_\w+) != 2'sd0\)\)\)",
                                    r"(dump | (\1 != 2'sd0))", count=2))

    def command(case, *replace):
        return ["python3", "scripts/check_xprop.py", "--bench", "tests/gates_xprop_tb.sv", "--top", "gates_xprop_tb",
                "--verdict", "check-gates-xprop", "--work", str(WORK / f"gates_xprop_{case}")] + \
            [word for pair in replace for word in ("--replace", pair)] + ["+test=idle"]

    yield "gates_xprop", command("clean"), [
        ("sum_gate_unqualified", command("sum_gate_unqualified", f"rtl/cor_lag.sv={unqualified}"),
         r"MISS: dut\.u_tile_\d_\d\.g_lag\[\d+\]\.u_lag\.u_high_(re|im)_gate\.enable unknown in \d+ core cycles of \d+ after reset"),
    ]


# abstract: the final stage's abstract, which blocks the top's whole box; a
# pin stretched into the notch; a DEF that is not there
def abstract_cases():
    top_def = TOP / "final.def"
    handoff = TOP / "handoff" / "chabahar_cor.lef"
    bloated = TOP / "chabahar_cor.lef"
    for path in (top_def, handoff, bloated):
        if not path.exists():
            raise SystemExit(f"FAIL selftest: no {path}; make handoff LEVEL=chabahar_cor first")

    def command(lef, def_file=top_def):
        return ["python3", "scripts/check_abstract.py", str(lef), str(def_file)]

    # the notch's corner from the die outline, as the abstract writes it
    outline = re.search(r"^DIEAREA (.*);", top_def.read_text(), re.M)
    if not outline:
        raise SystemExit(f"FAIL selftest: no DIEAREA in {top_def}")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", top_def.read_text()).group(1))
    corners = [int(value) for value in re.findall(r"-?\d+", outline.group(1))]
    notch_x = f"{min(x for x in corners[0::2] if x > 0) / units:g}"
    notch_y = f"{min(y for y in corners[1::2] if y > 0) / units:g}"

    # x_re[0] sits on the notch's north edge; its shape now reaches 1 um
    # down into the notch
    stretched = substitute(handoff.read_text(),
                           rf"(  PIN x_re\[0\]\n(?:.*\n){{4}}\s+RECT\s+\S+ ){re.escape(notch_y)}( )",
                           lambda match: f"{match.group(1)}{float(notch_y) - 1:g}{match.group(2)}")
    yield "abstract", command(handoff), [
        ("bloated", command(bloated),
         r"FAIL check-abstract: 20 of \d+ shapes \(20 OBS, \d+ PIN\) overlap the notch "
         rf"\(0\.\.{re.escape(notch_x)} x 0\.\.{re.escape(notch_y)} um\)"),
        ("pin_in_notch", command(damage("top.pin_in_notch.lef", stretched)),
         r"FAIL check-abstract: 1 of \d+ shapes .*: OBS on 0 layers, 1 pins"),
        ("no_def", command(handoff, WORK / "missing.def"),
         r"FAIL check-abstract: cannot read"),
    ]


def handoff_command(damage_env=""):
    return ["make", "-s", "--no-print-directory", "check-handoff", f"HANDOFF_DAMAGE={damage_env}"]


# handoff: the top's functional constraints on a port that is not there, a
# tile abstract with a pin on a layer that the kit lacks, a top timing view
# that is not there, a top timing view whose clk needs 1191 ps
def handoff_cases():
    sdc = TOP / "handoff" / "chabahar_cor.func.sdc"
    lef = TILE / "handoff" / "cor_tile.lef"
    lib = TOP / "handoff" / "chabahar_cor_slow.lib"
    for path in (sdc, lef, lib):
        if not path.exists():
            raise SystemExit(f"FAIL selftest: no {path}; make handoff first")
    unknown = damage("top.unknown_port.func.sdc",
                     substitute(sdc.read_text(), r"\[get_ports \{irq\}\]", "[get_ports {irq_n}]"))
    layer = damage("tile.bad_layer.lef",
                   substitute(lef.read_text(), r"(  PIN x_in\[0\]\n(?:.*\n){3}\s+LAYER )M4 ;", r"\1M42 ;"))
    slow_clock = damage("top.slow_clock.lib",
                        substitute(lib.read_text(),
                                   r'(related_pin : "clk";\s*timing_type : minimum_period;\s*'
                                   r'rise_constraint\(scalar\) \{\s*values\(")[0-9.]+'
                                   r'("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")[0-9.]+',
                                   r"\g<1>1191.0\g<2>1191.0"))
    yield "handoff", handoff_command(), [
        ("sdc_unknown_port", handoff_command(f"TOP_SDC_func={unknown}"),
         r"FAIL check-handoff slow: top func SDC: \d+ warnings: .*irq_n"),
        ("lef_bad_layer", handoff_command(f"TILE_LEF={layer}"),
         r"FAIL check-handoff slow: tile LEF: \d+ warnings: .*M42"),
        ("no_lib", handoff_command(f"TOP_LIB={WORK / 'missing.lib'}"),
         r"FAIL check-handoff slow: no file \S*missing\.lib"),
        ("clock_period_raised", handoff_command(f"TOP_LIB={slow_clock}"),
         r"MISS: slow top model: clk minimum_period 1191\.0 ps above 941 ps"),
    ]


# bump sources: one feed point moved by 1 um, one left out
def bump_sources_cases():
    outline = os.environ.get("OUTLINE", "1.1")
    bumps = TOP / "bumps.toml"
    committed = pathlib.Path(f"signoff/chabahar_cor.bumps-{outline}.toml")
    if not bumps.exists():
        raise SystemExit(f"FAIL selftest: no {bumps}; make bumps LEVEL=chabahar_cor first")
    text = committed.read_text()

    def command(sources):
        return ["python3", "scripts/bump_sources.py", str(bumps), outline, "--check", str(sources)]

    moved = substitute(text, r'\["M9", ([\d.]+), ([\d.]+)\]',
                       lambda match: f'["M9", {float(match.group(1)) + 1:.3f}, {match.group(2)}]')
    dropped = substitute(text, r'\["M9", [\d.]+, [\d.]+\], ', "")
    yield "bump_sources", command(committed), [
        ("point_moved", command(damage("bumps.point_moved.toml", moved)),
         r"MISS: \S+ has 1 feed points that are no bump of \S+, and lacks 1"),
        ("point_dropped", command(damage("bumps.point_dropped.toml", dropped)),
         r"MISS: \S+ has 0 feed points that are no bump of \S+, and lacks 1"),
    ]


# ECO start: one level's sum changed by a digit; the count of dropped
# integrations wrapping past 0xFFFF; ECO exceptions: one removed cell left
# out of the list, one name that the layout does not change added. With no
# ECO open, the start is the routed top and the ECO's layout a copy of it
# with one cell removed and one moved.
def eco_cases():
    start_def = TOP / "final.def"
    tile_def = TILE / "final.def"
    for path in (start_def, tile_def):
        if not path.exists():
            raise SystemExit(f"FAIL selftest: no {path}; make final of both levels first")

    def start_command(file):
        return ["make", "--no-print-directory", "check-eco-start", f"ECO_START_SUMS={file}"]

    sums = "".join(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {path}\n" for path in (tile_def, start_def))
    changed = substitute(sums, r"^([0-9a-f])(\S*  build/chabahar_cor/final\.def)",
                         lambda match: f"{'1' if match.group(1) != '1' else '2'}{match.group(2)}")
    yield "eco_start", start_command(damage("start.sha256", sums)), [
        ("sum_changed", start_command(damage("start.sum_changed.sha256", changed)),
         r"FAIL check-eco-start: the levels differ from the release's"),
    ]

    count_rtl = pathlib.Path("rtl/integration_ctrl.sv")

    def count_command(file):
        return ["make", "--no-print-directory", "check-dropped-count", f"DROPPED_COUNT_RTL={file}"]

    wraps = substitute(count_rtl.read_text(), r"boundary && drop && dropped != 16'hFFFF", "boundary && drop")
    yield "dropped_count", count_command(count_rtl), [
        ("count_wraps", count_command(damage("integration_ctrl.count_wraps.sv", wraps)),
         r"FAIL dropped_count .*: moved off the top"),
    ]

    def frozen_command(file):
        return ["python3", "scripts/eco_frozen.py", str(start_def), str(final_def), str(file), "--check"]

    text = start_def.read_text()
    cells = re.findall(r"^    - (_\d+_) (\w+) \+ PLACED \( (\d+) (\d+) \)", text, re.M)
    if len(cells) < 2:
        raise SystemExit(f"FAIL selftest: fewer than two placed logic cells in {start_def}")
    (removed, *_), (moved, master, x, y) = cells[:2]
    final_text = substitute(text, rf"^    - {removed} .*?;\n", "", count=1)
    final_text = substitute(final_text, rf"^(    - {moved} {master} \+ PLACED \( ){x}",
                            lambda match: f"{match.group(1)}{int(x) + 54}")
    final_def = damage("eco.final.def", final_text)
    config = damage("eco.toml", "[frozen]\n# except list: written by scripts/eco_frozen.py (make eco-frozen)\n"
                    "# end of the except list\n")
    status, output = run(["python3", "scripts/eco_frozen.py", str(start_def), str(final_def), str(config)])
    if status:
        raise SystemExit(f"FAIL selftest: eco_frozen.py did not write {config}: {output.strip()}")
    listing = config.read_text()
    missing = substitute(listing, rf'^    "{removed}",\n', "")
    extra = substitute(listing, r'^except = \[\n', 'except = [\n    "_00000000_",\n')
    yield "eco_frozen", frozen_command(config), [
        ("cell_left_out", frozen_command(damage("eco.cell_left_out.toml", missing)),
         r"FAIL eco-frozen: .* lists other exceptions than the layout's"),
        ("name_added", frozen_command(damage("eco.name_added.toml", extra)),
         r"FAIL eco-frozen: .* lists other exceptions than the layout's"),
    ]


# power groups: the tile's instance table cut to its first half, whose
# groups then fall short of the sign-off total
def power_groups_cases():
    folder = pathlib.Path("build/signoff/cor_tile")
    for name in ("report.json", "power/instances.tsv", "activity/activity.tcl"):
        if not (folder / name).exists():
            raise SystemExit(f"FAIL selftest: no {folder / name}; make signoff first")
    cut = WORK / "power_cut"
    for part in ("power", "activity"):
        (cut / part).mkdir(parents=True, exist_ok=True)
    lines = (folder / "power" / "instances.tsv").read_text().splitlines(keepends=True)
    damage("power_cut/power/instances.tsv", "".join(lines[:len(lines) // 2]))
    for name in ("report.json", "activity/activity.tcl"):
        damage(f"power_cut/{name}", (folder / name).read_text())

    def command(level):
        return ["python3", "scripts/power_groups.py", str(level)]

    yield "power_groups", command(folder), [
        ("table_cut", command(cut),
         r"FAIL power-groups: \S+: the groups add up to \d+\.\d+ mW, report\.json has \d+\.\d+ mW"),
    ]


# gates: a clock gate that opens in every cycle (a lag's high sum bits, an
# SRAM's clock), a level counter segment's gate without its reset term, and
# a snapshot gate opened on a restart too; each bench counts the pulses due
def gates_cases():
    simulator = os.environ.get("SIM_RTL", "").split()
    if not simulator:
        raise SystemExit("FAIL selftest: SIM_RTL is not set; run it through make check-selftest")
    lag = pathlib.Path("rtl/cor_lag.sv").read_text()
    sram = pathlib.Path("rtl/sram_256x64.sv").read_text()
    counters = pathlib.Path("rtl/level_counters.sv").read_text()
    lag_open = damage("cor_lag.high_gate_open.sv",
                      substitute(lag, r"\.enable      \(dump \| \(both_valid & \(carry_re != 2'sd0\)\)\),",
                                 ".enable      (1'b1),"))
    sram_open = damage("sram_256x64.gate_open.sv",
                       substitute(sram, r"(\.enable\s*\()[^)]*(\),)", r"\g<1>1'b1\2"))
    no_reset = damage("level_counters.no_reset_term.sv",
                      substitute(counters, r"\.enable      \(!rst_n \| restart \| step\[j\]\[i\]\),",
                                 ".enable      (restart | step[j][i]),"))
    snap_restart = damage("level_counters.snap_on_restart.sv",
                          substitute(counters, r"\.enable      \(snap\),",
                                     ".enable      (snap | restart),"))
    models = ["tests/models/gate_activity.sv", "tests/models/ICGx1_ASAP7_75t_R.sv"]
    tile_rtl = os.environ.get("TILE_RTL", "").split()
    if not tile_rtl:
        raise SystemExit("FAIL selftest: TILE_RTL is not set; run it through make check-selftest")

    def bench(files, top, test):
        return simulator + files + models + [f"tests/{top}.sv", "--top", top, f"+test={test}"]

    def tile(lag_file="rtl/cor_lag.sv"):
        return bench([lag_file if name == "rtl/cor_lag.sv" else name for name in tile_rtl], "tile_gates_tb", "random")

    def sram_bench(sram_file="rtl/sram_256x64.sv"):
        return bench(["rtl/clock_gate.sv", sram_file, "tb/models/sram_activity.sv", "tb/models/fakeram_256x64.sv"],
                     "sram_gate_tb", "random")

    def counter_bench(counter_file="rtl/level_counters.sv"):
        return bench(["rtl/clock_gate.sv", counter_file], "level_counters_tb", "reset")

    yield "gates tile", tile(), [
        ("high_gate_open", tile(str(lag_open)), r"re high clock pulsed with no cause"),
    ]
    yield "gates sram", sram_bench(), [
        ("sram_gate_open", sram_bench(str(sram_open)), r"macro clock pulsed with ce 0, test_enable 0"),
    ]
    yield "gates level_counters", counter_bench(), [
        ("no_reset_term", counter_bench(str(no_reset)), r"segment 0 clock did not pulse, sample -1 \(reset\)"),
        ("snap_on_restart", counter_bench(str(snap_restart)), r"snapshot clock pulsed with no cause"),
    ]


CHECKS = {
    "eco": eco_cases,
    "bump_sources": bump_sources_cases,
    "pairs": pairs_cases,
    "slvt": slvt_cases,
    "clock": clock_cases,
    "flat": flat_cases,
    "scan": scan_cases,
    "xprop": xprop_cases,
    "gates_xprop": gates_xprop_cases,
    "gates": gates_cases,
    "abstract": abstract_cases,
    "handoff": handoff_cases,
    "power_groups": power_groups_cases,
}


def main():
    names = sys.argv[1:] or list(CHECKS)
    unknown = [name for name in names if name not in CHECKS]
    if unknown:
        raise SystemExit(f"FAIL selftest: no check {', '.join(unknown)}; there are {', '.join(CHECKS)}")
    WORK.mkdir(parents=True, exist_ok=True)
    failed = total = 0
    for name in names:
        for check, clean_command, cases in CHECKS[name]():
            clean_status, clean_output = run(clean_command)
            verdicts = [line for line in clean_output.splitlines() if re.match(r"(PASS|FAIL) ", line)]
            for line in verdicts or ["no verdict"]:
                print(f"clean input: {line}")
            for case, command, expected in cases:
                status, output = run(command)
                if re.search(expected, clean_output):
                    verdict = "FAIL (the clean input gives the same line)"
                elif status == 0:
                    verdict = "FAIL (the check passed)"
                elif not re.search(expected, output):
                    verdict = "FAIL (the expected line is missing)"
                else:
                    verdict = "PASS"
                total += 1
                failed += verdict != "PASS"
                print(f"{verdict:5}  {check} {case}")
                shown = [line for line in output.splitlines() if re.search(expected, line)]
                for line in (shown or output.splitlines()[-5:])[:3]:
                    print(f"         {line}")
    print(f"{total - failed} of {total} damaged copies caught")
    return 1 if failed or total == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
