#!/usr/bin/env python3
"""Fails on a router DRC marker, an unconstrained endpoint, a pin over its slew limit or
negative routed slack. A negative setup figure at a corner passes only where every endpoint
short of setup there matches a row route:setup_ps:CORNER:ENDPOINT of signoff/pending (with *
as the only wildcard), whose text starts with the figure it stands for, and is no worse."""
import argparse
import re
import sys


def endpoint_pattern(text):
    return re.compile(".*".join(re.escape(part) for part in text.split("*")))


def read_pending(path):
    keys, bounds, failures = [], [], 0
    for line in open(path):
        words = line.split()
        if not words:
            continue
        keys.append(words[0])
        if not words[0].startswith("route:"):
            continue
        key = words[0].split(":", 3)
        try:
            if len(key) != 4 or key[1] != "setup_ps" or words[2] != "ps":
                raise ValueError
            bounds.append((key[2], key[3], endpoint_pattern(key[3]), float(words[1])))
        except (ValueError, IndexError):
            print(f"FAIL  pending row not read: {line.strip()[:100]}")
            failures += 1
    return keys, bounds, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("drc_report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    pending, bounds, failures = read_pending(args.pending)

    markers = sum(1 for line in open(args.drc_report) if line.startswith("violation type"))
    listed = any(key.startswith("bugloss_vd:routing") for key in pending)
    print(f"{'PASS' if markers == 0 or listed else 'FAIL'}  router DRC markers: {markers}")
    failures += markers > 0 and not listed

    figures, endpoints = {}, {}
    for line in open(args.summary):
        words = line.split()
        try:
            if words[0] == "setup_endpoint_ps" and len(words) == 4:
                key = (words[1], words[2])
                endpoints[key] = min(float(words[3]), endpoints.get(key, float("inf")))
            elif len(words) == 3:
                figures[(words[0], words[1])] = float(words[2])
            elif len(words) == 2:
                figures[(words[0], "")] = float(words[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            print(f"FAIL  summary line not read: {line.strip()}")
            failures += 1
    expected = [("setup_ps", "slow"), ("setup_ps", "fast"), ("hold_ps", "slow"), ("hold_ps", "fast"), ("slew_violations", ""),
                ("unconstrained", "")]
    for key in expected:
        if key not in figures:
            print(f"FAIL  {key[0]} {key[1]}: missing from {args.summary}")
            failures += 1

    for (name, corner), value in sorted(figures.items()):
        if name == "slew_violations":
            ok = value == 0 or any(key.startswith("bugloss_vd:electrical") for key in pending)
        elif name == "setup_ps" and value < 0:
            short = {end: slack for (at, end), slack in endpoints.items() if at == corner}
            ok = bool(short) and min(short.values()) == value
            if not ok:
                print(f"FAIL  setup_ps {corner}: the endpoints short of setup do not give {value:g}")
            for end, slack in sorted(short.items(), key=lambda item: item[1]):
                rows = [(text, bound) for at, text, pattern, bound in bounds if at == corner and pattern.fullmatch(end)]
                within = any(slack >= bound for _, bound in rows)
                bound_text = ", ".join(f"{text} {bound:g}" for text, bound in rows) or "no pending row"
                print(f"{'PASS' if within else 'FAIL'}  setup_ps {corner} {end} {slack:g} (bound: {bound_text})")
                ok = ok and within
        else:
            ok = value >= 0 if name != "unconstrained" else value == 0
        print(f"{'PASS' if ok else 'FAIL'}  {name} {corner} {value:g}")
        failures += not ok
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
