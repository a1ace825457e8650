#!/usr/bin/env python3
"""Holds each macro's power in the sign-off power report, with the per-macro figure that the
limits add, to the plan: at least 5 mW a metric macro and 1.5 mW a decision macro."""
import argparse
import csv
import re
import sys
import tomllib

PLAN_MW = {"metric": 5.0, "decision": 1.5}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--limits", default="signoff/bugloss_vd.limits.toml")
    args = parser.parse_args()
    added = tomllib.load(open(args.limits, "rb"))["power"]["macro_mw"]["fakeram7_256x256"]
    failures = 0
    seen = {"metric": 0, "decision": 0}
    for row in csv.DictReader(open(args.instances), delimiter="\t"):
        if row["cell"] != "fakeram7_256x256":
            continue
        kind = "decision" if re.search(r"g_bank", row["instance"]) else "metric"
        seen[kind] += 1
        liberty_mw = float(row["total_w"]) * 1e3
        counted = liberty_mw + added
        ok = counted >= PLAN_MW[kind]
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {row['instance']}: {liberty_mw:.3f} mW from Liberty + {added} mW = "
              f"{counted:.3f} mW against a plan of {PLAN_MW[kind]} mW ({kind})")
    for kind, count in (("metric", 8), ("decision", 20)):
        if seen[kind] != count:
            print(f"FAIL  {seen[kind]} {kind} macros in the report, {count} expected")
            failures += 1
    print(f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
