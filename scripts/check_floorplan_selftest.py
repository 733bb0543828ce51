#!/usr/bin/env python3
# Damaged copies of the placed DEFs, each of which the floorplan check must fail
import pathlib
import re
import subprocess
import sys

WORK = pathlib.Path("build/check_floorplan")


def check(level, def_file):
    run = subprocess.run(
        ["make", "-s", "--no-print-directory", "check-floorplan",
         f"LEVEL={level}", f"CHECK_DEF={def_file}"],
        capture_output=True, text=True)
    return run.returncode, run.stdout + run.stderr


def die_width(text):
    corners = [int(value) for value in re.search(r"^DIEAREA (.*);", text, re.M).group(1).split()
               if value.lstrip("-").isdigit()]
    return max(corners[0::2])


def pin_entry(text, pin):
    """The span of a pin's entry in the PINS section, and its placement."""
    start = text.index(f"\n    - {pin} + NET")
    end = text.index(";", text.index("+ FIXED", start)) + 1
    return start, end


def move_pin_across(text, pin):
    """Moves a pin from the west edge to the same height on the east edge."""
    start, end = pin_entry(text, pin)
    entry = text[start:end]
    x, y = re.search(r"\+ FIXED \( (-?\d+) (-?\d+) \)", entry).groups()
    moved = entry.replace(f"+ FIXED ( {x} {y} )", f"+ FIXED ( {die_width(text) - int(x)} {y} )")
    return text[:start] + moved + text[end:]


def shift_pin(text, pin, distance):
    """Moves a pin along its edge, off its partner's offset."""
    start, end = pin_entry(text, pin)
    entry = text[start:end]
    x, y = re.search(r"\+ FIXED \( (-?\d+) (-?\d+) \)", entry).groups()
    moved = entry.replace(f"+ FIXED ( {x} {y} )", f"+ FIXED ( {x} {int(y) + distance} )")
    return text[:start] + moved + text[end:]


def turn_first_sram(text):
    """Turns the first SRAM by 90 degrees (DEF W is R90)."""
    pattern = re.compile(r"^(    - (\S+) fakeram_256x64 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \)) \w+ ;", re.M)
    match = pattern.search(text)
    return text[:match.start()] + match.group(1) + " W ;" + text[match.end():], match.group(2)


def cell_into_channel(text):
    """Moves the first placed buffer into the channel east of tile (0, 0),
    halfway up the tile, away from any clock site."""
    east = re.search(r"^    - u_tile_0_1 cor_tile \+ \w+ \( (\d+) (\d+) \)", text, re.M)
    x, y = int(east.group(1)) - 5000, int(east.group(2)) + 25000
    pattern = re.compile(r"^(    - (\S+) BUF\S+ \+ PLACED \( )-?\d+ -?\d+( \) \w+ ;)", re.M)
    match = pattern.search(text)
    return text[:match.start()] + f"{match.group(1)}{x} {y}{match.group(3)}" + text[match.end():], match.group(2)


def strap_into_pin_field(text):
    """Moves the first of VDD's vertical M5 straps that crosses the array's
    south ring onto the middle of column 1's pin field."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tile = re.search(r"^    - u_tile_0_1 cor_tile \+ \w+ \( (\d+) (\d+) \)", text, re.M)
    tile_x, tile_y = int(tile.group(1)), int(tile.group(2))
    start = text.index("\n    - VDD ", text.index("\nSPECIALNETS"))
    pattern = re.compile(r"(NEW|ROUTED) M5 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+) \)")
    for match in pattern.finditer(text, start):
        low, high = sorted((int(match.group(4)), int(match.group(6))))
        if match.group(5) in ("*", match.group(3)) and low < tile_y < high:
            break
    else:
        raise ValueError("no vertical M5 strap of VDD across the array's south edge")
    x = tile_x + int(23.4 * units)
    moved = f"{match.group(1)} M5 {match.group(2)} + SHAPE STRIPE ( {x} {match.group(4)} ) ( {x} {match.group(6)} )"
    return text[:match.start()] + moved + text[match.end():]


def open_scan_input(text):
    """Takes the SI pin of one scan flop off its net."""
    nets = text.index("\nNETS ")
    match = re.compile(r" \( (\S+) SI \)").search(text, nets)
    return text[:match.start()] + text[match.end():], match.group(1)


def chain_onto_synchronizer(text):
    """Feeds the last chain's scan-out buffer from the first stage of the AXI
    reset synchronizer instead of the chain's last flop."""
    nets = text.index("\nNETS ")
    port = re.compile(r"^    - scan_out\[7\] \( PIN scan_out\[7\] \) \( (\S+) Y \)", re.M).search(text, nets)
    buffer = port.group(1)
    pin = f" ( {buffer} A )"
    start = text.index(pin, nets)
    text = text[:start] + text[start + len(pin):]
    stage = re.compile(r"^(    - \S+ \( u_axi_reset\.stage_1\S* QN \))", re.M).search(text, nets)
    return text[:stage.end()] + pin + text[stage.end():]


def scan_spare(text):
    """Makes the first spare flop a scan flop."""
    match = re.search(r"^    - (spare_\S+) DFFHQNx1_ASAP7_75t_R ", text, re.M)
    return text[:match.start()] + f"    - {match.group(1)} SDFHx1_ASAP7_75t_R " + text[match.end():], match.group(1)


def main():
    WORK.mkdir(parents=True, exist_ok=True)
    tile = pathlib.Path("build/cor_tile/place.def").read_text()
    top = pathlib.Path("build/chabahar_cor/place.def").read_text()

    turned, sram = turn_first_sram(top)
    strayed, cell = cell_into_channel(top)
    opened, flop = open_scan_input(tile)
    misled = chain_onto_synchronizer(top)
    scanned, spare = scan_spare(tile)
    cases = [
        ("pin_moved", "cor_tile", move_pin_across(tile, "x_in[0]"),
         re.escape("MISS: pin x_in[0] is on the east edge, planned on the west edge")),
        ("pair_offset", "cor_tile", shift_pin(tile, "x_out[0]", 144),
         re.escape("MISS: pins x_in[0] and x_out[0] are 0.144 um apart along their edges")),
        ("scan_opened", "cor_tile", opened,
         r"MISS: chain scan_in\[\d\] breaks after \d+ stops"),
        ("sram_turned", "chabahar_cor", turned,
         re.escape(f"MISS: SRAM {sram} is turned R90")),
        ("chain_on_synchronizer", "chabahar_cor", misled,
         re.escape("MISS: chain scan_in[7] ends on the first stage of a reset synchronizer, u_axi_reset.stage_1")),
        ("cell_in_channel", "chabahar_cor", strayed,
         re.escape("MISS: cells in the channels outside the clock sites: 1, first ") + ".*" + re.escape(cell)),
        ("spare_scan_flop", "cor_tile", scanned,
         re.escape(f"MISS: spare flop {spare} is a scan flop")),
        ("strap_in_pin_field", "chabahar_cor", strap_into_pin_field(top),
         re.escape("MISS: M5 supply straps across the tiles' pin fields: 1, first VDD at x ") + r".*\(column 1\)"),
    ]

    clean = {}
    for level in ("cor_tile", "chabahar_cor"):
        clean[level] = check(level, f"build/{level}/place.def")[1]

    failed = 0
    for name, level, text, expected in cases:
        damaged = WORK / f"{level}.{name}.def"
        damaged.write_text(text)
        status, output = check(level, damaged)
        if re.search(expected, clean[level]):
            verdict = "FAIL (the clean DEF gives the same line)"
        elif status == 0:
            verdict = "FAIL (the check passed)"
        elif not re.search(expected, output):
            verdict = "FAIL (the expected line is missing)"
        else:
            verdict = "PASS"
        failed += verdict != "PASS"
        print(f"{verdict:5}  {level} {name}")
        for line in output.splitlines():
            if line.startswith("MISS") or verdict != "PASS" and re.match(r"^(ERROR|Error)", line):
                print(f"         {line}")
    print(f"{len(cases) - failed} of {len(cases)} damaged copies caught")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
