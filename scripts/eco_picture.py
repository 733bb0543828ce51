#!/usr/bin/env python3
"""Marks the cells that an ECO added on a picture of its layout: red for
the patch's cells and flops, yellow for the timing ECO's.
    eco_picture.py START.def FINAL.def PICTURE.png "X0 Y0 X1 Y1" OUT.png"""
import re
import subprocess
import sys

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def placed(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"eco_picture: no COMPONENTS in {path}")
    return {match.group(1): (match.group(2), int(match.group(3)), int(match.group(4)))
            for match in re.finditer(r"^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                                     section.group(0), re.M)}


def main():
    start_def, final_def, picture, area, out = sys.argv[1:]
    x0, y0, x1, y1 = (float(value) for value in area.split())
    width, height = (int(value) for value in subprocess.run(
        ["magick", "identify", "-format", "%w %h", picture], capture_output=True, text=True, check=True).stdout.split())
    scale = width / (x1 - x0)
    start = placed(start_def)
    marks = []
    for name, (master, x, y) in placed(final_def).items():
        if name in start or master.startswith(PHYSICAL):
            continue
        column = (x / 1000 - x0) * scale
        row = height - (y / 1000 + 0.135 - y0) * scale
        if not (0 <= column < width and 0 <= row < height):
            continue
        colour = "red" if name.startswith("eco1_") or master.startswith("SDF") else "yellow"
        marks += ["-fill", colour, "-stroke", "black", "-draw", f"circle {column:.0f},{row:.0f} {column + 4:.0f},{row:.0f}"]
    subprocess.run(["magick", picture, *marks, "-strip", "-colors", "32", out], check=True)
    print(f"eco_picture: {len(marks) // 6} cells marked")


if __name__ == "__main__":
    main()
