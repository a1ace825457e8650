#!/usr/bin/env python3
"""Holds the start of a metal-only ECO to the routed DEF and the GDS base layers it was planned on."""
import argparse
import hashlib
import os
import re
import sys
import time

import klayout.db as db

from compare_masks import layer_names, open_top

METAL = re.compile(r"^(M\d|V[1-9])(\.|$)")


def def_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def base_digest(path, top_name, names):
    layout, top, layers = open_top(path, top_name)
    base = sorted((key, index) for key, index in layers.items() if not METAL.match(names.get(key, "")))

    # Each cell is hashed from its own merged base-layer polygons and texts and from the sorted
    # hashes and transformations of the placements under it, bottom up, so that the result does
    # not depend on cell names or on their order in the file. Cells without base-layer shapes
    # below them, such as the routing vias, drop out.
    used = set(top.called_cells()) | {top.cell_index()}
    digests = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in used:
            continue
        cell = layout.cell(cell_index)
        lines = []
        for (layer, datatype), index in base:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            lines += [f"{layer}/{datatype} {polygon}" for polygon in db.Region(shapes).merged().each()]
            lines += [f"{layer}/{datatype} {shape.text}" for shape in shapes.each(db.Shapes.STexts)]
        for inst in cell.each_inst():
            child = digests.get(inst.cell_index)
            if child:
                lines += [f"{child} {trans}" for trans in inst.cell_inst.each_cplx_trans()]
        if lines:
            lines.sort()
            digests[cell_index] = hashlib.sha256("\n".join(lines).encode()).hexdigest()
    if top.cell_index() not in digests:
        raise SystemExit(f"start: no base-layer shapes in {path}")
    return hashlib.sha256(f"dbu {layout.dbu:.6g}\n{digests[top.cell_index()]}".encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--expect")
    mode.add_argument("--write")
    args = parser.parse_args()
    start = time.time()
    if not os.path.isfile(args.def_file):
        raise SystemExit(f"start: no DEF {args.def_file}")
    found = {"def": def_digest(args.def_file), "gds_base_layers": base_digest(args.gds, args.top, layer_names(args.platform))}
    files = {"def": os.path.basename(args.def_file), "gds_base_layers": os.path.basename(args.gds)}

    if args.write:
        with open(args.write, "w") as stream:
            stream.write("# the start of the ECO, written by scripts/check_start.py --write from the build of that start\n")
            for name, value in found.items():
                stream.write(f"{name} {value} {files[name]}\n")
        print(f"start: wrote {args.write} in {time.time() - start:.0f} s")
        return 0

    expected = {}
    for line in open(args.expect):
        words = line.split()
        if line.startswith("#"):
            continue
        if len(words) < 2 or words[0] not in found or not re.fullmatch(r"[0-9a-f]{64}", words[1]):
            raise SystemExit(f"start: cannot read the line '{line.strip()}' of {args.expect}")
        expected[words[0]] = words[1]
    failures = 0
    for name, value in found.items():
        ok = expected.get(name) == value
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name}: found {value} ({files[name]}), expected {expected.get(name, 'nothing')}")
    print(f"{failures} failed, {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
