#!/usr/bin/env python3
# SLVT share of all standard cells of the chip's core, the tile counted once
# for each of its instances, and the tile's utilization.
import argparse
import os
import re
import sys

from layout_files import ParseError, read_def, read_lef

SLVT_LIMIT = 0.28
# the tile's utilization at the floorplan and its bound, by outline; 1.1's
# core is fixed in sites and rows, and its bound is the densest tile that
# routed clean in 1.0's trials
TILE_UTILIZATION = {"1.1": ("a fixed core", 0.85), "1.0": (0.60, 0.65)}

# Fill, decaps and taps hold no logic, so they are left out of the share. Taps
# count in the utilization, as in the floorplan check.
LEFT_OUT = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPACE = re.compile(r"^(FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def count(design):
    """Cells by flavour, the masters that are neither, and the left-out cells."""
    flavours = {"SL": 0, "L": 0, "R": 0}
    others = {}
    left_out = 0
    for master, *_ in design["components"].values():
        if LEFT_OUT.match(master):
            left_out += 1
            continue
        match = FLAVOUR.search(master)
        if match:
            flavours[match.group(1)] += 1
        else:
            others[master] = others.get(master, 0) + 1
    return flavours, others, left_out


def core_area(design):
    """The rows' bounding box, in um2."""
    rows = []
    for row in design["rows"]:
        match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", row)
        if not match:
            raise ParseError(f"row not read: {row}")
        x, y, count_, step = (int(value) for value in match.groups())
        rows.append((x, y, x + count_ * step))
    if not rows:
        raise ParseError("no rows")
    heights = sorted({y for _, y, _ in rows})
    height = min(b - a for a, b in zip(heights, heights[1:])) if len(heights) > 1 else 0
    x0, y0 = min(row[0] for row in rows), min(row[1] for row in rows)
    x1, y1 = max(row[2] for row in rows), max(row[1] for row in rows) + height
    return (x1 - x0) * (y1 - y0) / design["units"] ** 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tile_def")
    parser.add_argument("top_def")
    parser.add_argument("lefs", nargs="+", help="the kit's cell LEFs")
    parser.add_argument("--tiles", type=int, default=16)
    parser.add_argument("--macros", default="cor_tile,fakeram_256x64")
    parser.add_argument("--outline", default=os.environ.get("OUTLINE"))
    args = parser.parse_args()
    if args.outline not in TILE_UTILIZATION:
        print(f"FAIL check-slvt: no outline {args.outline}, known {', '.join(TILE_UTILIZATION)}")
        return 1
    tile_start, tile_limit = TILE_UTILIZATION[args.outline]

    try:
        tile = read_def(args.tile_def)
        top = read_def(args.top_def)
        sizes = {}
        for lef in args.lefs:
            sizes.update({name: macro["size"] for name, macro in read_lef(lef).items()})
        tile_core = core_area(tile)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"FAIL check-slvt: cannot read the layout: {error}")
        return 1

    tile_flavours, tile_others, tile_left = count(tile)
    top_flavours, top_others, top_left = count(top)
    macros = set(args.macros.split(","))
    unknown = {**tile_others, **{name: n for name, n in top_others.items() if name not in macros}}
    tiles_placed = top_others.get("cor_tile", 0)

    failed = False
    if unknown:
        print(f"MISS: cells of no known flavour: {', '.join(f'{name} ({n})' for name, n in sorted(unknown.items()))}")
        failed = True
    if tiles_placed != args.tiles:
        print(f"MISS: the top places {tiles_placed} tiles, not {args.tiles}")
        failed = True

    print(f"tile  {args.tile_def}: SLVT {tile_flavours['SL']}, LVT {tile_flavours['L']}, RVT {tile_flavours['R']}, "
          f"{tile_left} fill, decap and tap cells left out")
    print(f"top   {args.top_def}: SLVT {top_flavours['SL']}, LVT {top_flavours['L']}, RVT {top_flavours['R']}, "
          f"{top_left} fill, decap and tap cells left out, macros {sum(top_others.get(name, 0) for name in macros)}")
    total = {flavour: args.tiles * tile_flavours[flavour] + top_flavours[flavour] for flavour in tile_flavours}
    cells = sum(total.values())
    if cells == 0:
        print("FAIL check-slvt: no cells counted")
        return 1
    share = total["SL"] / cells
    print("all   {} cells: SLVT {:.1%}, LVT {:.1%}, RVT {:.1%}".format(
        cells, share, total["L"] / cells, total["R"] / cells))
    verdict = "FAIL" if failed or share > SLVT_LIMIT else "PASS"
    print(f"{verdict} check-slvt: SLVT {share:.2%} of {cells} cells ({args.tiles} x {sum(tile_flavours.values())} "
          f"in the tiles, {sum(top_flavours.values())} at the top), limit {SLVT_LIMIT:.0%}")

    # utilization of the tile's core by every cell but fill and decaps
    missing = sorted({master for master, *_ in tile["components"].values()
                      if not SPACE.match(master) and master not in sizes})
    if missing:
        print(f"FAIL tile utilization: no size for {', '.join(missing[:5])}")
        return 1
    area = sum(sizes[master][0] * sizes[master][1] for master, *_ in tile["components"].values()
               if not SPACE.match(master))
    utilization = area / tile_core
    fits = "PASS" if utilization <= tile_limit else "FAIL"
    start = tile_start if isinstance(tile_start, str) else f"{tile_start:.0%}"
    print(f"{fits} tile utilization: {utilization:.1%} ({area:.1f} of {tile_core:.1f} um2), "
          f"{start} at the floorplan, limit {tile_limit:.0%} (outline {args.outline})")
    return 0 if verdict == "PASS" and fits == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
