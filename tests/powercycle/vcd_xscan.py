#!/usr/bin/env python3
"""Fail when a checked VCD signal holds x or z while a window signal is high."""

import argparse
import re
import sys
from collections import defaultdict

TIME_UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("vcd")
    parser.add_argument("--window", required=True, help="full name of the 1-bit signal that opens the check")
    parser.add_argument("--scope", action="append", default=[], help="check every signal below this scope")
    parser.add_argument("--signal", action="append", default=[], help="check this signal")
    parser.add_argument("--allow", action="append", default=[],
                        help="regular expression of names that may be unknown")
    parser.add_argument("--expect-unknown", action="append", default=[],
                        help="signal that must be seen unknown in the window")
    parser.add_argument("--report", type=int, default=20, help="offending signals listed")
    return parser.parse_args()


def read_header(lines):
    names = defaultdict(list)
    scopes = []
    timescale = ""
    in_timescale = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if in_timescale:
            if words[0] == "$end":
                in_timescale = False
            else:
                timescale += " ".join(w for w in words if w != "$end")
                in_timescale = words[-1] != "$end"
            continue
        if words[0] == "$timescale":
            timescale = " ".join(w for w in words[1:] if w != "$end")
            in_timescale = words[-1] != "$end"
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            kind, code, reference = words[1], words[3], words[4]
            if kind not in ("real", "parameter", "event", "string"):
                names[code].append(".".join(scopes + [reference]))
        elif words[0] == "$enddefinitions":
            break
    match = re.match(r"\s*(\d+)\s*([munpf]?s)", timescale)
    if not match:
        sys.exit(f"xscan: no timescale in the VCD header ({timescale!r})")
    return names, int(match.group(1)) * TIME_UNITS_NS[match.group(2)]


def value_changes(lines):
    """Yield (time, changes) for each time step, changes as {code: value}."""
    time = 0
    changes = {}
    skip_block = False
    for line in lines:
        line = line.strip()
        if not line:
            continue
        if skip_block:
            skip_block = "$end" not in line
            continue
        head = line[0]
        if head == "#":
            if changes:
                yield time, changes
            time = int(line[1:])
            changes = {}
        elif head in "01xXzZ":
            changes[line[1:]] = line[0].lower()
        elif head in "bB":
            value, code = line[1:].split()
            changes[code] = value.lower()
        elif head in "rRsS":
            continue
        elif line.startswith("$dumpoff"):
            # the dump is over: what follows marks every signal unknown
            break
        elif line.startswith("$comment"):
            skip_block = "$end" not in line
    if changes:
        yield time, changes


def unknown(value):
    return "x" in value or "z" in value


def main():
    args = parse_args()
    try:
        handle = open(args.vcd)
    except OSError as error:
        print(f"xscan: FAIL, no VCD to scan ({error.strerror}: {args.vcd})")
        return 1
    with handle:
        lines = iter(handle)
        names, tick_ns = read_header(lines)

        allowed = [re.compile(pattern) for pattern in args.allow]
        window_code = None
        checked = {}
        expected = {}
        for code, full_names in names.items():
            for name in full_names:
                if name == args.window:
                    window_code = code
                if name in args.expect_unknown:
                    expected[code] = name
                wanted = name in args.signal or any(name.startswith(scope + ".") for scope in args.scope)
                if wanted and not any(pattern.search(name) for pattern in allowed):
                    checked.setdefault(code, name)
        if window_code is None:
            sys.exit(f"xscan: FAIL, window signal {args.window} not in the VCD")
        missing = set(args.signal) | set(args.expect_unknown)
        missing -= {name for full_names in names.values() for name in full_names}
        if missing:
            sys.exit(f"xscan: FAIL, not in the VCD: {', '.join(sorted(missing))}")

        current = {}
        in_window = False
        windows = 0
        window_start = 0
        window_ticks = 0
        offences = {}
        seen_unknown = set()
        for time, changes in value_changes(lines):
            current.update(changes)
            was_open = in_window
            in_window = current.get(window_code) == "1"
            if in_window and not was_open:
                windows += 1
                window_start = time
                candidates = checked.keys()
            elif in_window:
                candidates = [code for code in changes if code in checked]
            else:
                if was_open:
                    window_ticks += time - window_start
                continue
            for code in candidates:
                value = current.get(code, "x")
                if unknown(value) and code not in offences:
                    offences[code] = (time, value)
            for code in expected:
                if unknown(current.get(code, "x")):
                    seen_unknown.add(code)
        if in_window:
            window_ticks += time - window_start

    print(f"xscan: {len(checked)} signals checked while {args.window} is high"
          f" ({windows} window(s), {window_ticks * tick_ns:.1f} ns)")
    failed = False
    if windows == 0:
        print(f"xscan: FAIL, {args.window} never rose")
        failed = True
    for code, name in sorted(expected.items(), key=lambda item: item[1]):
        if code not in seen_unknown:
            print(f"xscan: FAIL, {name} was never unknown in the window, so the check saw no forced value")
            failed = True
    if offences:
        print(f"xscan: FAIL, {len(offences)} signals unknown in the window")
        ordered = sorted(offences.items(), key=lambda item: (item[1][0], checked[item[0]]))
        for code, (first, value) in ordered[:args.report]:
            print(f"  {first * tick_ns:12.3f} ns  {checked[code]} = {value}")
        failed = True
    if not failed:
        print("xscan: PASS, no unknown value in the window")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
