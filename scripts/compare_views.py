"""Compare the port slacks of a timing model with those that sign-off timed on the routed block."""

import argparse
import csv
import sys

TOLERANCE_PS = 5.0


def read_slacks(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"compare_views: no ports in {path}")
    slacks = {}
    for row in rows:
        slacks[row["port"]] = {
            "direction": row["direction"],
            "setup": parse_ps(row["setup_ps"], path),
            "hold": parse_ps(row["hold_ps"], path),
        }
    return slacks


def parse_ps(text, path):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise SystemExit(f"compare_views: unreadable slack {text!r} in {path}")


def read_signoff(path):
    """Worst slack of each output port as an endpoint, and of each input port as the start of some endpoint's worst path."""
    ends = {"setup": {}, "hold": {}}
    starts = {"setup": {}, "hold": {}}
    references = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7:
                    raise SystemExit(f"compare_views: unparsed slack line in {path}: {line.strip()}")
                side = "setup" if fields[1] == "max" else "hold"
                slack = float(fields[4]) * 1000.0
                end, start = fields[5], fields[6]
                if fields[3] == "1":
                    ends[side][end] = min(slack, ends[side].get(end, slack))
                starts[side][start] = min(slack, starts[side].get(start, slack))
            elif fields[0] == "reference":
                references[fields[1]] = float(fields[3]) * 1000.0
    if not ends["setup"] or not references:
        raise SystemExit(f"compare_views: {path} has no port slacks or no reference registers")
    return ends, starts, references


def read_latency(path):
    latency = {}
    with open(path) as handle:
        for line in handle:
            clock, pin, early, late = line.rstrip("\n").split("\t")
            latency[clock] = (pin, float(early), float(late))
    return latency


def read_explained(path):
    """Ports whose difference is explained, each with a bound of its own."""
    explained = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if not row.get("reason"):
                raise SystemExit(f"compare_views: {path} gives no reason for {row}")
            explained[(row["corner"], row["port"], row["side"])] = float(row["bound_ps"])
    return explained


def difference(model, reference):
    if model is None and reference is None:
        return 0.0
    if model is None or reference is None:
        return None
    return model - reference


def show(value):
    return "-" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True, help="port slacks of the model in its wrapper")
    parser.add_argument("--routed", required=True, help="port slacks of the routed block")
    parser.add_argument("--latency", required=True, help="reference register latencies of the routed block")
    parser.add_argument("--signoff", required=True, help="sign-off's timing facts of func mode at this corner")
    parser.add_argument("--explained", required=True, help="differences over the tolerance that are explained, with their bounds")
    parser.add_argument("--table", help="table of the comparison, written as well as printed")
    arguments = parser.parse_args()

    model = read_slacks(arguments.model)
    routed = read_slacks(arguments.routed)
    ends, starts, references = read_signoff(arguments.signoff)
    latency = read_latency(arguments.latency)
    explained = read_explained(arguments.explained)
    faults = []

    # the routed session must start from the registers and latencies that sign-off counted from
    for clock, midpoint in references.items():
        if clock not in latency:
            faults.append(f"{clock}: no reference latency from the routed block")
            continue
        pin, early, late = latency[clock]
        if abs((early + late) / 2 - midpoint) > TOLERANCE_PS:
            faults.append(f"{clock}: reference latency {(early + late) / 2:.1f} ps at {pin}, sign-off's {midpoint:.1f} ps")

    if set(model) != set(routed):
        faults.append(f"ports differ: model only {sorted(set(model) - set(routed))}, routed only {sorted(set(routed) - set(model))}")

    lines = [
        f"corner {arguments.corner}, slack in ps; reference is sign-off's own for outputs, the routed block's session for inputs;",
        f"* marks a difference over {TOLERANCE_PS:.0f} ps that {arguments.explained} explains",
    ]
    lines.append(f"{'port':<14} {'side':<5} {'model':>8} {'reference':>9} {'source':<9} {'diff':>6} {'sign-off':>8}")
    for port in sorted(set(model) & set(routed)):
        direction = routed[port]["direction"]
        for side in ("setup", "hold"):
            model_slack = model[port][side]
            routed_slack = routed[port][side]
            if direction == "output":
                signoff_slack = ends[side].get(port)
                reference, source = signoff_slack, "sign-off"
                # the routed session must agree with sign-off where both give the figure
                check = difference(routed_slack, signoff_slack)
                if check is None or abs(check) > TOLERANCE_PS:
                    faults.append(f"{port} {side}: routed session {show(routed_slack)} ps, sign-off {show(signoff_slack)} ps")
            else:
                signoff_slack = starts[side].get(port)
                reference, source = routed_slack, "routed"
                # sign-off lists an input only where it starts an endpoint's worst path, which bounds its own worst
                if signoff_slack is not None and routed_slack is not None and routed_slack > signoff_slack + TOLERANCE_PS:
                    faults.append(f"{port} {side}: routed session {routed_slack:.1f} ps, above sign-off's {signoff_slack:.1f} ps")
            gap = difference(model_slack, reference)
            bound = explained.get((arguments.corner, port, side), TOLERANCE_PS)
            if gap is None or abs(gap) > bound:
                faults.append(f"{port} {side}: model {show(model_slack)} ps, {source} {show(reference)} ps")
            elif abs(gap) > TOLERANCE_PS:
                source += "*"
            lines.append(
                f"{port:<14} {side:<5} {show(model_slack):>8} {show(reference):>9} {source:<9} {show(gap):>6} {show(signoff_slack):>8}"
            )

    text = "\n".join(lines)
    print(text)
    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write(text + "\n")
    for fault in faults:
        print(f"views-check {arguments.corner}: {fault}")
    if faults:
        print(f"views-check {arguments.corner}: FAIL, {len(faults)} faults")
        return 1
    print(f"views-check {arguments.corner}: pass, every port within {TOLERANCE_PS:.0f} ps or its explained bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
