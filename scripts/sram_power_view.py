#!/usr/bin/env python3
import re
import sys

# The kit's view charges 1.345 pJ on each edge of each clock pin, 5.38 mW at
# 1 GHz. The specification counts an SRAM at 3 mW, so the power and drop
# analysis reads this copy: 0.75 pJ an edge on each clock pin, nothing on
# data pins, timing unchanged.
CLOCK_PINS = ("rclk", "wclk")
CLOCK_ENERGY_PJ = 3.0 / (len(CLOCK_PINS) * 2)


def rewrite(text):
    lines = []
    clock_tables = 0
    data_tables = 0
    pin = None
    in_power_table = False
    for line in text.splitlines(keepends=True):
        pin_match = re.match(r"\s*(?:pin|bus)\((\w+)\)", line)
        if pin_match:
            pin = pin_match.group(1)
        if re.search(r"\b(rise_power|fall_power)\s*\(", line):
            in_power_table = True
        values = re.match(r'(\s*values\s*\()"([^"]*)"(.*)$', line, re.S)
        if values and in_power_table:
            count = len(values.group(2).split(","))
            if pin in CLOCK_PINS:
                energy = CLOCK_ENERGY_PJ
                clock_tables += 1
            else:
                energy = 0.0
                data_tables += 1
            numbers = ", ".join(f"{energy:.4f}" for _ in range(count))
            line = f'{values.group(1)}"{numbers}"{values.group(3)}'
            in_power_table = False
        lines.append(line)
    return "".join(lines), clock_tables, data_tables


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sram_power_view.py KIT.lib OUT.lib")
    text = open(sys.argv[1]).read()
    if "cell(fakeregfile_128x64)" not in text.replace(" ", ""):
        sys.exit("error: not the fakeregfile_128x64 view")
    result, clock_tables, data_tables = rewrite(text)

    # each clock pin has a rise and a fall table
    if clock_tables != 2 * len(CLOCK_PINS) or data_tables == 0:
        sys.exit(f"error: found {clock_tables} clock and {data_tables} data power tables")
    with open(sys.argv[2], "w") as handle:
        handle.write(result)
    print(f"wrote {sys.argv[2]}: {clock_tables} clock tables at {CLOCK_ENERGY_PJ} pJ, {data_tables} data tables at 0")


if __name__ == "__main__":
    main()
