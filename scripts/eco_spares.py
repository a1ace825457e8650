#!/usr/bin/env python3
"""Checks a spare-cell ECO against the resynthesized netlist before the database is edited.

The logic that differs is found in the resynthesized netlist: its registers that the routed
netlist lacks, and every register input and output port in their combinational fan-out. The
routed netlist with the spare logic in it must reach exactly those roots, and give each of
them the new netlist's value under random values of the shared registers and ports. The
equivalence proof of the routed ECO is the full check.
"""

import argparse
import collections
import re
import sys

from eco_cones import OUTPUT_PINS, SEQUENTIAL, Design, Signatures, liberty_functions, parse

# the spare kinds and the cells that stand for them in the functions
KINDS = {
    "INV": "INVx1_ASAP7_75t_R",
    "BUF": "BUFx2_ASAP7_75t_R",
    "NAND2": "NAND2x1_ASAP7_75t_R",
    "NOR2": "NOR2x1_ASAP7_75t_R",
    "AO22": "AO22x1_ASAP7_75t_R",
    "OA22": "OA22x2_ASAP7_75t_R",
    "AO21": "AO21x1_ASAP7_75t_R",
    "OA21": "OA21x2_ASAP7_75t_R",
}


def read_logic(path):
    registers = {}
    gates = {}
    data = {}
    drives = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "register" and len(fields) == 4:
            registers[fields[1]] = (fields[2], fields[3])
        elif kind == "gate" and len(fields) >= 5:
            if fields[2] not in KINDS:
                raise SystemExit(f"eco-spares: line {number}: no spare kind {fields[2]}")
            pins = dict(field.split("=", 1) for field in fields[4:])
            gates[fields[1]] = (fields[2], fields[3], pins)
        elif kind == "data" and len(fields) == 3:
            data[fields[1]] = fields[2]
        elif kind == "drive" and len(fields) == 3:
            drives[fields[1]] = fields[2]
        else:
            raise SystemExit(f"eco-spares: line {number} unread: {line.strip()}")
    return registers, gates, data, drives


def loads_of(design):
    loads = collections.defaultdict(list)
    for cell, (master, pins) in design.cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((cell, pin))
    return loads


def roots_reached(design, functions, nets):
    """Register inputs and output ports in the combinational fan-out of some nets."""
    loads = loads_of(design)
    roots = set()
    seen = set()
    queue = list(nets)
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in design.top.outputs:
            roots.add(("port", net))
        for cell, pin in loads[net]:
            master, pins = design.cells[cell]
            if SEQUENTIAL.match(master) or master not in functions:
                roots.add(("pin", cell, pin))
                continue
            queue.extend(other for name, other in pins.items() if name in OUTPUT_PINS)
    return roots


def patch_database(database, registers, gates, data, drives):
    """The routed netlist with the spare logic in it; a bound flop's output is a leaf of the new
    register's name, and every source is the net on its pin before any change."""

    def port_buffer(port, pin):
        """the pins of the buffer whose pin is on the port's net"""
        for cell, (master, pins) in database.cells.items():
            if master.startswith("BUF") and pins.get(pin) == port:
                return pins
        raise SystemExit(f"eco-spares: port {port} has no port buffer")

    def pin_of(text):
        cell, _, pin = text.rpartition("/")
        if cell not in database.cells or pin not in database.cells[cell][1]:
            raise SystemExit(f"eco-spares: no pin {text} in the routed netlist")
        return database.cells[cell][1], pin

    def source(text):
        kind, _, rest = text.partition(":")
        if kind == "pin":
            pins, pin = pin_of(rest)
            return pins[pin]
        if kind == "in":
            return port_buffer(rest, "A")["Y"]
        if kind == "out":
            return port_buffer(rest, "Y")["A"]
        if kind == "qn":
            return f"eco/{rest}/QN"
        if text not in gates:
            raise SystemExit(f"eco-spares: no gate {text}")
        return f"eco/{text}/Y"

    resolved = {name: {pin: source(value) for pin, value in pins.items()} for name, (kind, group, pins) in gates.items()}
    changed = []
    for target, gate in drives.items():
        kind, _, rest = target.partition(":")
        if kind == "out":
            pins, pin = port_buffer(rest, "Y"), "A"
        elif kind == "pin":
            pins, pin = pin_of(rest)
        else:
            raise SystemExit(f"eco-spares: drive target {target}")
        pins[pin] = f"eco/{gate}/Y"
        changed.append(f"eco/{gate}/Y")
    for name, (kind, group, pins) in gates.items():
        cell = f"eco/{name}"
        database.cells[cell] = (KINDS[kind], {**resolved[name], "Y": f"eco/{name}/Y"})
        database.driver[f"eco/{name}/Y"] = (cell, "Y")
    for name, (group, new) in registers.items():
        database.cells[new] = ("SDFH_SPARE", {"QN": f"eco/{name}/QN", "D": f"eco/{data[name]}/Y"})
        database.driver[f"eco/{name}/QN"] = (new, "QN")
    return changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the resynthesized netlist")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--logic", required=True, help="the spare logic")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--seed", default="1")
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    design = Design(parse(args.netlist), args.top)
    database = Design(parse(args.database), args.top)
    registers, gates, data, drives = read_logic(args.logic)

    # the logic that differs: registers new to the resynthesized netlist and what they reach
    new_registers = sorted(cell for cell, (master, pins) in design.cells.items()
                           if SEQUENTIAL.match(master) and cell not in database.cells)
    bound = sorted(new for group, new in registers.values())
    if bound != new_registers:
        raise SystemExit(f"eco-spares: the new netlist adds {new_registers}, the spare logic binds {bound}")
    new_outputs = [net for cell in new_registers for pin, net in design.cells[cell][1].items() if pin in OUTPUT_PINS]
    roots = roots_reached(design, functions, new_outputs) | {("pin", cell, "D") for cell in new_registers}

    # the routed netlist with the spare logic, and the roots that the spare logic reaches
    changed = patch_database(database, registers, gates, data, drives)
    patched_roots = roots_reached(database, functions, changed + [f"eco/{name}/QN" for name in registers])
    patched_roots |= {("pin", cell, "D") for cell in new_registers}
    if patched_roots != roots:
        missing = sorted("/".join(root[1:]) for root in roots - patched_roots)
        extra = sorted("/".join(root[1:]) for root in patched_roots - roots)
        raise SystemExit(f"eco-spares: roots that the spare logic misses {missing}, reaches but should not {extra}")

    # values under random leaves, the bound flops taking the new registers' values
    signatures = Signatures(design, functions, args.seed)
    database_signatures = Signatures(database, functions, args.seed)
    failed = []
    for root in sorted(roots):
        if root[0] == "port":
            new_net = old_net = root[1]
        else:
            new_net = design.cells[root[1]][1][root[2]]
            old_net = database.cells[root[1]][1][root[2]]
        if signatures.net(new_net) != database_signatures.net(old_net):
            failed.append("/".join(root[1:]))
    if failed:
        raise SystemExit(f"eco-spares: random values differ at {failed}")

    kinds = collections.Counter(kind for kind, group, pins in gates.values())
    print(f"eco-spares: {len(new_registers)} new registers and {len(roots)} roots; the spare logic's "
          f"{len(gates)} gates ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}) and "
          f"{len(registers)} flops give each root its new value under {Signatures.WIDTH} random patterns")
    for root in sorted(roots):
        print(f"eco-spares: root {'/'.join(root[1:])}")


if __name__ == "__main__":
    sys.exit(main())
