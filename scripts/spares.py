#!/usr/bin/env python3
"""Spare cells of a routed level, from its DEF.

  spares.py list DEF --out FILE [--group NAME=REGEX ...]
      every spare cell (type, instance, location, set, free or used) into
      FILE, and a summary by set and type; with --group, the distance from
      each group's registers to the nearest set
  spares.py query DEF --type TYPE --at X Y [--count N]
      the free spares of a type nearest a point, for a metal-only change

A spare is free while every input is still on the nets of its own tie
cells and no output drives a net."""
import argparse
import re
import sys
from collections import defaultdict

NAME = re.compile(r"^spare_(\w+?)_([A-Z][A-Za-z0-9]*)_(\d+)(?:_\d)?$")
OUTPUTS = {"Y", "QN", "Q", "L", "H", "CON", "SN"}


def fail(message):
    print(f"FAIL spares: {message}")
    sys.exit(1)


def read_def(path):
    """(units, components, pins of each spare) of a DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not (units and components and nets):
        fail(f"{path} has no UNITS, COMPONENTS or NETS section")
    scale = float(units.group(1))
    cells = {}
    for entry in components.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                         entry, re.S)
        if found:
            name = found.group(1).replace("\\", "")
            cells[name] = (found.group(2), int(found.group(3)) / scale, int(found.group(4)) / scale)
    pins = defaultdict(dict)
    for entry in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        net = head.group(1).replace("\\", "")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            instance = instance.replace("\\", "")
            if instance.startswith("spare_"):
                pins[instance][pin] = net
    return cells, pins


def spares(cells, pins):
    """Rows of (type, instance, x, y, set, state) for every spare cell."""
    rows = []
    for name, (master, x, y) in sorted(cells.items()):
        if not name.startswith("spare_"):
            continue
        found = NAME.match(name)
        if not found:
            fail(f"spare cell {name} has a name that the list cannot read")
        spare_set, kind = found.group(1), found.group(2)
        if kind.startswith("TIE"):
            state = "tie"
        else:
            tie = re.compile(rf"^spare_{spare_set}_{found.group(3)}_tie\d$")
            connected = pins.get(name, {})
            used = any(pin in OUTPUTS for pin in connected) or any(
                not tie.match(net) for pin, net in connected.items() if pin not in OUTPUTS and pin != "CLK")
            state = "used" if used else "free"
        rows.append((master, name, x, y, spare_set, state))
    return rows


def centres(rows):
    points = defaultdict(list)
    for _, _, x, y, spare_set, _ in rows:
        points[spare_set].append((x, y))
    return {name: (sum(p[0] for p in group) / len(group), sum(p[1] for p in group) / len(group))
            for name, group in points.items()}


def command_list(args):
    cells, pins = read_def(args.def_file)
    rows = spares(cells, pins)
    if not rows:
        fail(f"no spare cells in {args.def_file}")
    with open(args.out, "w") as out:
        out.write(f"# spare cells of {args.def_file}, written by scripts/spares.py\n")
        out.write("type\tinstance\tx_um\ty_um\tset\tstate\n")
        for master, name, x, y, spare_set, state in rows:
            out.write(f"{master}\t{name}\t{x:.3f}\t{y:.3f}\t{spare_set}\t{state}\n")
    sets = centres(rows)
    kinds = defaultdict(int)
    for row in rows:
        kinds[re.sub(r"_ASAP7_75t_[A-Z]+$", "", row[0])] += 1
    free = sum(row[5] == "free" for row in rows)
    ties = sum(row[5] == "tie" for row in rows)
    print(f"{len(rows) - ties} spare cells and {ties} tie cells in {len(sets)} sets, {free} free, written to {args.out}")
    print("  by type: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    for name, (x, y) in sorted(sets.items()):
        print(f"  set {name}: centre {x:.1f} {y:.1f} um")
    for group in args.group:
        label, pattern = group.split("=", 1)
        members = [(x, y) for name, (_, x, y) in cells.items() if re.match(pattern, name)]
        if not members:
            fail(f"group {label}: no cell matches {pattern}")
        gx = sum(p[0] for p in members) / len(members)
        gy = sum(p[1] for p in members) / len(members)
        nearest = min(sets.items(), key=lambda item: abs(item[1][0] - gx) + abs(item[1][1] - gy))
        distance = abs(nearest[1][0] - gx) + abs(nearest[1][1] - gy)
        print(f"  {label}: {len(members)} cells centred at {gx:.1f} {gy:.1f} um, "
              f"nearest set {nearest[0]} {distance:.1f} um of wire away")


def command_query(args):
    cells, pins = read_def(args.def_file)
    rows = [row for row in spares(cells, pins) if row[5] == "free"
            and re.sub(r"_ASAP7_75t_[A-Z]+$", "", row[0]) == args.type]
    if not rows:
        fail(f"no free spare of type {args.type} in {args.def_file}")
    x, y = args.at
    rows.sort(key=lambda row: abs(row[2] - x) + abs(row[3] - y))
    print("type\tinstance\tx_um\ty_um\tset\tdistance_um")
    for master, name, cx, cy, spare_set, _ in rows[:args.count]:
        print(f"{master}\t{name}\t{cx:.3f}\t{cy:.3f}\t{spare_set}\t{abs(cx - x) + abs(cy - y):.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("list")
    listing.add_argument("def_file")
    listing.add_argument("--out", required=True)
    listing.add_argument("--group", action="append", default=[])
    query = commands.add_parser("query")
    query.add_argument("def_file")
    query.add_argument("--type", required=True)
    query.add_argument("--at", nargs=2, type=float, required=True)
    query.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    {"list": command_list, "query": command_query}[args.command](args)


if __name__ == "__main__":
    main()
