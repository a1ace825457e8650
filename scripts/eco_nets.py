#!/usr/bin/env python3
"""Compares an ECO's routed DEF with its start.

Every cell, fill included, must keep its master, place and orientation, every net whose pins
or wires changed must be one that the ECO routed again, and the special nets (the power grid)
must be unchanged.
"""

import argparse
import re
import sys


def sections(path):
    nets = {}
    special = []
    components = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("SPECIALNETS "):
                section = "special"
                continue
            if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match:
                    current = match.group(1)
                    components[current] = [match.group(2)]
                components[current].append(re.sub(r"\+ SOURCE \S+", "", line[match.end():] if match else line).strip())
            elif section == "special":
                special.append(line)
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1).replace("\\", "")
                    nets[current] = []
                nets[current].append(line.strip())
    return nets, special, components


def split_net(lines):
    text = " ".join(lines)
    head, _, wires = text.partition("+ ROUTED")
    pins = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return pins, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--changed", required=True, help="the nets that the ECO routed again, one a line")
    args = parser.parse_args()

    declared = {line.strip().replace("\\", "") for line in open(args.changed) if line.strip()}
    start_nets, start_special, start_cells = sections(args.start)
    eco_nets, eco_special, eco_cells = sections(args.eco)
    if not start_nets or not eco_nets or not start_cells:
        raise SystemExit("eco-nets: a DEF without cells or nets")

    failed = False
    cells_added = sorted(set(eco_cells) - set(start_cells))
    cells_removed = sorted(set(start_cells) - set(eco_cells))
    resized = sorted(name for name in set(eco_cells) & set(start_cells) if eco_cells[name][0] != start_cells[name][0])
    moved = sorted(name for name in set(eco_cells) & set(start_cells)
                   if eco_cells[name][0] == start_cells[name][0] and eco_cells[name] != start_cells[name])
    print(f"eco-nets: {len(start_cells)} cells; {len(cells_added)} added, {len(cells_removed)} removed, "
          f"{len(moved)} moved, {len(resized)} resized")
    if cells_added or cells_removed or moved or resized:
        failed = True
        print(f"eco-nets: FAIL, cells changed: {' '.join((cells_added + cells_removed + moved + resized)[:10])}")

    added = sorted(set(eco_nets) - set(start_nets))
    removed = sorted(set(start_nets) - set(eco_nets))
    rewired = []
    rerouted = []
    for name in sorted(set(eco_nets) & set(start_nets)):
        start_pins, start_wires = split_net(start_nets[name])
        eco_pins, eco_wires = split_net(eco_nets[name])
        if start_pins != eco_pins:
            rewired.append(name)
        elif start_wires != eco_wires:
            rerouted.append(name)

    undeclared = [name for name in added + rewired + rerouted if name not in declared]
    print(f"eco-nets: {len(added)} nets added, {len(removed)} removed, {len(rewired)} with other pins, "
          f"{len(rerouted)} with other wires alone, of {len(start_nets)}")
    if undeclared:
        failed = True
        print(f"eco-nets: FAIL, {len(undeclared)} changed nets that the ECO did not route: {' '.join(undeclared[:10])}")
    if removed:
        failed = True
        print(f"eco-nets: FAIL, nets removed: {' '.join(removed[:10])}")
    if start_special != eco_special:
        failed = True
        print("eco-nets: FAIL, the special nets differ")
    else:
        print(f"eco-nets: special nets unchanged ({len(start_special)} lines)")
    unchanged = sorted(declared - set(added) - set(rewired) - set(rerouted))
    if unchanged:
        print(f"eco-nets: {len(unchanged)} routed again with their old wires: {' '.join(unchanged[:10])}")
    print(f"eco-nets: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
