#!/usr/bin/env python3
"""The exceptions of an ECO's [frozen] table: start cells that the ECO's
layout removed or moved (a cell resized in place is no change of the
placement), and the flops that it added to the clock tree,
from the start's and the final DEF. Writes them into the configuration
between its two 'except' marker lines, or with --check compares them."""
import argparse
import re
import sys

BEGIN = "# except list: written by scripts/eco_frozen.py (make eco-frozen)\n"
END = "# end of the except list\n"
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL eco-frozen: no COMPONENTS in {path}")
    cells = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        cells[name] = (match.group(2), place.groups()[1:] if place else None)
    if not cells:
        sys.exit(f"FAIL eco-frozen: no components read from {path}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("config")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    removed, moved, resized, flops = [], [], [], []
    for name, (master, place) in start.items():
        if master.startswith(PHYSICAL):
            continue
        if name not in final:
            removed.append(name)
        elif final[name][1] != place:
            moved.append(name)
            if final[name][0] != master:
                resized.append(name)
    for name, (master, _) in final.items():
        if name not in start and master.startswith(("SDF", "DFF")):
            flops.append(name)

    lines = [f"# {len(removed)} removed, {len(moved)} moved ({len(resized)} of them resized), {len(flops)} flops added\n",
             "except = [\n"]
    for name in sorted(removed) + sorted(moved) + sorted(flops):
        lines.append(f'    "{name}",\n')
    lines.append("]\n")
    block = "".join(lines)

    text = open(args.config).read()
    if BEGIN not in text or END not in text:
        sys.exit(f"FAIL eco-frozen: {args.config} has no except markers")
    head, rest = text.split(BEGIN, 1)
    current, tail = rest.split(END, 1)
    summary = (f"{len(removed)} removed, {len(moved)} moved ({len(resized)} of them resized), "
               f"{len(flops)} flops added")
    if args.check:
        if current != block:
            print(f"FAIL eco-frozen: {args.config} lists other exceptions than the layout's ({summary})")
            return 1
        print(f"PASS eco-frozen: the exceptions match the layout ({summary})")
        return 0
    open(args.config, "w").write(head + BEGIN + block + END + tail)
    print(f"eco-frozen: {summary} written to {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
