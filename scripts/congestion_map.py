#!/usr/bin/env python3
import argparse
import collections
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.lines import Line2D
from matplotlib.patches import Rectangle

LAYER_COLOURS = {"M2": "#e6194b", "M3": "#f58231", "M4": "#ffe119", "M5": "#3cb44b", "M6": "#42d4f4", "M7": "#f032e6"}


def read_dump(path):
    capacity, usage, direction = collections.defaultdict(dict), collections.defaultdict(dict), {}
    macros, pins = {}, collections.defaultdict(list)
    dbu = die = grid_x = grid_y = None
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            kind = fields[0]
            if kind == "dbu":
                dbu = float(fields[1])
            elif kind == "die":
                die = [int(v) for v in fields[1:5]]
            elif kind == "grid_x":
                grid_x = np.array(fields[1:], dtype=float)
            elif kind == "grid_y":
                grid_y = np.array(fields[1:], dtype=float)
            elif kind in ("capacity", "usage"):
                table = capacity if kind == "capacity" else usage
                table[fields[1]][int(fields[3])] = np.array(fields[4:], dtype=int)
                direction[fields[1]] = fields[2].lower()
            elif kind == "macro":
                macros[fields[1]] = [int(v) for v in fields[2:6]]
            elif kind == "pin":
                pins[fields[1]].append([int(v) for v in fields[2:6]])
            else:
                raise SystemExit(f"congestion_map: {path}: unknown line {line[:60]}")
    if dbu is None or die is None or grid_x is None or grid_y is None or not capacity:
        raise SystemExit(f"congestion_map: {path} lacks the units, die, grid or gcell rows")
    layers = {}
    for name in capacity:
        rows = sorted(capacity[name])
        if rows != list(range(len(grid_y))) or sorted(usage[name]) != rows:
            raise SystemExit(f"congestion_map: {path}: rows of {name} missing")
        cap = np.array([capacity[name][row] for row in rows])
        used = np.array([usage[name][row] for row in rows])
        if cap.shape != (len(grid_y), len(grid_x)):
            raise SystemExit(f"congestion_map: {path}: {name} is not {len(grid_x)} x {len(grid_y)} gcells")
        if cap.any() or used.any():
            layers[name] = (cap, used)
    if not layers:
        raise SystemExit(f"congestion_map: {path}: no layer has capacity or usage")
    scale = 1 / dbu
    macros = {name: [v * scale for v in box] for name, box in macros.items()}
    pins = {name: np.array(boxes) * scale for name, boxes in pins.items()}
    return ([v * scale for v in die], grid_x * scale, grid_y * scale, layers, direction, macros, pins)


def pin_edges(macros, pins):
    """The span of each macro's signal pins, as a line along the edge they sit on."""
    edges = []
    for name, boxes in pins.items():
        x0, y0, x1, y1 = macros[name]
        left, bottom, right, top = boxes[:, 0].min(), boxes[:, 1].min(), boxes[:, 2].max(), boxes[:, 3].max()
        if right - left < top - bottom:
            x = x0 if abs(left - x0) < abs(right - x1) else x1
            edges.append(((x, x), (bottom, top)))
        else:
            y = y0 if abs(bottom - y0) < abs(top - y1) else y1
            edges.append(((left, right), (y, y)))
    return edges


def outline(axes, die, macros, edges):
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, ec="black", lw=1.0))
    for x0, y0, x1, y1 in macros.values():
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, ec="#1f4e9c", lw=0.9))
    for xs, ys in edges:
        axes.plot(xs, ys, color="#1f4e9c", lw=2.6, solid_capstyle="butt")
    axes.set_xlim(die[0] - 1, die[2] + 1)
    axes.set_ylim(die[1] - 1, die[3] + 1)
    axes.set_aspect("equal")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="gcell table of flow/congestion.tcl (CONGESTION_DUMP)")
    parser.add_argument("png")
    parser.add_argument("--caption", required=True, help="run or build the map comes from")
    args = parser.parse_args()

    die, grid_x, grid_y, layers, direction, macros, pins = read_dump(args.dump)
    edges = pin_edges(macros, pins)
    extent = (grid_x[0], grid_x[-1] + (grid_x[-1] - grid_x[-2]), grid_y[0], grid_y[-1] + (grid_y[-1] - grid_y[-2]))
    step_x, step_y = grid_x[1] - grid_x[0], grid_y[1] - grid_y[0]

    # a layer that a macro blocks shows as used up to capacity over the whole macro: left out
    ratios, overflow = {}, {}
    for name, (cap, used) in layers.items():
        with np.errstate(divide="ignore", invalid="ignore"):
            ratios[name] = np.where(cap > 0, used / np.maximum(cap, 1), np.where(used > 0, np.inf, np.nan))
        for x0, y0, x1, y1 in macros.values():
            inside = (slice(int(np.searchsorted(grid_y, y0, "right")), int(np.searchsorted(grid_y, y1, "left")) - 1),
                      slice(int(np.searchsorted(grid_x, x0, "right")), int(np.searchsorted(grid_x, x1, "left")) - 1))
            if (used[inside] == cap[inside]).mean() > 0.95:
                ratios[name][inside] = np.nan
        overflow[name] = np.argwhere(used > cap)
    fullest = np.fmax.reduce([ratios[name] for name in layers])
    total_cells = sum(len(points) for points in overflow.values())
    total_tracks = sum(int(np.clip(used - cap, 0, None).sum()) for cap, used in layers.values())

    figure = plt.figure(figsize=(13.5, 13.0), dpi=100)
    colours = plt.get_cmap("Greys").copy()
    colours.set_bad("#f4f0e6")
    colours.set_over("#000000")

    # fullest layer of each gcell, and every overflowing gcell by layer
    axes = figure.add_axes([0.05, 0.69, 0.76, 0.27])
    image = axes.imshow(fullest, origin="lower", extent=extent, cmap=colours, vmin=0, vmax=1.0,
                        interpolation="nearest")
    outline(axes, die, macros, edges)
    for name, points in overflow.items():
        if len(points):
            axes.scatter(grid_x[points[:, 1]] + step_x / 2, grid_y[points[:, 0]] + step_y / 2, s=9, marker="s",
                         fc=LAYER_COLOURS.get(name, "red"), ec="black", lw=0.3, zorder=3)
    axes.set_title(f"Global route, fullest layer of each gcell: {total_cells} gcell edges over the adjusted "
                   f"capacity by {total_tracks} tracks", fontsize=10.5, loc="left")
    for word, boxes in (("metric macros", [b for n, b in macros.items() if "u_pm" in n]),
                        ("decision macros", [b for n, b in macros.items() if "u_pm" not in n])):
        if boxes:
            axes.text((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2, max(b[3] for b in boxes) - 2,
                      word, ha="center", va="top", fontsize=9, color="#1f4e9c",
                      bbox=dict(fc="white", ec="none", alpha=0.85, pad=1.5))
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    bar = figure.colorbar(image, cax=figure.add_axes([0.825, 0.70, 0.012, 0.25]), extend="max")
    bar.set_label("usage / capacity")
    marks = [Line2D([], [], ls="", marker="s", ms=6, mfc=LAYER_COLOURS.get(name, "red"), mec="black", mew=0.3,
                    label=f"{name} ({direction[name][0].upper()}) {len(overflow[name])}") for name in layers]
    marks.append(Line2D([], [], color="#1f4e9c", lw=2.6, label="macro pin edge"))
    figure.legend(handles=marks, loc="upper left", bbox_to_anchor=(0.875, 0.96), fontsize=8.5, frameon=False,
                  title="over capacity", title_fontsize=9)

    # each layer around the overflow
    layer_colours = plt.get_cmap("viridis").copy()
    layer_colours.set_bad("#f4f0e6")
    layer_colours.set_over("#ff2020")
    names = list(layers)
    for index, name in enumerate(names):
        column, row = index % 2, index // 2
        axes = figure.add_axes([0.05 + 0.45 * column, 0.45 - 0.19 * row, 0.42, 0.16])
        shown = axes.imshow(ratios[name], origin="lower", extent=extent, cmap=layer_colours, vmin=0, vmax=1.0,
                            interpolation="nearest")
        outline(axes, die, macros, edges)
        points = overflow[name]
        if len(points):
            axes.scatter(grid_x[points[:, 1]] + step_x / 2, grid_y[points[:, 0]] + step_y / 2, s=14, marker="o",
                         fc="none", ec="#ff2020", lw=0.8, zorder=3)
        cap, used = layers[name]
        axes.set_title(f"{name} ({direction[name]}): {len(points)} over by {int(np.clip(used - cap, 0, None).sum())}, "
                       f"mean use {used.sum() / max(cap.sum(), 1):.0%}", fontsize=9.5, loc="left")
        axes.tick_params(labelsize=7.5)
    bar = figure.colorbar(shown, cax=figure.add_axes([0.95, 0.09, 0.01, 0.52]), extend="max")
    bar.set_label("usage / capacity of the layer (red: over)", fontsize=9)
    figure.text(0.05, 0.635, "Each layer alone; circles mark the gcells over capacity. Beige: no capacity, or a "
                "layer that the macro blocks.", fontsize=10)
    figure.text(0.05, 0.012, args.caption, fontsize=8.5, color="#333333")
    figure.savefig(args.png, dpi=100, metadata={"Software": "scripts/congestion_map.py"})

    summary = ", ".join(f"{name} {len(overflow[name])}" for name in layers)
    print(f"congestion_map: {total_cells} gcells over capacity by {total_tracks} tracks ({summary}); "
          f"{len(macros)} macros; map {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
