#!/usr/bin/env python3
"""Bump map of bugloss_vd and the matching power sources for signoff."""

import argparse
import re

PITCH = 50.0
FIRST = 25.0
TOP_LAYER = "M9"

# each bump lands on a square pad, which touches the M9 stripes under it; the drop
# analysis feeds a rail at points this far apart along those stripes, inside the pad
PAD = 16.0
FEED_STEP = 2.0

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
    """Die size, switched region and top-layer supply stripes (um) from a DEF."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    region = re.search(r"- PD_CORE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die or not region:
        raise SystemExit(f"{path}: no DIEAREA or PD_CORE region")
    x0, y0, x1, y1 = (float(v) / units for v in die.groups())
    return x1 - x0, y1 - y0, tuple(float(v) / units for v in region.groups()), \
        read_stripes(text, units)


def read_stripes(text, units):
    """Straight top-layer wires of each supply net: {net: [(x0, y0, x1, y1)]}."""
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        raise SystemExit("DEF has no SPECIALNETS")
    stripes = {}
    net = None
    wire = re.compile(rf"(?:ROUTED|NEW) {TOP_LAYER} (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
    for line in special.group(1).splitlines():
        head = re.match(r"\s*- (\S+)", line)
        if head:
            net = head.group(1)
        found = wire.search(line)
        if not found or net is None:
            continue
        width, xa, ya, xb, yb = found.groups()
        half = int(width) / 2
        xa, ya = int(xa), int(ya)
        xb = xa if xb == "*" else int(xb)
        yb = ya if yb == "*" else int(yb)
        if xa == xb:
            box = (xa - half, min(ya, yb), xa + half, max(ya, yb))
        elif ya == yb:
            box = (min(xa, xb), ya - half, max(xa, xb), ya + half)
        else:
            raise SystemExit(f"DEF: {TOP_LAYER} wire of {net} is not straight: {line.strip()}")
        stripes.setdefault(net, []).append(tuple(v / units for v in box))
    return stripes


def feed_points(bumps, stripes):
    """Points on each bump's own stripes inside its pad, FEED_STEP apart along them."""
    points = []
    half = PAD / 2
    for net, x, y in bumps:
        found = []
        for x0, y0, x1, y1 in stripes.get(net, []):
            if x1 - x0 > y1 - y0:
                continue
            if x0 < x - half or x1 > x + half or y1 < y - half or y0 > y + half:
                continue
            centre = (x0 + x1) / 2
            width = x1 - x0
            steps = int(PAD // FEED_STEP)
            for k in range(steps):
                along = y - half + FEED_STEP * (k + 0.5)
                if y0 + width / 2 <= along <= y1 - width / 2:
                    found.append((net, round(centre, 3), round(along, 3)))
        if not any(abs(px - x) < 1e-3 for _, px, _ in found):
            raise SystemExit(f"bump {net} at ({x}, {y}) has no {TOP_LAYER} stripe of its own under it")
        points += found
    return points


def centre_points(bumps, stripes):
    """One point a bump, at its centre on the stripe centred under it."""
    points = []
    for net, x, y in bumps:
        if not any(x0 <= x <= x1 and y0 <= y <= y1 and abs((x0 + x1) / 2 - x) < 1e-3
                   for x0, y0, x1, y1 in stripes.get(net, [])):
            raise SystemExit(f"bump {net} at ({x}, {y}) has no {TOP_LAYER} stripe of its own under it")
        points.append((net, x, y))
    return points


def toml_lines(bumps):
    lines = []
    for net in ("VDD", "VDD_SW", "VSS"):
        points = sorted((x, y) for name, x, y in bumps if name == net)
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
    parser.add_argument("--toml", metavar="FILE",
                        help="with --def, write the feed points for the signoff configuration to FILE")
    parser.add_argument("--feed", choices=("pad", "point"), default="pad",
                        help="feed each bump over its pad's stripes (default) or at its centre only")
    args = parser.parse_args()

    stripes = None
    if args.def_file:
        width, height, region, stripes = read_def(args.def_file)
    elif args.width is None or args.height is None:
        parser.error("give the die width and height, or --def")
    else:
        width, height = args.width, args.height
        region = args.region or (REGION_WEST, REGION_SOUTH, REGION_EAST, height - MARGIN)

    bumps = bump_map(width, height, region)
    for net, x, y in bumps:
        print(f"{net} {x:.3f} {y:.3f}")
    print()
    if stripes is None or not args.toml:
        return
    if args.feed == "pad":
        command = f"python3 flow/bumps.py --def {args.def_file} --toml {args.toml}"
        about = f"each bump's {PAD:g} um pad feeds its rail at the M9 stripes under it, every {FEED_STEP:g} um"
        points = feed_points(bumps, stripes)
    else:
        command = f"python3 flow/bumps.py --def {args.def_file} --toml {args.toml} --feed point"
        about = "each bump feeds its rail at one point, its centre, whatever the pad"
        points = centre_points(bumps, stripes)
    lines = [f"# written by: {command}", f"# {about}", "[power]"]
    with open(args.toml, "w") as out:
        out.write("\n".join(lines + toml_lines(points)) + "\n")


if __name__ == "__main__":
    main()
