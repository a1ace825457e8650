#!/usr/bin/env python3
"""Fan-in cones of a resynthesized netlist, written as a patch for the routed database.

Each root is a register's D pin or a top output port. Its cone is traced back through
combinational cells to registers, macros and top input ports, which keep their flat
names in the database. A gate of the cone whose function the routed netlist already
has is not copied, and the patch reads that net instead. Candidates are found by
simulating both netlists from the same random leaf values, and each is taken only once
the truth tables of both nets over their leaves agree.
"""

import argparse
import gzip
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
MACRO_OUTPUTS = {"rd_out"}


class Module:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.instances = []


def bits(declaration):
    match = re.match(r"\s*(?:\[(\d+):(\d+)\])?\s*(.*)", declaration)
    high, low, names = match.groups()
    result = []
    for name in [n.strip() for n in names.split(",") if n.strip()]:
        name = clean(name)
        if high is None:
            result.append(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            result.extend(f"{name}[{i}]" for i in range(int(low), int(high) + step, step))
    return result


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def expression_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [clean(part) for part in text[1:-1].split(",")]
    if text == "":
        return []
    return [clean(text)]


def connections(body):
    # .PIN(EXPR) pairs; escaped names end at whitespace, so split on the pin markers
    result = {}
    for match in re.finditer(r"\.(\w+)\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)\s*(?:,|$)", body.strip()):
        result[match.group(1)] = expression_bits(match.group(2))
    return result


def parse(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S):
        module = Module(match.group(1))
        body = match.group(3)
        statements = re.split(r";\s*\n", body)
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            if statement.startswith("input "):
                module.inputs.update(bits(statement[6:]))
            elif statement.startswith("output "):
                module.outputs.update(bits(statement[7:]))
            elif statement.startswith("assign "):
                raise SystemExit(f"eco-cones: assign in {module.name}: {statement[:80]}")
            elif not statement.startswith("wire "):
                head = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if head is None:
                    raise SystemExit(f"eco-cones: unparsed statement in {module.name}: {statement[:80]}")
                master, name, body = head.groups()
                module.instances.append((master, clean(name), connections(body)))
        modules[module.name] = module
    return modules


class Design:
    """Flat view: every cell by its flat name with its pins' flat nets, and every net's driver."""

    def __init__(self, modules, top):
        self.modules = modules
        self.cells = {}
        self.driver = {}
        self.top = modules[top]
        self.flatten(self.top, "", {})

    def flatten(self, module, prefix, binding):
        def net(name):
            if name in binding:
                return binding[name]
            if name.startswith("1'b"):
                raise SystemExit(f"eco-cones: constant {name} in {module.name}")
            return prefix + name

        for master, name, pins in module.instances:
            flat = prefix + name
            if master in self.modules:
                child = self.modules[master]
                child_binding = {}
                ports = child.inputs | child.outputs
                for pin, nets in pins.items():
                    widths = sorted([b for b in ports if b == pin or b.startswith(pin + "[")],
                                    key=lambda b: int(b[len(pin) + 1:-1]) if "[" in b else 0, reverse=True)
                    if len(widths) != len(nets):
                        raise SystemExit(f"eco-cones: {flat}.{pin} width {len(widths)} against {len(nets)} nets")
                    for port_bit, outer in zip(widths, nets):
                        child_binding[port_bit] = net(outer)
                self.flatten(child, flat + "/", child_binding)
                continue
            flat_pins = {}
            for pin, nets in pins.items():
                # a macro's bus pin, most significant bit first
                names = [pin] if len(nets) == 1 else [f"{pin}[{len(nets) - 1 - i}]" for i in range(len(nets))]
                for name, outer in zip(names, nets):
                    flat_pins[name] = net(outer)
                    if name in OUTPUT_PINS or SEQUENTIAL.match(master) and name.split("[")[0] in MACRO_OUTPUTS:
                        self.driver[flat_pins[name]] = (flat, name)
            self.cells[flat] = (master, flat_pins)


def liberty_functions(paths):
    """Output functions of every combinational cell, as Python expressions over its pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]*)\"", cell.group(2), re.S):
                expression = pin.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
                pins[pin.group(1)] = compile(expression, pin.group(1), "eval")
            if pins:
                functions[cell.group(1)] = pins
    return functions


class Signatures:
    """Values of every net under random leaf values, one bit a pattern, as wide integers."""

    # half the patterns are uniform; in the other half a bus port's bits are 1 with a
    # probability of 1/8, so that full address decodes (one value in 4096) are reached
    WIDTH = 1 << 16

    def __init__(self, design, functions, seed):
        self.design = design
        self.functions = functions
        self.seed = seed
        self.mask = (1 << self.WIDTH) - 1
        self.values = {}

    def leaf(self, master):
        return SEQUENTIAL.match(master) or master not in self.functions

    def random(self, name):
        generator = random.Random(f"{self.seed}:{name}")
        uniform = generator.getrandbits(self.WIDTH)
        if name[0] != "port" or "[" not in name[1]:
            return uniform
        sparse = generator.getrandbits(self.WIDTH) & generator.getrandbits(self.WIDTH) & generator.getrandbits(self.WIDTH)
        half = (1 << (self.WIDTH // 2)) - 1
        return (uniform & half) | (sparse & ~half & self.mask)

    def evaluate(self, master, pin, inputs):
        return eval(self.functions[master][pin], {}, inputs) & self.mask

    def net(self, net, trail=()):
        if net in self.values:
            return self.values[net]
        if net in self.design.top.inputs:
            value = self.random(("port", net))
        else:
            source = self.design.driver.get(net)
            if source is None:
                raise SystemExit(f"eco-cones: no driver of {net}")
            cell, pin = source
            master, pins = self.design.cells[cell]
            if self.leaf(master):
                value = self.random(("pin", cell, pin))
            else:
                if cell in trail:
                    raise SystemExit(f"eco-cones: combinational loop through {cell}")
                inputs = {name: self.net(other, trail + (cell,)) for name, other in pins.items() if name not in OUTPUT_PINS}
                value = self.evaluate(master, pin, inputs)
        self.values[net] = value
        return value


class Exact(Signatures):
    """Values under every combination of a few leaves: the full truth table, one bit a row."""

    def __init__(self, design, functions, leaves):
        super().__init__(design, functions, "")
        self.WIDTH = 1 << len(leaves)
        self.mask = (1 << self.WIDTH) - 1
        self.rows = {}
        for index, leaf in enumerate(leaves):
            run = 1 << index
            unit = ((1 << run) - 1) << run
            period = run * 2
            self.rows[leaf] = unit * (self.mask // ((1 << period) - 1))

    def random(self, name):
        return self.rows[name]


def support(design, functions, net, cache):
    """The leaves that a net depends on, as Signatures names them."""
    if net in cache:
        return cache[net]
    if net in design.top.inputs:
        result = frozenset([("port", net)])
    else:
        cell, pin = design.driver[net]
        master, pins = design.cells[cell]
        if SEQUENTIAL.match(master) or master not in functions:
            result = frozenset([("pin", cell, pin)])
        else:
            result = frozenset()
            for name, other in pins.items():
                if name not in OUTPUT_PINS:
                    result |= support(design, functions, other, cache)
    cache[net] = result
    return result


# a match by random values is taken only once both nets' truth tables over their leaves agree
MAX_LEAVES = 22


def same_function(first, first_net, second, second_net, functions, caches):
    leaves = support(first, functions, first_net, caches[0]) | support(second, functions, second_net, caches[1])
    if len(leaves) > MAX_LEAVES:
        return False
    leaves = sorted(leaves)
    return Exact(first, functions, leaves).net(first_net) == Exact(second, functions, leaves).net(second_net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the resynthesized netlist")
    parser.add_argument("--database", required=True, help="netlist written from the routed database")
    parser.add_argument("--top", required=True)
    parser.add_argument("--register", action="append", default=[], help="flat name of a register whose D cone is copied")
    parser.add_argument("--output", action="append", default=[], help="top output port whose cone is copied")
    parser.add_argument("--scope", required=True, help="hierarchy whose gates may be copied or read")
    parser.add_argument("--liberty", nargs="+", required=True, help="libraries that give the cells' functions")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--leaves-only", action="store_true",
                        help="copy every gate of the cones, so that the patch reads registers, ports and named cells alone")
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    design = Design(parse(args.netlist), args.top)
    database = Design(parse(args.database), args.top)
    signatures = Signatures(design, functions, args.seed)
    database_signatures = Signatures(database, functions, args.seed)

    # gates of the scope in the routed netlist, by their value
    existing = {}
    for cell, (master, pins) in sorted(database.cells.items()):
        if args.leaves_only or not cell.startswith(args.scope + "/") or database_signatures.leaf(master):
            continue
        for pin, net in sorted(pins.items()):
            if pin in OUTPUT_PINS:
                existing.setdefault(database_signatures.net(net), []).append((cell, pin, net))
    caches = ({}, {})
    rejected = 0

    copied = {}
    reused = {}
    new_nets = {}
    lines = []

    def reference(net):
        if net in design.top.inputs:
            return f"port {net}"
        cell, pin = design.driver[net]
        master = design.cells[cell][0]
        if signatures.leaf(master):
            if cell not in database.cells and cell not in args.register:
                raise SystemExit(f"eco-cones: {cell} is not in the routed netlist")
            return f"pin {cell} {pin}"
        for candidate, candidate_pin, candidate_net in existing.get(signatures.net(net), []):
            if same_function(design, net, database, candidate_net, functions, caches):
                reused[cell] = (candidate, candidate_pin)
                return f"pin {candidate} {candidate_pin}"
            nonlocal rejected
            rejected += 1
        if cell.rpartition("/")[0] != args.scope:
            # a cell that the RTL instantiates, such as an isolation gate, keeps its name
            if database.cells.get(cell, (None,))[0] == master:
                return f"pin {cell} {pin}"
            raise SystemExit(f"eco-cones: {cell} lies outside {args.scope} and has no match")
        copy(cell)
        return f"net {new_nets[net]}"

    def copy(cell):
        if cell in copied:
            return
        master, pins = design.cells[cell]
        name = f"{args.prefix}_cell_{len(copied)}"
        copied[cell] = name
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                new_nets[net] = f"{args.prefix}_net_{len(new_nets)}"
        references = {pin: (f"net {new_nets[net]}" if pin in OUTPUT_PINS else reference(net)) for pin, net in pins.items()}
        lines.append(f"cell {name} {master} {cell}")
        for pin, ref in references.items():
            lines.append(f"connect {name} {pin} {ref}")

    roots = []
    for register in args.register:
        if register not in design.cells:
            raise SystemExit(f"eco-cones: no register {register}")
        master, pins = design.cells[register]
        lines.append(f"register {register} {master}")
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin == "CLK":
                continue
            lines.append(f"root {register} {pin} {reference(net)}")
            roots.append((f"{register}/{pin}", net, lines[-1].split()[3:]))
        lines.append(f"output {register} QN")
    for port in args.output:
        if port not in design.top.outputs:
            raise SystemExit(f"eco-cones: no output port {port}")
        lines.append(f"drive {port} {reference(port)}")
        roots.append((port, port, lines[-1].split()[2:]))

    # the patch, read against the routed netlist, must give every root the new value
    patch_cells = {line.split()[1]: line.split()[2] for line in lines if line.startswith("cell ")}
    patch_pins = {}
    for line in lines:
        if line.startswith("connect "):
            fields = line.split()
            patch_pins.setdefault(fields[1], {})[fields[2]] = fields[3:]
    drivers = {tuple(ref): (name, pin) for name, pins in patch_pins.items() for pin, ref in pins.items() if pin in OUTPUT_PINS}
    patch_values = {}

    def patch_value(ref):
        kind = ref[0]
        if kind == "port":
            return database_signatures.net(ref[1])
        if kind == "pin":
            cell, pin = ref[1], ref[2]
            if cell in args.register:
                return signatures.random(("pin", cell, pin))
            return database_signatures.net(database.cells[cell][1][pin])
        if ref[1] not in patch_values:
            name, pin = drivers[tuple(ref)]
            inputs = {other: patch_value(value) for other, value in patch_pins[name].items() if other not in OUTPUT_PINS}
            patch_values[ref[1]] = signatures.evaluate(patch_cells[name], pin, inputs)
        return patch_values[ref[1]]

    for root, net, ref in roots:
        if patch_value(ref) != signatures.net(net):
            raise SystemExit(f"eco-cones: the patch gives {root} another value than the new netlist")

    with open(args.patch, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco-cones: {len(copied)} gates copied and {len(reused)} nets of the routed netlist read, for "
          f"{len(args.register)} registers and {len(args.output)} outputs; {rejected} matches by random values "
          f"failed their truth tables; the patch gives each root its new value")
    for cell, (match, pin) in sorted(reused.items()):
        print(f"eco-cones: {cell} is read at {match}/{pin}")
    for cell, name in copied.items():
        print(f"eco-cones: {name} {design.cells[cell][0]} from {cell}")


if __name__ == "__main__":
    sys.exit(main())
