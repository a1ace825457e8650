#!/usr/bin/env python3
"""Fails on a router DRC marker, an unconstrained endpoint, a pin over its slew limit or
negative routed slack that signoff/pending does not list, under the sign-off's slack or, for
the flow's own reading of setup at one corner, under route:setup_ps:CORNER."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("summary")
    parser.add_argument("drc_report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    pending = [line.split()[0] for line in open(args.pending) if line.strip()]
    failures = 0

    markers = sum(1 for line in open(args.drc_report) if line.startswith("violation type"))
    listed = any(key.startswith("bugloss_vd:routing") for key in pending)
    print(f"{'PASS' if markers == 0 or listed else 'FAIL'}  router DRC markers: {markers}")
    failures += markers > 0 and not listed

    figures = {}
    for line in open(args.summary):
        words = line.split()
        if len(words) == 3:
            figures[(words[0], words[1])] = float(words[2])
        elif len(words) == 2:
            figures[(words[0], "")] = float(words[1])
    expected = [("setup_ps", "slow"), ("setup_ps", "fast"), ("hold_ps", "slow"), ("hold_ps", "fast"), ("slew_violations", ""),
                ("unconstrained", "")]
    for key in expected:
        if key not in figures:
            print(f"FAIL  {key[0]} {key[1]}: missing from {args.summary}")
            failures += 1
    for (name, corner), value in sorted(figures.items()):
        if name == "unconstrained":
            ok = value == 0
        elif name == "slew_violations":
            ok = value == 0 or any(key.startswith("bugloss_vd:electrical") for key in pending)
        else:
            ok = value >= 0 or any(re.fullmatch(r"bugloss_vd:slack(:.*)?", key) for key in pending) \
                or (name == "setup_ps" and f"route:setup_ps:{corner}" in pending)
        print(f"{'PASS' if ok else 'FAIL'}  {name} {corner} {value:g}")
        failures += not ok
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
