#!/usr/bin/env python3
"""Compares two GDS files layer by layer, allowing changes on M1 to M7 and V1 to V6 alone."""
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# V0 joins the local interconnect to M1 inside the cells and is never routed, so it stays
# frozen with the base layers.
ECO_LAYERS = re.compile(r"^(M[1-7]|V[1-6])(\.|$)")


def layer_names(platform):
    """kit names by (layer, datatype): the display properties first, then the DEF stream map"""
    names = {}
    kit = os.path.join(platform, "KLayout")
    for entry in ElementTree.parse(os.path.join(kit, "asap7.lyp")).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        words = (entry.findtext("name") or "").split()[3:]
        if not source or not words:
            continue
        if len(words) > 1 and words[-1].lower() in ("drawing", "pin", "label", "net", "blockage"):
            purpose = words.pop().lower()
            words[-1] += "" if purpose == "drawing" else "." + purpose
        names[int(source.group(1)), int(source.group(2))] = "_".join(words)
    stream_map = ElementTree.parse(os.path.join(kit, "asap7.lyt")).getroot().findtext("reader-options/lefdef/layer-map")
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", stream_map or ""):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise SystemExit(f"masks: no layer names read from {kit}")
    return names


def open_top(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit(f"masks: cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise SystemExit(f"masks: no cell {top_name} in {path}")
    elif len(layout.top_cells()) == 1:
        top = layout.top_cell()
    else:
        raise SystemExit(f"masks: {path} has {len(layout.top_cells())} top cells, name one with --top")
    layers = {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}
    return layout, top, layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    start = time.time()
    names = layer_names(args.platform)
    before, before_top, before_layers = open_top(args.before, args.top)
    after, after_top, after_layers = open_top(args.after, args.top)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise SystemExit(f"masks: database units differ, {before.dbu} and {after.dbu} um")
    print(f"read {args.before} and {args.after} in {time.time() - start:.0f} s")

    # one deep store for both files, so that each layer's XOR keeps the cell hierarchy
    store = db.DeepShapeStore()
    store.threads = args.threads
    frozen = []
    allowed = []
    print(f"{'layer':<14} {'gds':>7}  {'result':<25} {'xor area um2':>14} {'xor polygons':>13} {'text diff':>10}")
    for key in sorted(set(before_layers) | set(after_layers)):
        name = names.get(key, "")
        label = name or f"{key[0]}/{key[1]}"
        if key not in before_layers or key not in after_layers:
            frozen.append(label)
            result = "only in " + ("after" if key in after_layers else "before") + " (FAIL)"
            print(f"{name or '-':<14} {key[0]:>3}/{key[1]:<3}  {result:<25} {'-':>14} {'-':>13} {'-':>10}")
            continue
        first = db.Region(before_top.begin_shapes_rec(before_layers[key]), store)
        second = db.Region(after_top.begin_shapes_rec(after_layers[key]), store)
        difference = first ^ second
        text_sets = []
        for top, layers in ((before_top, before_layers), (after_top, after_layers)):
            shapes = top.begin_shapes_rec(layers[key])
            shapes.shape_flags = db.Shapes.STexts
            found = collections.Counter()
            for item in shapes.each():
                text = item.shape().text.transformed(item.trans())
                found[text.string, text.x, text.y] += 1
            text_sets.append(found)
        text_changes = sum(((text_sets[0] - text_sets[1]) + (text_sets[1] - text_sets[0])).values())
        result = "unchanged"
        if not difference.is_empty() or text_changes:
            (allowed if ECO_LAYERS.match(name) else frozen).append(label)
            result = "changed (allowed)" if ECO_LAYERS.match(name) else "changed (FROZEN)"
        print(f"{name or '-':<14} {key[0]:>3}/{key[1]:<3}  {result:<25} {difference.area() * before.dbu ** 2:>14.4f} "
              f"{difference.count():>13} {text_changes:>10}")

    print(f"changed on the ECO layers M1 to M7 and V1 to V6: {', '.join(allowed) or 'none'}")
    print(f"changed on frozen layers (base layers, V0, V7 and up, M8 and M9) or in one file only: {', '.join(frozen) or 'none'}")
    print(f"{'FAIL' if frozen else 'PASS'}  {len(frozen)} frozen layers differ, {len(allowed)} ECO layers differ, "
          f"{time.time() - start:.0f} s")
    return 1 if frozen else 0


if __name__ == "__main__":
    sys.exit(main())
