#!/usr/bin/env python3
# A level's abstract against its die's notch: no obstruction and no pin
# shape of the LEF may reach into the part of the bounding box that the
# die's outline leaves out (DIEAREA polygon of the level's DEF), where chip
# integration places its own cells. Shapes that end on the notch's edge
# pass; the notch's interior is what counts. A rectangular die has no notch
# and passes. One PASS or FAIL line with the figure.
#   check_abstract.py LEF DEF
import re
import sys

NAME = "check-abstract"


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def die_polygon(def_path):
    """The DIEAREA points of a DEF, in microns, read from its head."""
    units = None
    text = ""
    try:
        with open(def_path) as handle:
            for line in handle:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                if re.match(r"\s*DIEAREA\b", line) or text:
                    text += line
                    if ";" in line:
                        break
                if re.match(r"\s*(COMPONENTS|NETS|PINS)\b", line):
                    break
    except OSError as error:
        fail(f"cannot read {def_path}: {error.strerror}")
    if not units or not text:
        fail(f"no UNITS or DIEAREA in {def_path}")
    points = [(int(x) / units, int(y) / units)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    if len(points) < 4:
        fail(f"DIEAREA of {def_path} has {len(points)} points")
    return points


def notch(points):
    """The bounding box less the polygon, as rectangles: each band between
    neighbouring vertex ordinates, with the x spans outside the polygon."""
    xs = [x for x, _ in points]
    box = (min(xs), min(y for _, y in points), max(xs), max(y for _, y in points))
    ring = points + [points[0]]
    ys = sorted({y for _, y in points})
    holes = []
    for y0, y1 in zip(ys, ys[1:]):
        middle = (y0 + y1) / 2
        crossings = sorted(ax for (ax, ay), (bx, by) in zip(ring, ring[1:])
                           if ax == bx and min(ay, by) < middle < max(ay, by))
        if len(crossings) % 2:
            fail("the die's outline is not rectilinear")
        edges = [box[0]] + crossings + [box[2]]
        for x0, x1 in zip(edges[0::2], edges[1::2]):
            if x0 < x1:
                holes.append((x0, y0, x1, y1))
    return box, holes


def shapes(lef_path):
    """(kind, owner, layer, rect) for every PIN and OBS shape of the LEF's
    macros; a POLYGON counts by its bounding box."""
    try:
        text = open(lef_path).read()
    except OSError as error:
        fail(f"cannot read {lef_path}: {error.strerror}")
    found = []
    macros = re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    if not macros:
        fail(f"no MACRO in {lef_path}")
    for macro, body in macros:
        kind = owner = layer = None
        for line in body.splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PIN":
                kind, owner, layer = "PIN", words[1], None
            elif words[0] == "OBS":
                kind, owner, layer = "OBS", macro, None
            elif words[0] == "END" and (len(words) == 1 and kind == "OBS" or len(words) > 1 and words[1] == owner):
                kind = owner = layer = None
            elif words[0] == "LAYER" and kind:
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and kind:
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                if words[1] == "MASK":
                    numbers = numbers[1:]
                if words[0] == "RECT" and len(numbers) == 4:
                    x0, y0, x1, y1 = numbers
                elif words[0] == "POLYGON" and len(numbers) >= 6 and len(numbers) % 2 == 0:
                    x0, x1 = min(numbers[0::2]), max(numbers[0::2])
                    y0, y1 = min(numbers[1::2]), max(numbers[1::2])
                else:
                    fail(f"cannot read the shape '{line.strip()}' of {owner} in {lef_path}")
                found.append((kind, owner, layer,
                               (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: check_abstract.py LEF DEF")
        return 2
    lef, def_path = sys.argv[1:]
    points = die_polygon(def_path)
    box, holes = notch(points)
    found = shapes(lef)
    obs = sum(kind == "OBS" for kind, *_ in found)
    pins = len(found) - obs
    where = " + ".join(f"{x0:g}..{x1:g} x {y0:g}..{y1:g} um" for x0, y0, x1, y1 in holes) or "none"
    eps = 1e-6
    inside = []
    for kind, owner, layer, (x0, y0, x1, y1) in found:
        for hx0, hy0, hx1, hy1 in holes:
            if x0 < hx1 - eps and hx0 < x1 - eps and y0 < hy1 - eps and hy0 < y1 - eps:
                inside.append((kind, owner, layer, (x0, y0, x1, y1)))
                break
    for kind, owner, layer, rect in inside[:10]:
        print(f"  in the notch: {kind} {owner} {layer} {' '.join(f'{value:g}' for value in rect)}")
    figure = (f"{len(inside)} of {len(found)} shapes ({obs} OBS, {pins} PIN) overlap the notch ({where}) "
              f"of {lef}")
    if not holes:
        figure = f"{len(found)} shapes ({obs} OBS, {pins} PIN), the die of {def_path} has no notch"
    if inside:
        layers = sorted({layer for kind, _, layer, _ in inside if kind == "OBS"})
        names = sorted({owner for kind, owner, _, _ in inside if kind == "PIN"})
        print(f"FAIL {NAME}: {figure}: OBS on {len(layers)} layers, {len(names)} pins")
        return 1
    print(f"PASS {NAME}: {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
