#!/usr/bin/env python3
"""Holds a placed bugloss_vd DEF and the flow settings to the floorplan and scan targets."""
import argparse
import collections
import glob
import os
import re
import sys

WEST_PORTS = ("clk", "pclk", "rst_n", "presetn", "sym_valid", "sym_ready", "sym_data", "psel", "penable",
              "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "pwr_req", "pwr_ack", "scan_en",
              "test_mode", "scan_in", "scan_out")
EAST_PORTS = ("dec_valid", "dec_ready", "dec_data")
MACRO = "fakeram7_256x256"
CHANNEL_UM = 18.0
# west pin groups from south to north
WEST_GROUPS = (("scan_en", "test_mode", "scan_in", "scan_out"), ("clk", "rst_n"), ("sym_valid", "sym_ready", "sym_data"),
               ("pclk", "presetn", "pwr_req", "pwr_ack", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready",
                "pslverr"))
WEST_STRIP_MIN_UM = 40.0
UTILIZATION = 0.62
CORE_CHAINS = 14
CHAIN_MAX = 1000
SLVT_MAX = 0.28
# spare cells by name: u_core/spare_core_N_KIND in the switched region, spare_AREA_N_KIND in the
# always-on strips and band
SPARE = re.compile(r"^(?:u_core/)?spare_(core|west|south|east)_(\d+)_")
SPARE_AREAS = ("core", "west", "south", "east")
# the east strip is all fence, where no clock tree buffer stands, so its clusters hold no flop
SPARE_FLOP_AREAS = ("core", "west", "south")
SPARE_KINDS = ("INV", "BUF", "NAND2", "NOR2", "AO22", "OA22", "AO21", "OA21", "SDFH", "TIELO")
SPARE_SHARE = (0.01, 0.02)


def lef_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def def_units(text):
    return float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def read_def(path):
    text = open(path).read()
    units = def_units(text)
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(float(x) / units, float(y) / units, int(n), float(step) / units)
            for x, y, n, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) 0", text, re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    components = {}
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            first = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            components[first.group(1)] = (first.group(2), None, None, None)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.search(r"-\s+(\S+)\s+\+ NET.*?\+ PLACED \( (\S+) (\S+) \)", entry, re.S)
        if match:
            pins[match.group(1)] = (float(match.group(2)) / units, float(match.group(3)) / units)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if match and not re.search(r"\+\s*USE\s+(POWER|GROUND)", match.group(2)):
            nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
    region = re.search(r"- PD_CORE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    region = [float(v) / units for v in region.groups()] if region else None
    return die, rows, components, pins, nets, region


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("PASS  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def port_base(name):
    return name.split("[")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan_def")
    parser.add_argument("placed_def")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--flow", default="flow")
    args = parser.parse_args()
    sizes = lef_sizes(args.platform)
    result = Checker()

    # outline and utilization at the floorplan
    die, rows, components, pins, nets, region = read_def(args.floorplan_def)
    width, height = die[2] - die[0], die[3] - die[1]
    result.check(abs(width / height - 3.0) < 0.05, f"outline {width:.2f} x {height:.2f} um, ratio {width / height:.3f} (3:1)")
    core_area = sum(n * step * 0.270 for x, y, n, step in rows)
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values() if c[0] == MACRO)
    llx = min(x for x, y, n, step in rows)
    urx = max(x + n * step for x, y, n, step in rows)
    lly = min(y for x, y, n, step in rows)
    ury = max(y for x, y, n, step in rows) + 0.270
    core_box = (urx - llx) * (ury - lly)
    placed_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values() if c[0] in sizes)
    utilization = placed_area / core_box
    result.check(abs(utilization - UTILIZATION) <= 0.01,
                 f"utilization at the floorplan {100 * utilization:.1f}% (cells, taps and macros over the core; target 62%)")

    # macros: two rows, R0 or MY, pins facing across their channels
    macros = {name: c for name, c in components.items() if c[0] == MACRO}
    result.check(len(macros) == 28, f"{len(macros)} macros (28)")
    result.check(all(c[3] in ("N", "FN") for c in macros.values()),
                 "every macro in R0 or MY: " + ", ".join(sorted({c[3] for c in macros.values()})))
    mw, mh = sizes[MACRO]
    faced = 0
    for name, (master, x, y, orient) in macros.items():
        if orient != "FN":
            continue
        partner = [n for n, c in macros.items() if c[3] == "N" and abs(c[2] - y) < 0.01 and abs(c[1] - (x + mw + CHANNEL_UM)) < 0.2]
        faced += len(partner) == 1
    result.check(faced == 14, f"{faced} of 14 macro pairs face across an {CHANNEL_UM:.0f} um channel")
    north = [c for c in macros.values() if c[2] > height / 2]
    result.check(len(north) == 14, f"{len(north)} macros in the north row (14)")
    copy_a = [n for n in macros if re.search(r"u_pm_a\d", n)]
    copy_b = [n for n in macros if re.search(r"u_pm_b\d", n)]
    stacked = 0
    for name in copy_a:
        index = re.search(r"u_pm_a(\d)", name).group(1)
        below = [n for n in copy_b if re.search(rf"u_pm_b{index}\b", n) and abs(macros[n][1] - macros[name][1]) < 0.01]
        stacked += len(below) == 1 and macros[name][2] > height / 2
    result.check(stacked == 4, f"{stacked} of 4 metric macros of copy A stand north of their copy B twin")
    west_edge = min(c[1] for c in macros.values())
    result.check(west_edge - die[0] >= WEST_STRIP_MIN_UM, f"west always-on strip {west_edge - die[0]:.2f} um (at least {WEST_STRIP_MIN_UM:.0f})")
    result.check(region is not None, "switched region PD_CORE present")
    if region:
        result.check(region[0] >= WEST_STRIP_MIN_UM and region[1] > die[1] + 1.0 and region[2] < die[2] - 5.0,
                     f"PD_CORE ({region[0]:.2f}, {region[1]:.2f}) to ({region[2]:.2f}, {region[3]:.2f}) leaves the west strip, south band and east strip")
        inside = all(region[0] <= c[1] and c[1] + mw <= region[2] and region[1] <= c[2] and c[2] + mh <= region[3] for c in macros.values())
        result.check(inside, "every macro inside PD_CORE")

    # pins by edge
    west = [p for p in pins if port_base(p) in WEST_PORTS]
    east = [p for p in pins if port_base(p) in EAST_PORTS]
    result.check(len(west) + len(east) == len(pins), f"{len(pins)} pins, all named in the pin plan")
    result.check(all(abs(pins[p][0] - die[0]) < 1.0 for p in west), f"{len(west)} pins on the west edge")
    result.check(all(abs(pins[p][0] - die[2]) < 1.0 for p in east), f"{len(east)} pins on the east edge")
    spans = []
    for group in WEST_GROUPS:
        heights = [pins[p][1] for p in west if port_base(p) in group]
        spans.append((min(heights), max(heights)) if heights else None)
    ordered = all(spans) and all(spans[i][1] < spans[i + 1][0] for i in range(len(spans) - 1))
    result.check(ordered, "west pins from south to north: scan, clk and rst_n, symbol stream, APB and power: " +
                 ", ".join(f"{low:.1f}-{high:.1f}" for low, high in filter(None, spans)) + " um")
    channel_low = max(c[2] + mh for c in macros.values() if c[2] < height / 2)
    channel_high = min(c[2] for c in macros.values() if c[2] > height / 2)
    result.check(all(channel_low <= pins[p][1] <= channel_high for p in east),
                 f"decoded-stream pins between the macro rows ({channel_low:.1f} to {channel_high:.1f} um)")

    # scan chains in the placed design
    die, rows, components, pins, nets, region = read_def(args.placed_def)
    scan_flops = {n for n, c in components.items() if c[0].startswith("SDFH")}
    repeaters = {n for n, c in components.items() if re.match(r"(BUF|HB|INV|CKINV)", c[0])}
    loads = {}
    output_of = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            loads.setdefault(net, []).append((inst, pin))
            if (inst in repeaters and pin == "Y") or (inst in scan_flops and pin == "QN"):
                output_of[inst] = net

    def reach(net, others=None):
        """scan inputs and chain ends reached from a net through repeaters, with any other loads put in others"""
        found = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if inst in scan_flops and pin == "SI":
                    found.append(inst)
                elif inst in repeaters and pin == "A" and inst in output_of:
                    pending.append(output_of[inst])
                elif inst == "PIN" and pin.startswith("scan_out"):
                    found.append(pin)
                elif inst.startswith("u_clamp_west/") and "scan_out" in inst and pin == "A":
                    found.append(inst)
                elif others is not None and (inst in components or inst == "PIN") and \
                        not (inst in repeaters and pin == "Y") and not (inst in scan_flops and pin == "QN"):
                    others.append((inst, pin))
        return found

    seen = set()
    for chain in range(16):
        start = [net for net, terms in nets.items() if ("PIN", f"scan_in[{chain}]") in terms]
        members = []
        ends = reach(start[0]) if start else []
        while len(ends) == 1 and ends[0] in scan_flops and ends[0] not in seen and len(members) <= len(scan_flops):
            members.append(ends[0])
            seen.add(ends[0])
            ends = reach(output_of.get(ends[0]))
        if chain < CORE_CHAINS:
            ok_end = len(ends) == 1 and ends[0].startswith("u_clamp_west/")
            ok_domain = all(m.startswith("u_core/") for m in members)
        else:
            ok_end = ends == [f"scan_out[{chain}]"]
            ok_domain = all(not m.startswith("u_core/") for m in members)
        ok_end = ok_end and not (members and "stage1" in members[-1])
        result.check(bool(members) and ok_end and ok_domain and len(members) <= CHAIN_MAX,
                     f"chain {chain}: {len(members)} flops, ends at {'its clamp' if chain < CORE_CHAINS else 'its port'}"
                     f"{'' if ok_end else ' (NOT: ' + ' '.join(ends[:3]) + ')'}, one domain{'' if ok_domain else ' (NOT)'}")
    result.check(seen == scan_flops, f"{len(seen)} of {len(scan_flops)} scan flops on a chain")

    # spare cells by kind and area, each in its own domain, with its gates tied to a spare tie
    # cell of that domain and nothing else on their pins
    spares = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            spares[name] = (match.group(1), match.group(2), component)
    table = collections.Counter()
    clusters = collections.defaultdict(set)
    for name, (area, cluster, (master, x, y, orient)) in spares.items():
        kind = re.sub(r"x\d.*$", "", master)
        table[area, kind] += 1
        clusters[area, cluster].add(kind)
    print("spare cells  " + "".join(f"{kind:>7}" for kind in SPARE_KINDS + ("total",)))
    for area in SPARE_AREAS:
        counts = [table[area, kind] for kind in SPARE_KINDS]
        print(f"{area:<12} " + "".join(f"{count:>7}" for count in counts + [sum(counts)]))
    cells = [c for c in components.values() if c[0] != MACRO and not c[0].startswith(("TAPCELL", "FILLER", "DECAP"))]
    share = len(spares) / max(1, len(cells))
    cluster_count = len(clusters)
    result.check(SPARE_SHARE[0] <= share <= SPARE_SHARE[1],
                 f"{len(spares)} spare cells in {cluster_count} clusters, {100 * share:.2f}% of {len(cells)} cells "
                 f"({100 * SPARE_SHARE[0]:.0f} to {100 * SPARE_SHARE[1]:.0f}%)")
    unknown = sorted({kind for area, kind in table} - set(SPARE_KINDS))
    whole = [(area, cluster) for (area, cluster), kinds in clusters.items()
             if kinds == set(SPARE_KINDS) - (set() if area in SPARE_FLOP_AREAS else {"SDFH"})]
    areas = sorted({area for area, cluster in clusters}, key=SPARE_AREAS.index)
    result.check(len(whole) == cluster_count and not unknown and areas == list(SPARE_AREAS),
                 f"{len(whole)} of {cluster_count} spare clusters hold every kind (flops in {', '.join(SPARE_FLOP_AREAS)}), "
                 f"in {', '.join(areas) or 'no area'}"
                 + (f" (other kinds: {', '.join(unknown)})" if unknown else ""))
    misplaced = []
    for name, (area, cluster, (master, x, y, orient)) in spares.items():
        if region is None or x is None or master not in sizes:
            misplaced.append(name)
            continue
        x1, y1 = x + sizes[master][0], y + sizes[master][1]
        inside = region[0] <= x and x1 <= region[2] and region[1] <= y and y1 <= region[3]
        apart = x1 <= region[0] or x >= region[2] or y1 <= region[1] or y >= region[3]
        if (area == "core" and not inside) or (area != "core" and not apart):
            misplaced.append(name)
    result.check(bool(spares) and not misplaced,
                 f"{len(spares) - len(misplaced)} of {len(spares)} spare cells placed in their own domain"
                 + (f" (NOT: {' '.join(sorted(misplaced)[:3])})" if misplaced else ""))
    tie_area = {}
    spare_pins = collections.defaultdict(list)
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst in spares:
                spare_pins[inst].append((pin, net))
                if spares[inst][2][0].startswith("TIE"):
                    tie_area[net] = spares[inst][0]

    # a gate is used when its output has any load or port. A spare flop's QN always feeds its
    # successor's scan input, so a flop counts as used only for a load beyond that scan path.
    used = {}
    still_tied = []
    untied = []
    for name, (area, cluster, (master, x, y, orient)) in spares.items():
        if master.startswith("TIE"):
            continue
        output = "QN" if master.startswith("SDFH") else "Y"
        driven = [net for pin, net in spare_pins[name] if pin == output]
        sinks = [(inst, pin) for net in driven for inst, pin in nets[net]
                 if (inst in components or inst == "PIN") and (inst, pin) != (name, output)]
        if master.startswith("SDFH") and sinks:
            sinks = []
            ends = reach(driven[0], sinks)
            sinks += ends[1:]
        if sinks:
            used[name] = (master, f"{area} {cluster}")
            if any(net in tie_area for pin, net in spare_pins[name] if pin != output):
                still_tied.append(name)
            continue
        pins = [(pin, net) for pin, net in spare_pins[name] if pin == "D" or not master.startswith("SDFH")]
        if not pins or any(tie_area.get(net) != area for pin, net in pins):
            untied.append(name)
    result.check(bool(spares) and not untied,
                 f"{len(spares) - len(used) - len(untied)} of {len(spares) - len(used)} spare cells with every gate pin and flop data pin "
                 f"on a tie cell of their own domain, gate outputs open"
                 + (f" (NOT: {' '.join(sorted(untied)[:3])})" if untied else ""))

    # used spares
    if used:
        print(f"{'used spare':<32} {'kind':<24} cluster")
        for name, (master, cluster) in sorted(used.items()):
            print(f"{name:<32} {master:<24} {cluster}")
    gate_kinds = tuple(kind for kind in SPARE_KINDS if kind != "TIELO")
    print("spare use    " + "".join(f"{kind:>7}" for kind in gate_kinds + ("total",)))
    for label in ("used", "unused"):
        counts = [sum(1 for name, (area, cluster, component) in spares.items()
                      if re.sub(r"x\d.*$", "", component[0]) == kind and (name in used) == (label == "used"))
                  for kind in gate_kinds]
        print(f"{label:<12} " + "".join(f"{count:>7}" for count in counts + [sum(counts)]))
    result.check(not still_tied,
                 f"{len(used)} used spare cells, none with an input left on a spare tie net"
                 + (f" (NOT: {' '.join(sorted(still_tied))})" if still_tied else ""))

    # threshold mix: SLVT share of the standard cells, taps, end caps, fill and spares left out
    logic = [c[0] for name, c in components.items()
             if c[0] != MACRO and not c[0].startswith(("TAPCELL", "FILLER", "DECAP")) and name not in spares]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    result.check(bool(logic) and slvt / len(logic) <= SLVT_MAX,
                 f"SLVT share {100 * slvt / max(1, len(logic)):.1f}% of {len(logic)} cells without the spares "
                 f"(at most {100 * SLVT_MAX:.0f}%)")

    # routing layers: the flow's signal layers end at M7, and the supply grid reaches M8 and M9
    text = "".join(open(path).read() for path in glob.glob(os.path.join(args.flow, "*.tcl")))
    signal = re.findall(r"set_routing_layers\s+-signal\s+(\S+)", text)
    result.check(bool(signal) and all(s.split("-")[-1] == "M7" for s in signal), f"signal routing layers {sorted(set(signal))} end at M7")
    placed_text = open(args.placed_def).read()
    units = def_units(placed_text)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", placed_text, re.M | re.S)
    wires = re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+\d+[^\n;]*", special.group(1)) if special else []
    grid_layers = set(wires)
    # M7 stays a signal layer: supply metal there is a via landing, or one of the south
    # band's stubs, upright and at most 7 um long, that join its M6 straps to the M8 straps
    # over the band (VDD) and to the first VSS M8 strap above it
    band_top = (region[1] if region else 0.0) + 5.0
    segments = re.findall(r"(?:ROUTED|NEW)\s+M7\s+\d+[^\n;]*?\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                          special.group(1)) if special else []
    stubs = 0
    straps = 0
    for xa, ya, xb, yb in segments:
        xb = xa if xb == "*" else xb
        yb = ya if yb == "*" else yb
        upright = xa == xb
        length = abs(float(yb) - float(ya)) / units
        if upright and length <= 7.0 and max(float(ya), float(yb)) / units <= band_top:
            stubs += 1
        else:
            straps += 1
    result.check({"M8", "M9"} <= grid_layers and straps == 0,
                 f"supply wires on {sorted(grid_layers)}: M8 and M9 carry power, "
                 f"{stubs} band stubs and {straps} other supply segments on M7")

    print(f"{result.failures} failed")
    return 1 if result.failures else 0


if __name__ == "__main__":
    sys.exit(main())
