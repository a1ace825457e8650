#!/usr/bin/env python3
"""Writes the signal pins of a floorplan DEF as a Tcl table of shapes, for a floorplan that
keeps another release's pins."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="what the DEF is, for the table's first line")
    args = parser.parse_args()
    text = open(args.def_file).read()
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit("pin_table: no PINS section")
    pins = []
    for entry in section.group(1).split(" ;\n"):
        if "USE SIGNAL" not in entry:
            continue
        name = re.match(r"\s*- (\S+) ", entry).group(1)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or not place or place.group(3) != "N":
            sys.exit(f"pin_table: pin {name} is not one shape placed north")
        layer, x0, y0, x1, y1 = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        pins.append((name, layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
    print(f'# written by: python3 scripts/pin_table.py {args.def_file} --source "{args.source}"')
    print(f"# signal pins of {args.source}, in database units: port, layer, lower left, upper right")
    print("set release_pins {")
    for pin in pins:
        print("  {%s %s %d %d %d %d}" % pin)
    print("}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
