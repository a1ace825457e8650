#!/usr/bin/env python3
"""Draws the static drop of one rail from the sign-off IR run's pin voltages as a PNG map:
blue for no drop, through green and yellow, to red at the largest drop; each pixel is the
worst pin in its bin. The figures rest on the macros' abstract power model: an estimate."""
import argparse
import csv
import struct
import sys
import zlib


def colour(share):
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 190, 90)), (0.66, (240, 220, 40)), (1.0, (220, 40, 30))]
    for (low, a), (high, b) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(x + t * (y - x)) for x, y in zip(a, b))
    return stops[-1][1]


def write_png(path, width, height, pixels, note):
    raw = b"".join(b"\x00" + bytes(v for p in row for v in p) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"tEXt", b"Comment\x00" + note.encode("latin-1")))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal rail voltage in V")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground: the drop is the rise above 0 V")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--die", type=float, nargs=2, default=(648.0, 219.0), help="die width and height in um")
    args = parser.parse_args()
    width = int(args.die[0] / args.bin) + 1
    height = int(args.die[1] / args.bin) + 1
    worst = [[None] * width for _ in range(height)]
    count = 0
    for row in csv.DictReader(open(args.voltages)):
        volts = float(row["Voltage"])
        drop = volts if args.ground else args.supply - volts
        x = int(float(row["X location"]) / args.bin)
        y = int(float(row["Y location"]) / args.bin)
        if 0 <= x < width and 0 <= y < height:
            worst[y][x] = drop if worst[y][x] is None else max(worst[y][x], drop)
            count += 1
    if not count:
        print(f"ir_map: no pin voltages in {args.voltages}")
        return 1
    largest = max(d for line in worst for d in line if d is not None)
    pixels = [[(0, 0, 0) if d is None else colour(d / largest if largest > 0 else 0.0) for d in line]
              for line in reversed(worst)]
    summary = f"largest drop {1000 * largest:.2f} mV ({100 * largest / args.supply:.2f}% of {args.supply} V)"
    write_png(args.png, width, height, pixels,
              f"estimate: static drop from {args.voltages}, {summary}, on the macros' abstract power model")
    print(f"ir_map: {count} pins, {summary}, map {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
