#!/usr/bin/env python3
"""Writes the routed wires of an ECO's changed nets into its edited DEF.

The edited DEF holds every other net as it was routed; the scratch DEF holds the changed nets
routed around them. The result takes each changed net's entry from the scratch DEF.
"""

import argparse
import re
import sys


def net_entries(path):
    entries = {}
    section = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                section = False
                continue
            if section:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1)
                    entries[current] = []
                entries[current].append(line)
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = {line.strip() for line in open(args.changed) if line.strip()}
    routed = net_entries(args.routed)
    spliced = set()
    with open(args.edited) as handle, open(args.out, "w") as out:
        section = False
        skipping = False
        for line in handle:
            if line.startswith("NETS "):
                section = True
            elif line.startswith("END NETS"):
                section = False
                skipping = False
            elif section:
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    name = match.group(1)
                    skipping = name.replace("\\", "") in changed
                    if skipping:
                        if name not in routed:
                            raise SystemExit(f"eco-splice: {name} is not in the routed DEF")
                        out.writelines(routed[name])
                        spliced.add(name.replace("\\", ""))
                if skipping:
                    continue
            out.write(line)
    missing = changed - spliced
    if missing:
        raise SystemExit(f"eco-splice: changed nets not in the edited DEF: {sorted(missing)[:5]}")
    print(f"eco-splice: {len(spliced)} changed nets taken from the routed DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
