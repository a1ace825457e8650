#!/usr/bin/env python3
"""Gate every output of the switched domain to unknown in a copy of a layout netlist, for the gate-level power cycle."""

import argparse
import fnmatch
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
PRIMITIVE = re.compile(r"^\s*primitive\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endprimitive", re.MULTILINE | re.DOTALL)
DECLARATION = re.compile(r"\s*(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:signed\b)?\s*(\[[^\]]*\])?\s*([\w\s,]+)$")
CONTROLS = {"logic": "power_off_logic", "clock": "power_off_clock"}
RAW_PREFIX = "power_raw_"
SEQUENTIAL_BODY = re.compile(r"\balways(_ff|_latch)?\s*@?\s*\(?\s*(posedge|negedge)|\balways_ff\b|\balways_latch\b")


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--upf", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout whose fence groups record each cell's domain")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of every cell and macro in the netlist")
    parser.add_argument("--scope", default="dut", help="hierarchical name of the netlist instance in the testbench")
    parser.add_argument("--output", required=True, help="SystemVerilog include for the testbench")
    parser.add_argument("--gated-netlist", required=True, help="copy of the netlist with the domain outputs gated to unknown")
    parser.add_argument("--list", required=True, help="plain list of the forced instance outputs")
    return parser.parse_args()


def fail(message):
    print(f"domain_forces: FAIL, {message}")
    sys.exit(1)


# power intent
def switched_domains(path):
    elements = {}
    domain_power = {}
    port_of_net = {}
    port_states = {}
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        command = words[0]
        if command == "create_power_domain":
            match = re.search(r"-elements\s*\{([^}]*)\}", line)
            elements[words[1]] = match.group(1).split() if match else []
        elif command == "set_domain_supply_net":
            match = re.search(r"-primary_power_net\s+(\S+)", line)
            if match:
                domain_power[words[1]] = match.group(1)
        elif command == "connect_supply_net":
            match = re.search(r"-ports\s*\{?([^}]*)\}?", line)
            if match:
                for port in match.group(1).split():
                    port_of_net[words[1]] = port
        elif command == "add_port_state":
            port_states[words[1]] = re.findall(r"-state\s*\{\s*\S+\s+([^}]*)\}", line)
    switched = {}
    for domain, net in domain_power.items():
        states = port_states.get(port_of_net.get(net, net), [])
        if any(state.strip() == "off" for state in states):
            if not elements.get(domain):
                fail(f"switched domain {domain} names no elements in {path}")
            switched[domain] = elements[domain]
    if not switched:
        fail(f"no domain of {path} has a supply with an off state")
    return switched


# cell models
def port_directions(header, body):
    directions = {}
    widths = {}
    kind = None
    width = ""
    for piece in header.split(","):
        match = DECLARATION.match(piece)
        if match:
            kind, width, names = match.groups()
            piece = names
        if kind and re.fullmatch(r"\s*\w+\s*", piece):
            directions[piece.strip()] = kind
            widths[piece.strip()] = width or ""
    for statement in body.split(";"):
        match = DECLARATION.match(statement)
        if match:
            for port in match.group(3).split(","):
                directions[port.strip()] = match.group(1)
                widths[port.strip()] = match.group(2) or ""
    return directions, widths


def read_models(paths):
    primitives = {}
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"//[^\n]*", "", text)
        for name, _, body in PRIMITIVE.findall(text):
            primitives[name] = re.search(r"\breg\b", body) is not None
        for name, header, body in MODULE.findall(text):
            directions, widths = port_directions(header or "", body)
            modules[name] = {"directions": directions, "widths": widths, "body": body}
    for module in modules.values():
        called = re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\))?\s*\w*\s*\(", module["body"], re.MULTILINE)
        module["sequential"] = bool(SEQUENTIAL_BODY.search(module["body"])) or any(primitives.get(name) for name in called)
        module["memory"] = re.search(r"^\s*(?:logic|reg)\b[^;]*\b(\w+)\s*\[[^\]]*\]\s*;", module["body"], re.MULTILINE)
    return modules


def model_of(cell, modules):
    if cell in modules:
        return modules[cell]
    # the LVT and SLVT cells simulate on the RVT models
    rvt = re.sub(r"_(L|SL)$", "_R", cell)
    return modules.get(rvt)


# placed fence groups
def read_groups(path):
    groups = {}
    in_groups = False
    entry = ""
    with open(path) as stream:
        for line in stream:
            if line.startswith("GROUPS"):
                in_groups = True
                continue
            if not in_groups:
                continue
            if line.startswith("END GROUPS"):
                break
            entry += " " + line.strip()
            if entry.rstrip().endswith(";"):
                words = entry.replace(";", " ").split()
                if words and words[0] == "-":
                    members = []
                    for word in words[2:]:
                        if word == "+":
                            break
                        members.append(word.replace("\\", ""))
                    groups[words[1]] = members
                entry = ""
    if not in_groups:
        fail(f"no GROUPS section in {path}")
    return groups


def net_reference(net):
    return f"{net} " if net.startswith("\\") else net


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def main():
    args = parse_args()
    switched = switched_domains(args.upf)
    modules = read_models(args.models)
    groups = read_groups(args.def_file)

    instances = {}
    spans = {}
    with open(args.netlist) as stream:
        text = stream.read()
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "primitive"):
            continue
        name = name.lstrip("\\").rstrip()
        instances[name] = (cell, dict(PIN.findall(body)))
        spans[name] = match.span(3)
    if not instances:
        fail(f"no instance read from {args.netlist}")

    # the domain: instances below its elements, and cells the layout fenced into it
    domain = set()
    for name_of_domain, elements in switched.items():
        prefixes = tuple(element + "/" for element in elements)
        by_hierarchy = {name for name in instances if name.startswith(prefixes) or name in elements}
        if not by_hierarchy:
            fail(f"no instance of {args.netlist} below {' '.join(elements)}")
        if name_of_domain not in groups:
            fail(f"{args.def_file} has no group {name_of_domain}")
        fenced = set()
        for member in groups[name_of_domain]:
            matched = fnmatch.filter(instances, member) if any(c in member for c in "*?") else [member] if member in instances else []
            if not matched:
                fail(f"group {name_of_domain} member {member} is not in {args.netlist}")
            fenced.update(matched)
        outside = sorted(by_hierarchy - fenced)
        if outside:
            fail(f"{len(outside)} instances below {' '.join(elements)} are placed outside {name_of_domain}, such as {outside[0]}")
        print(f"domain_forces: {name_of_domain}: {len(by_hierarchy)} instances below {' '.join(elements)}, "
              f"{len(fenced - by_hierarchy)} more fenced into it by the layout")
        domain |= by_hierarchy | fenced

    # outputs of the domain, with the clock network apart
    missing = sorted({cell for cell, _ in instances.values() if model_of(cell, modules) is None})
    if missing:
        fail(f"no model for {', '.join(missing[:10])}")
    driver = {}
    for name in domain:
        cell, pins = instances[name]
        for pin, net in pins.items():
            if model_of(cell, modules)["directions"].get(pin) == "output" and net:
                driver[net] = name
    clock_cells = set()
    pending = []
    for name in domain:
        cell, pins = instances[name]
        model = model_of(cell, modules)
        if model["sequential"]:
            pending += [net for pin, net in pins.items() if pin.lower() == "clk"]
    while pending:
        net = pending.pop()
        source = driver.get(net)
        if source is None or source in clock_cells:
            continue
        clock_cells.add(source)
        cell, pins = instances[source]
        directions = model_of(cell, modules)["directions"]
        inputs = [pin for pin, kind in directions.items() if kind == "input" and pin in pins]
        through = [pin for pin in inputs if pin.lower() == "clk"] or inputs
        pending += [pins[pin] for pin in through]

    outputs = {"logic": [], "clock": []}
    macros = []
    kinds = Counter()
    for name in sorted(domain):
        cell, pins = instances[name]
        model = model_of(cell, modules)
        group = "clock" if name in clock_cells else "logic"
        for pin, kind in model["directions"].items():
            if kind == "output":
                outputs[group].append((name, pin, model["widths"][pin]))
        if model["memory"]:
            macros.append((name, model["memory"].group(1)))
        kinds["sequential" if model["sequential"] else "combinational"] += 1

    # domain outputs read outside the domain, where the clamps must hold
    loads_outside = set()
    for name in set(instances) - domain:
        cell, pins = instances[name]
        directions = model_of(cell, modules)["directions"]
        for pin, net in pins.items():
            if directions.get(pin) == "input":
                loads_outside.update(part.strip() for part in net.strip("{}").split(","))
    for high, low, port in re.findall(r"^\s*output\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", text, re.MULTILINE):
        if high:
            step = 1 if int(high) >= int(low) else -1
            loads_outside.update(f"{port}[{bit}]" for bit in range(int(low), int(high) + step, step))
        else:
            loads_outside.add(port)
    crossing = []
    for name in sorted(domain):
        cell, pins = instances[name]
        directions = model_of(cell, modules)["directions"]
        crossing += [(name, pin) for pin, net in pins.items() if directions.get(pin) == "output" and net in loads_outside]
    if not crossing:
        fail("no output of the switched domain is read outside it")

    registers = []
    for name in sorted(set(instances) - domain):
        cell, pins = instances[name]
        model = model_of(cell, modules)
        if model["sequential"]:
            registers += [(name, pin) for pin, kind in model["directions"].items() if kind == "output"]
    if not registers:
        fail("no always-on register found")

    # the outputs are gated to unknown in a copy of the netlist, because a procedural force on
    # each of them slowed the simulator so far that 10 us of the test took over five minutes
    for name in list(CONTROLS.values()) + [RAW_PREFIX]:
        if re.search(rf"\b{name}", text):
            fail(f"{args.netlist} already uses the name {name}")
    gated = {}
    unconnected = 0
    edits = []
    for group in ("logic", "clock"):
        for name, pin, _ in outputs[group]:
            net = instances[name][1].get(pin, "")
            if not net:
                unconnected += 1
                continue
            bits = [bit.strip() for bit in net.strip("{}").split(",")]
            raw = []
            for bit in bits:
                if bit in gated:
                    fail(f"net {bit} has a second driver in the domain")
                gated[bit] = (f"{RAW_PREFIX}{len(gated)}", CONTROLS[group])
                raw.append(gated[bit][0])
            edits.append((name, pin, "{" + ", ".join(raw) + "}" if net.startswith("{") else raw[0]))
    by_instance = {}
    for name, pin, replacement in edits:
        by_instance.setdefault(name, []).append((pin, replacement))
    pieces = []
    position = 0
    for name in sorted(by_instance, key=lambda name: spans[name][0]):
        start, end = spans[name]
        body = text[start:end]
        for pin, replacement in by_instance[name]:
            body, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", lambda _: f".{pin}({replacement})", body)
            if count != 1:
                fail(f"pin {pin} of {name} not found once")
        pieces += [text[position:start], body]
        position = end
    tail = text[position:]
    end = tail.rfind("endmodule")
    pieces += [tail[:end]]
    pieces += [f" assign {net} = {control} ? 1'bx : {raw};\n" for net, (raw, control) in gated.items()]
    pieces += [tail[end:]]
    gated_text = "".join(pieces)
    header_end = gated_text.index(");", gated_text.index("module ")) + 2
    declarations = [f" reg {control} = 1'b0;" for control in CONTROLS.values()]
    declarations += [f" wire {raw};" for raw, _ in gated.values()]
    with open(args.gated_netlist, "w") as stream:
        stream.write(f"// generated by tests/powercycle_gate/domain_forces.py from {args.netlist}\n")
        stream.write(gated_text[:header_end] + "\n" + "\n".join(declarations) + gated_text[header_end:])

    scope = args.scope
    lines = [f"// generated by tests/powercycle_gate/domain_forces.py from {args.netlist}, {args.upf} and {args.def_file}", ""]
    lines.append(f"localparam int DOMAIN_INSTANCES = {len(domain)};")
    lines.append(f"localparam int DOMAIN_OUTPUTS = {len(outputs['logic']) + len(outputs['clock'])};")
    lines.append(f"localparam int DOMAIN_CLOCK_OUTPUTS = {len(outputs['clock'])};")
    lines.append(f"localparam int DOMAIN_UNCONNECTED_OUTPUTS = {unconnected};")
    lines.append(f"localparam int DOMAIN_GATED_NETS = {len(gated)};")
    lines.append(f"localparam int DOMAIN_MACROS = {len(macros)};")
    lines.append(f"localparam int AON_REGISTER_OUTPUTS = {len(registers)};")
    lines.append(f"localparam int DOMAIN_CROSSINGS = {len(crossing)};")
    lines.append("")
    for group, control in CONTROLS.items():
        lines.append(f"task automatic force_domain_{group}(input logic off);")
        lines.append(f"  {scope}.{control} = off;")
        lines.append("endtask")
        lines.append("")
    lines.append("task automatic clear_domain_macros();")
    for name, memory in macros:
        lines.append(f"  foreach ({scope}.{escaped(name)}.{memory}[word]) {scope}.{escaped(name)}.{memory}[word] = 'x;")
    lines.append("endtask")
    lines.append("")
    lines.append(f"wire [{len(registers) - 1}:0] aon_registers = {{")
    lines.append(",\n".join(f"  {scope}.{escaped(name)}.{pin}" for name, pin in registers))
    lines.append("};")
    lines.append("")
    lines.append(f"wire [{len(crossing) - 1}:0] domain_crossings = {{")
    lines.append(",\n".join(f"  {scope}.{net_reference(instances[name][1][pin])}" for name, pin in crossing))
    lines.append("};")
    lines.append("")
    lines.append(f"string aon_register_names [{len(registers)}] = '{{")
    lines.append(",\n".join(f'  "{name}.{pin}"' for name, pin in reversed(registers)))
    lines.append("};")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    with open(args.list, "w") as stream:
        for group in ("logic", "clock"):
            for name, pin, width in outputs[group]:
                stream.write(f"{group} {name} {pin}{width} {instances[name][1].get(pin, '') or '-'}\n")

    print(f"domain_forces: {len(domain)} instances in the switched domain ({kinds['sequential']} sequential, "
          f"{len(macros)} of them macros)")
    print(f"domain_forces: {len(outputs['logic']) + len(outputs['clock'])} outputs, {len(outputs['clock'])} of them on the clock network "
          f"and {unconnected} unconnected, gate {len(gated)} nets to unknown")
    print(f"domain_forces: {len(crossing)} domain outputs read outside the domain, {len(registers)} always-on register outputs")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except OSError as error:
        fail(f"{error.strerror}: {error.filename}")
