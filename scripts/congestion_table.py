#!/usr/bin/env python3
"""Routing use of the horizontal layers in the middle band and over the macro rows.

Reads the gcell table that flow/congestion.tcl writes from a saved global route and
prints, for each horizontal signal layer and each span of x, the tracks in use as a
share of the gcells' tracks: in the band
between the north and south macro rows, and over each macro row. The band is taken
from the macros themselves: it runs from the top of the highest south macro to the
bottom of the lowest north macro. The router counts as in use its wires, the
blockages and the share of each layer that its adjustment keeps back, so an empty gcell
reads that share and 100% is the adjusted capacity.
"""
import argparse
import sys

import numpy as np

from congestion_map import read_dump

def band_rows(die, macros):
    middle = (die[1] + die[3]) / 2
    south = [box[3] for box in macros.values() if box[3] <= middle]
    north = [box[1] for box in macros.values() if box[1] >= middle]
    if not south or not north:
        raise SystemExit("congestion_table: the dump has no macros on both sides of the middle")
    low, high = max(south), min(north)
    if high <= low:
        raise SystemExit(f"congestion_table: no band between the macro rows ({low:.2f} to {high:.2f} um)")
    return low, high


def share(cap, used, rows, columns):
    tracks = cap[np.ix_(rows, columns)].sum()
    if tracks == 0:
        return None
    return 100.0 * used[np.ix_(rows, columns)].sum() / tracks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("dump", help="gcell table of flow/congestion.tcl (CONGESTION_DUMP)")
    parser.add_argument("--step", type=float, default=20.0, help="width of each span of x, um")
    parser.add_argument("--west", type=float, help="west end of the spans, um; else the macros' west edge, rounded down to a step")
    parser.add_argument("--east", type=float, help="east end of the spans, um; else the macros' east edge, rounded up to a step")
    args = parser.parse_args()

    die, grid_x, grid_y, layers, direction, macros, _ = read_dump(args.dump)
    horizontal = sorted(name for name in layers if direction[name] == "horizontal")
    if not horizontal:
        raise SystemExit(f"congestion_table: {args.dump} has no horizontal layer with tracks")
    if not macros:
        raise SystemExit(f"congestion_table: {args.dump} has no macros")
    if args.west is None:
        args.west = max(die[0], np.floor(min(box[0] for box in macros.values()) / args.step) * args.step)
    if args.east is None:
        args.east = min(die[2], np.ceil(max(box[2] for box in macros.values()) / args.step) * args.step)
    if not die[0] <= args.west < args.east <= die[2]:
        raise SystemExit(f"congestion_table: spans {args.west} to {args.east} um lie outside the die")
    low, high = band_rows(die, macros)
    centres_y = grid_y + (grid_y[1] - grid_y[0]) / 2
    centres_x = grid_x + (grid_x[1] - grid_x[0]) / 2
    regions = {
        "south macros": np.nonzero(centres_y < low)[0],
        "band": np.nonzero((centres_y > low) & (centres_y < high))[0],
        "north macros": np.nonzero(centres_y > high)[0],
    }
    print(f"band {low:.2f} to {high:.2f} um; tracks in use (wires, blockages and the adjustment's share) "
          "as a share of the gcells' tracks, %")
    edges = np.arange(args.west, args.east + args.step / 2, args.step)
    print("layer  region        " + " ".join(f"{x:>5.0f}" for x in edges[:-1]))
    for name in horizontal:
        cap, used = layers[name]
        for region, rows in regions.items():
            cells = []
            for west, east in zip(edges[:-1], edges[1:]):
                columns = np.nonzero((centres_x >= west) & (centres_x < east))[0]
                value = share(cap, used, rows, columns)
                if value is None:
                    raise SystemExit(f"congestion_table: {name} has no tracks in the {region} at x {west:.0f}")
                cells.append(f"{value:5.0f}")
            print(f"{name:<6} {region:<13} " + " ".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
