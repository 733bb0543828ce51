#!/usr/bin/env python3
# Power of a signed-off level by group, and the duty of its clock gates
import argparse
import collections
import json
import pathlib
import re
import statistics
import sys

FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "leakage_power_mw")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01

STANDARD_CELL = re.compile(r"_ASAP7_75t_\w+$")
FILL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
GATE_CELL = re.compile(r"^ICG")
BUFFER_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")

# The flow's clock script names its trunk buffers clock_* for the core
# clock and axi_* for axi_clk; the tree builder adds clkbuf* and clkload*.
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|clock_|axi_)")
REPAIR_NAME = re.compile(r"^(rebuffer|split|wire|input|output|load_slew|max_cap|max_length|fanout"
                         r"|remap|clone|scan_en_port)\d+$")
HOLD_NAME = re.compile(r"^(hold\d+|scan_hold_\d+)$")
ECO_NAME = re.compile(r"^eco\d+_\d+$")
BLOCK_NOTE = re.compile(r"each (\S+) counts with the ([\d.]+) mW of its own run")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

Level = collections.namedtuple("Level", "name figures shares groups total frequency gates classes")


def fail(reason):
    raise SystemExit(f"FAIL power-groups: {reason}")


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except ValueError:
        fail(f"{path} is not JSON")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    notes = [note for check in report.get("checks", {}).values() for note in check.get("notes", [])]
    blocks = {cell: float(mw) for note in notes for cell, mw in BLOCK_NOTE.findall(note)}
    return report.get("name", folder.name), figures, blocks


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path} does not start with the columns {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            rows.append((fields[0].replace("/", "."), fields[1], float(fields[5]) * 1e3,
                         float(fields[4]) * 1e3))
        except ValueError:
            fail(f"{path} line {number} cannot be read")
    return rows


def read_activity(folder):
    path = folder / "activity" / "activity.tcl"
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("foreach "):
            return activity
        if not line.strip():
            continue
        match = ACTIVITY_LINE.match(line)
        try:
            name = re.sub(r"\\(.)", r"\1", match.group(1)).replace("/", ".")
            activity[name] = (float(match.group(2)), float(match.group(3)))
        except (AttributeError, ValueError):
            fail(f"{path} line {number} cannot be read")
    fail(f"{path} ends before the loop that applies it, so it is cut short")


def register_name(instance):
    name = re.sub(r"\$_\w+$", "", instance)
    name = re.sub(r"(\[\d+\])+$", "", name)
    name = re.sub(r"\[\d+\]", "[N]", name)
    return "unnamed" if re.fullmatch(r"_\d+_", name) else name


def group_of(instance, cell, macros):
    if cell in macros:
        return f"macro {cell}"
    if FILL_CELL.match(cell):
        return "fillers, decaps and taps"
    if instance.startswith("spare_"):
        return "spare cells and ties"
    if GATE_CELL.match(cell) or (BUFFER_CELL.match(cell) and CLOCK_NAME.match(instance)):
        return "clock network"
    if REGISTER_CELL.match(cell):
        return f"register {register_name(instance)}"
    if HOLD_NAME.match(instance):
        return "hold buffers"
    if REPAIR_NAME.match(instance):
        return "repair buffers" if BUFFER_CELL.match(cell) else "repair logic"
    if ECO_NAME.match(instance):
        return "ECO logic"
    # Buffers named by none of the rules above get a group of their own, so
    # that a new naming in the flow shows instead of joining the logic.
    if BUFFER_CELL.match(cell) and "." not in instance and not re.fullmatch(r"_\d+_", instance):
        return "other buffers"
    return "combinational logic"


def measure(folder, options):
    name, figures, blocks = read_report(folder)
    rows = read_instances(folder)
    activity = read_activity(folder)

    # macro shares
    macros = {cell for _, cell, _, _ in rows if not STANDARD_CELL.search(cell)}
    shares = {cell: options.macro_mw.get(cell, blocks.get(cell, 0.0)) for cell in macros}

    # groups
    groups = {}
    for instance, cell, mw, _ in rows:
        group = group_of(instance, cell, macros)
        count, power = groups.get(group, (0, 0.0))
        groups[group] = (count + 1, power + mw + shares.get(cell, 0.0))

    # sum against the report
    total = sum(power for _, power in groups.values())
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        unshared = sorted(cell for cell, share in shares.items() if share == 0.0)
        hint = f"; no share added to {', '.join(unshared)} (--macro-mw)" if unshared else ""
        fail(f"{folder}: the groups add up to {total:.3f} mW, report.json has "
             f"{figures['power_mw']:.3f} mW{hint}")

    # gated clock pulses
    frequency = activity.get(options.clock, (0.0, 0.0))[0] / 2
    if frequency <= 0:
        fail(f"{folder}: no toggles on the clock port {options.clock}")
    gates = {}
    for instance, cell, _, _ in rows:
        if GATE_CELL.match(cell):
            pin = f"{instance}.GCLK"
            if pin not in activity:
                fail(f"{folder}: no activity for {pin}")
            pulses = activity[pin][0] / (2 * frequency)
            gates.setdefault(re.sub(r"\[\d+\]", "[N]", instance), []).append(pulses)

    # classes of report.json
    classes = {figure: sum(power for group, (_, power) in groups.items() if class_of(group) == figure)
               for figure in FIGURES[1:5]}
    classes.update(power_mw=total, leakage_power_mw=sum(row[3] for row in rows))
    return Level(name, figures, shares, groups, total, frequency, gates, classes)


def class_of(group):
    kinds = {"clock": "clock_power_mw", "register": "sequential_power_mw", "macro": "macro_power_mw"}
    return kinds.get(group.split()[0], "combinational_power_mw")


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        texts = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(texts).rstrip())
    return "\n".join(lines + [rule, ""])


def title(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def report(level):
    print(title(f"Power of {level.name} by group", "="))
    shared = "".join(f", each {cell} with {share:.3f} mW added"
                     for cell, share in sorted(level.shares.items()) if share)
    print(f"The groups add up to {level.total:.3f} mW against the "
          f"{level.figures['power_mw']:.3f} mW of report.json{shared}.\n")

    # figures
    print(table(["Figure of report.json", "mW", "From the groups mW"],
                [(figure, f"{level.figures[figure]:.3f}", f"{level.classes[figure]:.3f}")
                 for figure in FIGURES]))

    # groups
    share = 100 / level.figures["power_mw"]
    ordered = sorted(level.groups.items(), key=lambda item: (-item[1][1], item[0]))
    rows = [(group, count, f"{power:.3f}", f"{power * share:.2f}") for group, (count, power) in ordered]
    rows.append(("total", sum(count for count, _ in level.groups.values()), f"{level.total:.3f}",
                 f"{level.total * share:.2f}"))
    print(title("Groups", "-"))
    print(table(["Group", "Cells", "mW", "% of total"], rows))

    # clock gates
    print(title("Clock gates", "-"))
    print(f"Pulses of each gated clock per cycle of the {level.frequency / 1e6:.1f} MHz clock.\n")
    if not level.gates:
        print("The level has no clock gates.\n")
        return
    print(table(["Gates", "Count", "Mean", "Min", "Max"],
                [(group, len(pulses), f"{statistics.mean(pulses):.6f}", f"{min(pulses):.6f}",
                  f"{max(pulses):.6f}") for group, pulses in sorted(level.gates.items())]))


def compare(before, after):
    print(title("Before and after", "-"))
    print(f"Before is {before.name} at {before.total:.3f} mW, "
          f"after is {after.name} at {after.total:.3f} mW.\n")
    names = sorted(set(before.groups) | set(after.groups),
                   key=lambda group: (-after.groups.get(group, (0, 0.0))[1], group))
    rows = []
    for group in names:
        old, new = before.groups.get(group), after.groups.get(group)
        rows.append((group, *side(old), *side(new), change((new or (0, 0.0))[1] - (old or (0, 0.0))[1])))
    rows.append(("total", "", f"{before.total:.3f}", "", f"{after.total:.3f}",
                 change(after.total - before.total)))
    print(table(["Group", "Cells before", "mW before", "Cells after", "mW after", "Change mW"], rows))


def side(entry):
    # A group that one side lacks shows as "-" rather than as a zero that side never reported.
    return (entry[0], f"{entry[1]:.3f}") if entry else ("-", "-")


def change(mw):
    return f"{round(mw, 3) + 0.0:+.3f}"


def macro_share(text):
    cell, _, value = text.partition("=")
    try:
        return cell, float(value)
    except ValueError:
        return cell, read_report(pathlib.Path(value))[1]["power_mw"]


def main():
    parser = argparse.ArgumentParser(description="Power of a signed-off level by group.")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--against", type=pathlib.Path, help="a second sign-off folder, shown as before")
    parser.add_argument("--clock", default="clk", help="the port of the clock that gates count against")
    parser.add_argument("--macro-mw", action="append", default=[], metavar="CELL=MW|FOLDER",
                        help="mW added to each instance of CELL, or the power of its own sign-off folder")
    options = parser.parse_args()
    options.macro_mw = dict(macro_share(text) for text in options.macro_mw)

    after = measure(options.folder, options)
    before = measure(options.against, options) if options.against else None
    report(after)
    if before:
        compare(before, after)
    print(f"PASS power-groups: {len(after.groups)} groups add up to {after.total:.3f} mW", file=sys.stderr)


if __name__ == "__main__":
    main()
