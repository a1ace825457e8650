#!/usr/bin/env python3
"""Bump map of bugloss_vd and the matching power sources for signoff."""

import argparse
import re

PITCH = 50.0
FIRST = 25.0
TOP_LAYER = "M9"

# switched region as floorplanned, without the west strip, the south band and the east strip
MARGIN = 1.08
REGION_WEST = 41.04
REGION_SOUTH = 5.4
REGION_EAST = 635.148


def bump_map(width, height, region):
    """Return (net, x, y) for every bump site that fits on the die.

    Sites sit at (25 + 50i, 25 + 50j) um. A site whose i + j is odd carries the
    power net of the area under it, VDD_SW over the switched region and VDD
    elsewhere, and the other sites carry VSS.
    """
    west, south, east, north = region
    bumps = []
    i = 0
    while FIRST + PITCH * i <= width - FIRST + 1e-6:
        x = FIRST + PITCH * i
        j = 0
        while FIRST + PITCH * j <= height - FIRST + 1e-6:
            y = FIRST + PITCH * j
            if (i + j) % 2 == 0:
                net = "VSS"
            elif west <= x <= east and south <= y <= north:
                net = "VDD_SW"
            else:
                net = "VDD"
            bumps.append((net, round(x, 3), round(y, 3)))
            j += 1
        i += 1
    return bumps


def read_def(path):
    """Die size and switched region (um) from a floorplan DEF."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    region = re.search(r"- PD_CORE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die or not region:
        raise SystemExit(f"{path}: no DIEAREA or PD_CORE region")
    x0, y0, x1, y1 = (float(v) / units for v in die.groups())
    return x1 - x0, y1 - y0, tuple(float(v) / units for v in region.groups())


def toml_lines(bumps):
    lines = []
    for net in ("VDD", "VDD_SW", "VSS"):
        points = [(x, y) for name, x, y in bumps if name == net]
        if not points:
            continue
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{TOP_LAYER}", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("width", type=float, nargs="?", help="die width in um")
    parser.add_argument("height", type=float, nargs="?", help="die height in um")
    parser.add_argument("--region", type=float, nargs=4, metavar=("LLX", "LLY", "URX", "URY"),
                        help="switched region in um (default: as floorplanned)")
    parser.add_argument("--def", dest="def_file", metavar="DEF",
                        help="take the die and the region from a floorplan DEF instead")
    args = parser.parse_args()

    if args.def_file:
        width, height, region = read_def(args.def_file)
    elif args.width is None or args.height is None:
        parser.error("give the die width and height, or --def")
    else:
        width, height = args.width, args.height
        region = args.region or (REGION_WEST, REGION_SOUTH, REGION_EAST, height - MARGIN)

    bumps = bump_map(width, height, region)
    for net, x, y in bumps:
        print(f"{net} {x:.3f} {y:.3f}")
    print()
    print("# under [power] of the signoff configuration")
    for line in toml_lines(bumps):
        print(line)


if __name__ == "__main__":
    main()
