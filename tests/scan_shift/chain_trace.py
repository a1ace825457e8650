#!/usr/bin/env python3
"""Count the scan flops and inversions of every chain of a netlist, from scan_out back to scan_in."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.MULTILINE)

# cells a chain link may pass: output pin, input pin on the chain, inverting
LINK_CELLS = (
    (re.compile(r"^SDFH"), "QN", "SI", True),
    (re.compile(r"^(BUF|HB)"), "Y", "A", False),
    (re.compile(r"^(INV|CKINV)"), "Y", "A", True),
    (re.compile(r"^AND2x"), "Y", "A", False),
)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output", help="one line per chain: chain, flops, polarity (flops 0 where the trace breaks)")
    parser.add_argument("--chains", type=int, default=16)
    return parser.parse_args()


def read_drivers(text):
    drivers = {}
    for cell, _, body in INSTANCE.findall(text):
        for pattern, output, chain_input, inverting in LINK_CELLS:
            if pattern.match(cell):
                pins = dict(PIN.findall(body))
                if output in pins and chain_input in pins:
                    drivers[pins[output]] = (cell, pins[chain_input], inverting)
                break
    for target, source in ASSIGN.findall(text):
        drivers[target] = ("assign", source, False)
    return drivers


def trace(drivers, chain):
    net = f"scan_out[{chain}]"
    flops = 0
    inversions = 0
    visited = set()
    while net != f"scan_in[{chain}]":
        if net in visited or net not in drivers:
            return 0, 0, f"stops at net {net}"
        visited.add(net)
        cell, net, inverting = drivers[net]
        if cell.startswith("SDFH"):
            flops += 1
        if inverting:
            inversions += 1
    return flops, inversions % 2, f"{flops} flops, {inversions} inversions"


def main():
    args = parse_args()
    with open(args.netlist) as stream:
        drivers = read_drivers(stream.read())

    lines = []
    for chain in range(args.chains):
        flops, polarity, note = trace(drivers, chain)
        print(f"chain_trace: chain {chain}: {note}")
        lines.append(f"{chain} {flops} {polarity}")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
