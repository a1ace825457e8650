#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.patches import Rectangle


def read_outline(path):
    """Die and switched region (um) from the header of a DEF."""
    units = die = region = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                break
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = float(found.group(1))
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                die = [int(v) for v in found.groups()]
            found = re.match(r"\s*- PD_CORE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                region = [int(v) for v in found.groups()]
    if units is None or die is None or region is None:
        raise SystemExit(f"ir_map: {path} has no UNITS, DIEAREA or PD_CORE region before its components")
    return [v / units for v in die], [v / units for v in region]


def read_bumps(path, net):
    """Pads of one rail, as (x0, y0, x1, y1), from the feed points that the drop run uses.
    The points of one pad lie within its 16 um square, and pads of a rail are far apart."""
    with open(path, "rb") as source:
        points = tomllib.load(source).get("power", {}).get("sources", {}).get(net)
    if not points:
        raise SystemExit(f"ir_map: {path} lists no feed points for {net}")
    pads = []
    for _, x, y in points:
        for pad in pads:
            if abs(x - pad[0]) < 20 and abs(y - pad[1]) < 20:
                pad[2].append((x, y))
                break
        else:
            pads.append([x, y, [(x, y)]])
    boxes = []
    for _, _, members in pads:
        xs, ys = zip(*members)
        centre_x, centre_y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        boxes.append((centre_x - 8, centre_y - 8, centre_x + 8, centre_y + 8))
    return boxes


def read_drops(path, supply, ground):
    xs, ys, drops, names = [], [], [], []
    with open(path) as source:
        for row in csv.DictReader(source):
            volts = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(volts if ground else supply - volts)
            names.append(row["Instance"])
    if not drops:
        raise SystemExit(f"ir_map: no pin voltages in {path}")
    return np.array(xs), np.array(ys), np.array(drops), names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("png")
    parser.add_argument("--net", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the same layout")
    parser.add_argument("--bumps", required=True, help="feed points of the drop analysis (TOML)")
    parser.add_argument("--limits", required=True, help="the specification's limits (TOML, limits.ir_drop_pct)")
    parser.add_argument("--caption", required=True, help="run or build the map comes from")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal rail voltage in V")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: the drop is the rise above 0 V")
    parser.add_argument("--bin", type=float, default=1.5, help="bin size in um")
    args = parser.parse_args()

    with open(args.limits, "rb") as source:
        limit_pct = tomllib.load(source).get("limits", {}).get("ir_drop_pct")
    if limit_pct is None:
        raise SystemExit(f"ir_map: {args.limits} has no limits.ir_drop_pct")
    die, region = read_outline(args.def_file)
    bumps = read_bumps(args.bumps, args.net)
    xs, ys, drops, names = read_drops(args.voltages, args.supply, args.ground)
    drops_mv = 1000 * drops
    limit_mv = limit_pct / 100 * args.supply * 1000

    # worst pin in each bin
    columns = int(np.ceil((die[2] - die[0]) / args.bin))
    rows = int(np.ceil((die[3] - die[1]) / args.bin))
    column = np.clip(((xs - die[0]) / args.bin).astype(int), 0, columns - 1)
    row = np.clip(((ys - die[1]) / args.bin).astype(int), 0, rows - 1)
    worst_bin = np.full(rows * columns, -np.inf)
    np.maximum.at(worst_bin, row * columns + column, drops_mv)
    worst_bin = np.ma.masked_invalid(np.where(np.isinf(worst_bin), np.nan, worst_bin)).reshape(rows, columns)

    worst = int(np.argmax(drops_mv))
    worst_mv = drops_mv[worst]
    worst_pct = worst_mv / (args.supply * 1000) * 100
    top_mv = max(limit_mv, worst_mv) * 1.1

    figure = plt.figure(figsize=(13.0, 5.0), dpi=100)
    axes = figure.add_axes([0.05, 0.2, 0.77, 0.7])
    colour_axes = figure.add_axes([0.875, 0.2, 0.016, 0.7])
    colours = plt.get_cmap("turbo").copy()
    colours.set_bad("#e8e8e8")
    image = axes.imshow(worst_bin, origin="lower", cmap=colours, vmin=0, vmax=top_mv, interpolation="nearest",
                        extent=(die[0], die[0] + columns * args.bin, die[1], die[1] + rows * args.bin))

    # die, switched region, bumps, worst pin
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, lw=1.5, ec="black"))
    axes.add_patch(Rectangle((region[0], region[1]), region[2] - region[0], region[3] - region[1],
                             fill=False, lw=1.2, ec="black", ls="--"))
    axes.text(region[0] + 2, region[1] + 2, "switched region (VDD_SW)", fontsize=9, va="bottom",
              bbox=dict(fc="white", ec="none", alpha=0.8, pad=1))
    for x0, y0, x1, y1 in bumps:
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, lw=1.3, ec="white"))
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, lw=0.6, ec="black"))
    axes.plot(xs[worst], ys[worst], marker="o", ms=11, mfc="none", mec="white", mew=2.2)
    axes.plot(xs[worst], ys[worst], marker="o", ms=11, mfc="none", mec="black", mew=1)
    label_x = xs[worst] + (25 if xs[worst] < (die[0] + die[2]) / 2 else -25)
    axes.annotate(f"worst {worst_mv:.2f} mV ({worst_pct:.2f}%)\n{names[worst]}",
                  (xs[worst], ys[worst]), (label_x, (die[1] + die[3]) / 2),
                  ha="left" if label_x > xs[worst] else "right", va="center", fontsize=9,
                  bbox=dict(boxstyle="round", fc="white", ec="black", lw=0.6),
                  arrowprops=dict(arrowstyle="-", color="black", lw=0.8))
    axes.set_xlim(die[0] - 2, die[2] + 2)
    axes.set_ylim(die[1] - 2, die[3] + 2)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    # the macros' power rests on their abstract, typical-only model
    rail = "rise above 0 V" if args.ground else f"drop below {args.supply:g} V"
    axes.set_title(f"{args.net} static {rail}: ESTIMATE (macro power from the abstract, typical-only model)",
                   fontsize=11, loc="left")

    # scale in mV, and in percent of the rail voltage on the other side
    bar = figure.colorbar(image, cax=colour_axes)
    bar.set_label("worst pin in each bin (mV)")
    bar.ax.axhline(limit_mv, color="black", lw=2)
    bar.ax.axhline(worst_mv, color="white", lw=1.5, ls=":")
    percent_axes = bar.ax.secondary_yaxis("left", functions=(lambda mv: mv / (args.supply * 10),
                                                            lambda pct: pct * args.supply * 10))
    percent_axes.set_ylabel("% of rail")
    bar.ax.text(3.3, limit_mv, f"limit {limit_pct:g}%\n{limit_mv:.1f} mV", transform=bar.ax.get_yaxis_transform(),
                va="center", fontsize=9, fontweight="bold")

    handles = [Rectangle((0, 0), 1, 1, fill=False, ec="black", lw=1.5),
               Rectangle((0, 0), 1, 1, fill=False, ec="black", ls="--"),
               Rectangle((0, 0), 1, 1, fc="none", ec="black", lw=1.0),
               plt.Line2D([], [], marker="o", ls="", mfc="none", mec="black", ms=9),
               Rectangle((0, 0), 1, 1, fc="#e8e8e8", ec="none")]
    labels = ["die", "switched region", f"{args.net} bump (16 um pad)", "worst pin", "no pin of this rail"]
    figure.legend(handles, labels, loc="lower left", bbox_to_anchor=(0.05, 0.045), ncol=5, fontsize=9, frameon=False)
    figure.text(0.05, 0.015, args.caption, fontsize=8.5, color="#333333")
    figure.savefig(args.png, dpi=100, metadata={"Software": "scripts/ir_map.py"})
    print(f"ir_map: {args.net} {len(drops)} pins, worst {worst_mv:.2f} mV ({worst_pct:.2f}%) at {names[worst]}, "
          f"limit {limit_pct:g}%, {len(bumps)} bumps, map {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
