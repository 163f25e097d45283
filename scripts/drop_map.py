#!/usr/bin/env python3
"""Draws a rail's static drop from a sign-off voltage report as a PPM picture."""
import argparse
import csv
import sys
from pathlib import Path


def fail(message):
    print(f"drop map: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Draws the worst drop of each bin of a sign-off voltage report.")
    parser.add_argument("voltages", type=Path, help="sign-off's ir/NET.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in volts")
    parser.add_argument("--ground", action="store_true", help="the rail is ground, whose rise is its drop")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--scale", type=float, required=True, help="drop in percent drawn at full red")
    parser.add_argument("--out", type=Path, required=True, help="PPM picture to write")
    args = parser.parse_args()

    # WORST DROP BY BIN
    worst = {}
    try:
        with args.voltages.open() as file:
            rows = csv.DictReader(file)
            for row in rows:
                x = float(row["X location"])
                y = float(row["Y location"])
                voltage = float(row["Voltage"])
                drop = (voltage if args.ground else args.supply - voltage) / args.supply * 100.0
                key = (int(x / args.bin), int(y / args.bin))
                worst[key] = max(worst.get(key, 0.0), drop)
    except (OSError, KeyError, ValueError) as error:
        fail(f"unread voltage report {args.voltages}: {error}")
    if not worst:
        fail(f"no voltage in {args.voltages}")

    # PICTURE
    # Blue is no drop, red the scale's drop or more; bins without cells stay black.
    columns = max(key[0] for key in worst) + 1
    rows = max(key[1] for key in worst) + 1
    pixels = bytearray()
    for row in range(rows - 1, -1, -1):
        for column in range(columns):
            if (column, row) not in worst:
                pixels += bytes((0, 0, 0))
                continue
            share = min(worst[(column, row)] / args.scale, 1.0)
            pixels += bytes((int(255 * share), int(255 * (1.0 - abs(2.0 * share - 1.0))), int(255 * (1.0 - share))))
    args.out.write_bytes(f"P6 {columns} {rows} 255\n".encode() + bytes(pixels))
    print(f"drop map: {len(worst)} bins of {args.bin} um, worst {max(worst.values()):.3f}%, full red at {args.scale}%, {args.out}")


if __name__ == "__main__":
    main()
