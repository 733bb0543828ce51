#!/usr/bin/env python3
"""What an ECO changed in a routed DEF: signal nets whose routing differs
from the start's, the layers of the changed wires and vias, and the cells
by kind, fill and taps left out.
    eco_layers.py START.def FINAL.def"""
import re
import sys
from collections import Counter

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL eco-layers: no {name} in {path}")
    return match.group(1)


def read(path):
    text = open(path).read()
    nets = {}
    for entry in section(text, "NETS", path).split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            nets[match.group(1)] = " ".join(entry.split())
    cells = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if match and not match.group(2).startswith(PHYSICAL):
            cells[match.group(1)] = (match.group(2), " ".join(match.group(3).split()))
    return nets, cells


def layers(route):
    found = set(re.findall(r"\b(?:ROUTED|NEW)\s+(M\d)", route))
    found |= {f"V{match}" for match in re.findall(r"\bVIA(\d)", route, re.I)}
    for via in re.findall(r"\)\s+(\S+VIA\S*|\S+_via\S*)", route):
        found.add(via)
    return found


def main():
    start_nets, start_cells = read(sys.argv[1])
    final_nets, final_cells = read(sys.argv[2])
    changed = [name for name, route in final_nets.items() if start_nets.get(name) != route]
    removed = [name for name in start_nets if name not in final_nets]
    used = Counter()
    for name in changed:
        for layer in layers(final_nets[name]):
            used[layer] += 1
    metals = sorted((layer for layer in used if re.fullmatch(r"M\d", layer)), key=lambda layer: int(layer[1:]))
    added = [name for name in final_cells if name not in start_cells]
    gone = [name for name in start_cells if name not in final_cells]
    resized = [name for name in final_cells if name in start_cells and final_cells[name][0] != start_cells[name][0]]
    print(f"nets routed again or new: {len(changed)}, nets removed: {len(removed)}")
    print("metal layers of their wires: " + ", ".join(f"{layer} ({used[layer]} nets)" for layer in metals))
    print(f"cells added {len(added)}, removed {len(gone)}, resized {len(resized)} (fill, taps and decaps left out)")
    kinds = Counter(final_cells[name][0].split("_")[0] for name in added)
    print("added by kind: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
