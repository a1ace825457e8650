#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.patches import Patch, Rectangle

SWITCHED = [
    ("input", "input buffer (u_fifo)", "#8c564b"),
    ("control", "step control (u_ctrl)", "#bcbd22"),
    ("branch", "branch metrics (u_bm)", "#e377c2"),
    ("metric", "path metric memory logic (u_pm)", "#ff7f0e"),
    ("acs0", "ACS slice 0 (u_acs)", "#2ca02c"),
    ("acs1", "ACS slice 1", "#98df8a"),
    ("acs2", "ACS slice 2", "#17becf"),
    ("acs3", "ACS slice 3", "#9edae5"),
    ("best", "best-state tree (u_best)", "#d62728"),
    ("decision", "decision memory logic (u_dec)", "#9467bd"),
    ("traceback", "traceback (u_tb)", "#ffbb78"),
    ("output", "output packer (u_out)", "#f7b6d2"),
    ("switched", "other switched cells (clock tree, repeaters)", "#7f7f7f"),
]
ALWAYS_ON = [
    ("aon", "always-on controller (u_aon)", "#1f3a93"),
    ("clamp_west", "west clamp bank (u_clamp_west)", "#000000"),
    ("clamp_east", "east clamp bank (u_clamp_east)", "#5a2d0c"),
    ("always_on", "other always-on cells (ports, clock tree)", "#6baed6"),
]
MACROS = [
    ("metric_macro", "path metric macro", "#fde0c5"),
    ("decision_macro", "decision macro", "#e2d4ef"),
]
METADATA = {"Software": "scripts/layout_map.py from flow/picture.tcl"}
CORE_UNITS = {"u_fifo": "input", "u_ctrl": "control", "u_bm": "branch", "u_pm": "metric", "u_best": "best",
              "u_dec": "decision", "u_tb": "traceback", "u_out": "output"}


def core_unit(name):
    found = re.match(r"u_core/(u_[a-z]+)", name)
    if not found:
        return None
    if found.group(1) == "u_acs":
        slice_index = re.match(r"u_core/u_acs\.g_slice\\?\[(\d+)", name)
        return f"acs{slice_index.group(1)}" if slice_index else "acs0"
    return CORE_UNITS.get(found.group(1))


def read_table(path):
    die, regions, cells, macros, nets = None, {}, {}, {}, []
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "die":
                die = [float(v) for v in fields[1:5]]
            elif fields[0] == "region":
                regions[fields[1]] = [float(v) for v in fields[2:6]]
            elif fields[0] == "cell":
                cells[fields[1]] = (fields[2], [float(v) for v in fields[3:7]])
            elif fields[0] == "macro":
                macros[fields[1]] = [float(v) for v in fields[3:7]]
            elif fields[0] == "net":
                nets.append(fields[2:])
            else:
                raise SystemExit(f"layout_map: {path}: unknown line {line.strip()[:80]}")
    if die is None or "PD_CORE" not in regions or not cells or not macros:
        raise SystemExit(f"layout_map: {path} lacks the die, the PD_CORE region, cells or macros")
    return die, regions, cells, macros, nets


def assign_units(cells, nets):
    """Unit of every core cell: its own name, else the nearest named core cell's through the
    signal nets, the majority where several are equally near. Synthesis keeps the names of
    registers but not of most logic inside the core."""
    unit = {name: core_unit(name) for name in cells if name.startswith("u_core/")}
    neighbours = collections.defaultdict(list)
    for members in nets:
        core = [m for m in members if m in unit]
        for member in core:
            neighbours[member].extend(m for m in core if m != member)
    frontier = [name for name, found in unit.items() if found]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for other in neighbours[name]:
                if unit[other] is None:
                    votes[other][unit[name]] += 1
        for name, counter in votes.items():
            unit[name] = counter.most_common(1)[0][0]
        frontier = list(votes)
    return unit


def category(name, domain, unit):
    if domain == "PD_CORE":
        return unit.get(name) or "switched"
    if name.startswith("u_aon/"):
        return "aon"
    if name.startswith("u_clamp_west/"):
        return "clamp_west"
    if name.startswith("u_clamp_east/"):
        return "clamp_east"
    return "always_on"


def group_boxes(boxes, gap):
    """Boxes joined into groups, where each box lies within gap of another in its group."""
    groups = []
    for box in sorted(boxes):
        near = [group for group in groups if box[0] - group[2] < gap and group[0] - box[2] < gap
                and box[1] - group[3] < gap and group[1] - box[3] < gap]
        merged = list(box)
        for group in near:
            merged = [min(merged[0], group[0]), min(merged[1], group[1]), max(merged[2], group[2]), max(merged[3], group[3])]
            groups.remove(group)
        groups.append(merged)
    return groups


def draw(args, die, regions, cells, macros, unit, small):
    entries = SWITCHED + ALWAYS_ON + MACROS
    colour = {key: matplotlib.colors.to_rgb(value) for key, _, value in entries}
    counts = collections.Counter()

    # cells painted on a raster fine enough that every cell covers a pixel
    scale = 8.0
    width = int(np.ceil((die[2] - die[0]) * scale))
    height = int(np.ceil((die[3] - die[1]) * scale))
    canvas = np.ones((height, width, 3))
    for name, (domain, (x0, y0, x1, y1)) in cells.items():
        key = category(name, domain, unit)
        counts[key] += 1
        left, right = int((x0 - die[0]) * scale), max(int((x1 - die[0]) * scale), int((x0 - die[0]) * scale) + 1)
        bottom, top = int((y0 - die[1]) * scale), max(int((y1 - die[1]) * scale), int((y0 - die[1]) * scale) + 1)
        canvas[bottom:top, left:right] = colour[key]

    if small:
        figure = plt.figure(figsize=(6.0, 2.75), dpi=100)
        axes = figure.add_axes([0.01, 0.25, 0.98, 0.73])
    else:
        figure = plt.figure(figsize=(13.4, 6.6), dpi=100)
        axes = figure.add_axes([0.04, 0.34, 0.94, 0.62])
    axes.imshow(canvas, origin="lower", extent=(die[0], die[0] + width / scale, die[1], die[1] + height / scale),
                interpolation="antialiased")
    for name, (x0, y0, x1, y1) in macros.items():
        key = "metric_macro" if "u_pm" in name else "decision_macro"
        counts[key] += 1
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fc=colour[key], ec="#404040", lw=0.6))
    axes.add_patch(Rectangle((die[0], die[1]), die[2] - die[0], die[3] - die[1], fill=False, ec="black", lw=1.2))
    x0, y0, x1, y1 = regions["PD_CORE"]
    axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, ec="black", lw=1.0, ls="--"))
    if not small:
        axes.text(x1, die[3] + 1.5, "switched region PD_CORE (VDD_SW), dashed", fontsize=9, va="bottom", ha="right")
        axes.text(die[0], die[3] + 1.5, "always-on strip and band (VDD)", fontsize=9, va="bottom")
    axes.set_xlim(die[0] - 1, die[2] + 1)
    axes.set_ylim(die[1] - 1, die[3] + 1)
    axes.set_aspect("equal")
    if small:
        axes.set_axis_off()
    else:
        axes.set_xlabel("x (um)")
        axes.set_ylabel("y (um)")

    def handles(group):
        return [Patch(fc=colour[key], ec="#404040", lw=0.4, label=f"{text} ({counts[key]:,})" if not small else text)
                for key, text, _ in group if counts[key]]

    if small:
        short = [("input", "input"), ("branch", "branch metrics"), ("metric", "metric memory"), ("acs0", "ACS"),
                 ("best", "best state"), ("decision", "decision memory"), ("traceback", "traceback"),
                 ("output", "output"), ("switched", "other VDD_SW"), ("aon", "always-on ctrl"),
                 ("clamp_west", "clamps"), ("always_on", "other VDD")]
        figure.legend([Patch(fc=colour[key], ec="#404040", lw=0.4) for key, _ in short], [text for _, text in short],
                      loc="lower center", bbox_to_anchor=(0.5, 0.045), ncol=6, fontsize=6, frameon=False,
                      handlelength=1.0, columnspacing=0.8, handletextpad=0.4)
        figure.text(0.01, 0.005, args.caption, fontsize=5.5, color="#333333")
    else:
        first = figure.legend(handles=handles(SWITCHED), title="switched domain, VDD_SW (cells)", loc="upper left",
                              bbox_to_anchor=(0.04, 0.27), ncol=3, fontsize=8.5, title_fontsize=9, frameon=False,
                              alignment="left")
        figure.add_artist(first)
        figure.legend(handles=handles(ALWAYS_ON) + handles(MACROS), title="always-on domain, VDD, and macros",
                      loc="upper left", bbox_to_anchor=(0.72, 0.27), ncol=1, fontsize=8.5, title_fontsize=9,
                      frameon=False, alignment="left")
        figure.text(0.04, 0.04, "Unnamed core logic takes the unit of the nearest named core cell through its nets. "
                    "Fill, decap and tap cells are not drawn.", fontsize=8.5)
        figure.text(0.04, 0.012, args.caption, fontsize=8.5, color="#333333")
    if args.mark:
        marked = [box for name, (domain, box) in cells.items() if re.search(args.mark, name)]
        groups = group_boxes(marked, args.mark_group) if args.mark_group > 0 else marked
        centres = np.array([((x0 + x1) / 2, (y0 + y1) / 2) for x0, y0, x1, y1 in groups])
        axes.scatter(centres[:, 0], centres[:, 1], s=140 if not small else 40, facecolors="none", edgecolors="red",
                     linewidths=1.2, zorder=5)
        if not small:
            text = f"{len(groups)} groups of {len(marked)}" if args.mark_group > 0 else f"{len(marked)}"
            axes.text(die[2], die[1] - 12, f"red circles: {text} {args.mark_label}", fontsize=9, color="red",
                      ha="right", va="top")
    return figure, counts


def draw_zoom(args, die, cells, macros, unit, path):
    """The marked cells and their neighbours, each cell drawn to scale."""
    marked = {name for name in cells if re.search(args.mark, name)}
    boxes = [cells[name][1] for name in marked]
    margin = 6.0
    groups = []
    for box in sorted(boxes):
        for group in groups:
            if box[0] - group[2] < 3 * margin and group[0] - box[2] < 3 * margin \
                    and box[1] - group[3] < 3 * margin and group[1] - box[3] < 3 * margin:
                group[:] = [min(group[0], box[0]), min(group[1], box[1]), max(group[2], box[2]), max(group[3], box[3])]
                break
        else:
            groups.append(list(box))
    colour = {key: matplotlib.colors.to_rgb(value) for key, _, value in SWITCHED + ALWAYS_ON + MACROS}
    figure, panels = plt.subplots(1, len(groups), figsize=(6.0 * len(groups), 4.6), dpi=100, squeeze=False)
    for panel, (x0, y0, x1, y1) in zip(panels[0], groups):
        x0, y0, x1, y1 = x0 - margin, y0 - margin, x1 + margin, y1 + margin
        for name, (domain, (a0, b0, a1, b1)) in cells.items():
            if a1 < x0 or a0 > x1 or b1 < y0 or b0 > y1:
                continue
            key = category(name, domain, unit)
            edge = "red" if name in marked else "white"
            panel.add_patch(Rectangle((a0, b0), a1 - a0, b1 - b0, fc=colour[key], ec=edge,
                                      lw=1.6 if name in marked else 0.2, zorder=3 if name in marked else 2))
        panel.set_xlim(x0, x1)
        panel.set_ylim(y0, y1)
        panel.set_aspect("equal")
        panel.set_xlabel("x (um)")
        panel.set_ylabel("y (um)")
        count = sum(1 for name in marked if x0 <= cells[name][1][0] <= x1 and y0 <= cells[name][1][1] <= y1)
        panel.set_title(f"{count} {args.mark_label} (red) at x {x0:.0f} to {x1:.0f} um", fontsize=9)
    figure.text(0.01, 0.01, args.caption, fontsize=7, color="#333333")
    figure.tight_layout(rect=(0, 0.03, 1, 1))
    figure.savefig(path, dpi=100, metadata=METADATA)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="instance table of flow/picture.tcl (PICTURE_CELLS)")
    parser.add_argument("png")
    parser.add_argument("--small", help="also a 600 px picture without cell counts")
    parser.add_argument("--caption", required=True, help="run or build the picture comes from")
    parser.add_argument("--mark", help="regular expression of instance names to circle, such as an ECO's cells")
    parser.add_argument("--mark-label", default="marked cells", help="what the circled cells are")
    parser.add_argument("--mark-group", type=float, default=0.0,
                        help="one circle for marked cells within this many um of each other")
    parser.add_argument("--zoom", help="also a picture of the circled cells and their neighbours")
    args = parser.parse_args()

    die, regions, cells, macros, nets = read_table(args.table)
    unit = assign_units(cells, nets)
    unnamed = sum(1 for name, found in unit.items() if found is None)
    figure, counts = draw(args, die, regions, cells, macros, unit, small=False)
    figure.savefig(args.png, dpi=100, metadata=METADATA)
    if args.small:
        draw(args, die, regions, cells, macros, unit, small=True)[0].savefig(args.small, dpi=100, metadata=METADATA)
    if args.zoom:
        if not args.mark:
            sys.exit("layout_map: --zoom needs --mark")
        draw_zoom(args, die, cells, macros, unit, args.zoom)
    print(f"layout_map: {len(cells)} cells, {len(macros)} macros, {unnamed} core cells without a unit; "
          + ", ".join(f"{key} {count}" for key, count in counts.most_common()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
