#!/usr/bin/env python3
import re
import sys

# Writes a level's signal pins as a table ordered by edge and position, from its
# routed DEF: name, direction, edge, layer and the pin's centre in um.


def read_pins(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit(f"error: {path} has no units, die area or PINS section")
    scale = int(units.group(1))
    width = int(die.group(3)) / scale
    height = int(die.group(4)) / scale
    pins = []
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name or "SPECIAL" in entry:
            continue
        direction = re.search(r"DIRECTION (\w+)", entry)
        layer = re.search(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not (direction and layer and placed):
            sys.exit(f"error: pin {name.group(1)} is not placed with a shape")
        box = [int(value) for value in layer.groups()[1:]]
        x = (int(placed.group(1)) + (box[0] + box[2]) / 2) / scale
        y = (int(placed.group(2)) + (box[1] + box[3]) / 2) / scale
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        pins.append((name.group(1), direction.group(1).lower(), edge, layer.group(1), x, y))
    if not pins:
        sys.exit(f"error: no signal pins in {path}")
    return pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_order.py ROUTED.def OUT.csv")
    pins = read_pins(sys.argv[1])
    order = {"north": 0, "east": 1, "south": 2, "west": 3}

    # north and south run west to east, east and west run south to north
    def key(pin):
        along = pin[4] if pin[2] in ("north", "south") else pin[5]
        return (order[pin[2]], along, pin[0])

    with open(sys.argv[2], "w") as handle:
        handle.write("pin,direction,edge,layer,x_um,y_um\n")
        for pin in sorted(pins, key=key):
            handle.write(f"{pin[0]},{pin[1]},{pin[2]},{pin[3]},{pin[4]:.3f},{pin[5]:.3f}\n")
    print(f"wrote {sys.argv[2]}: {len(pins)} pins")


if __name__ == "__main__":
    main()
