#!/usr/bin/env python3
"""Metal-only change on a routed DEF: rewires spare cells into the changed cones.

patch   applies the cone list to the base DEF: picks the nearest free spare of
        each gate's master, moves pins between nets, and writes the patched DEF
        (touched nets unrouted), the router's DEF (touched nets alone, every
        other wire of the window as a blockage) and the change record.
splice  puts the router's wires of the touched nets into the patched DEF.
"""
import argparse
import hashlib
import math
import re
import sys

import klayout.db as kdb

CLEAR_UM = 20.0
NDR_GROWTH = 24


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Layer widths, via shapes and cell sizes, in microns."""
    widths, vias, sizes, outputs = {}, {}, {}, {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER (\w+)\n(.*?)^END \1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH ([0-9.]+) ;", match.group(2), re.M)
            if width and re.search(r"TYPE ROUTING", match.group(2)):
                widths[match.group(1)] = float(width.group(1))
        for match in re.finditer(r"^VIA (\w+)[^\n]*\n(.*?)^END \1", text, re.S | re.M):
            shapes = []
            layer = None
            for line in match.group(2).splitlines():
                found = re.match(r"\s*LAYER (\w+) ;", line)
                if found:
                    layer = found.group(1)
                found = re.match(r"\s*RECT ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;", line)
                if found:
                    shapes.append((layer, *map(float, found.groups())))
            vias[match.group(1)] = shapes
        for match in re.finditer(r"^MACRO (\w+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            outputs[match.group(1)] = re.findall(r"PIN (\w+)\n\s*DIRECTION OUTPUT", match.group(2))
    return widths, vias, sizes, outputs


class Def:
    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", "\n".join(self.lines[:100])).group(1))
        self.components = {}
        start = self.index("COMPONENTS")
        for line in self.lines[start + 1:self.index("END COMPONENTS")]:
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                name, master, x, y, orient = found.groups()
                self.components[plain(name)] = (name, master, int(x), int(y), orient)
        self.nets_start = self.index("NETS")
        self.nets_end = self.index("END NETS")
        self.nets = {}
        self.order = []
        entry = None
        for line in self.lines[self.nets_start + 1:self.nets_end]:
            if re.match(r"\s*- ", line):
                entry = [line]
                name = line.split()[1]
                self.nets[plain(name)] = entry
                self.order.append(plain(name))
            elif entry is not None:
                entry.append(line)

    def index(self, word):
        for number, line in enumerate(self.lines):
            if line == word or line.startswith(word + " "):
                return number
        sys.exit(f"metal eco: no {word} section")

    @staticmethod
    def split_entry(entry):
        """Header with the pins, and the rest from the first '+'."""
        text = "\n".join(entry)
        head, _, rest = text.partition("+ ")
        name = head.split()[1]
        pins = [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        return name, pins, ("+ " + rest) if rest else ""


def centre(design, sizes, inst):
    if inst not in design.components:
        sys.exit(f"metal eco: no instance {inst} in the base")
    name, master, x, y, orient = design.components[inst]
    width, height = sizes[master]
    return x / design.units + width / 2, y / design.units + height / 2


def read_cones(path):
    gates, drives, base = [], [], None
    for raw in open(path):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "base":
            base = words[1]
        elif words[0] == "gate":
            _, name, master, beside, *pins = words
            gates.append((name, master, beside, [pin.split("=", 1) for pin in pins]))
        elif words[0] == "drive":
            drives.append((words[1], words[2]))
        else:
            sys.exit(f"metal eco: cannot read '{line}'")
    if base is None:
        sys.exit(f"metal eco: {path} names no base layout")
    return gates, drives, base


def wire_rects(routing, widths, vias, units, grow):
    """Rectangles {layer: [(x1, y1, x2, y2)]} of a regular net's wiring."""
    rects = []
    for statement in re.split(r"\+ ROUTED|\bNEW\b", routing)[1:]:
        tokens = re.findall(r"\(\s*[-0-9*]+\s+[-0-9*]+(?:\s+[-0-9]+)?\s*\)|RECT\s*\([^)]*\)|\S+", statement)
        layer = tokens[0]
        half = round(widths.get(layer, 0.018) * units / 2)
        point = None
        for token in tokens[1:]:
            if token.startswith("("):
                values = token.strip("()").split()
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and (x, y) != point:
                    rects.append((layer, min(x, point[0]) - half, min(y, point[1]) - half,
                                  max(x, point[0]) + half, max(y, point[1]) + half))
                point = (x, y)
            elif token.startswith("RECT"):
                dx1, dy1, dx2, dy2 = map(int, re.findall(r"-?\d+", token))
                rects.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            elif token in vias:
                for via_layer, x1, y1, x2, y2 in vias[token]:
                    rects.append((via_layer, point[0] + round(x1 * units), point[1] + round(y1 * units),
                                  point[0] + round(x2 * units), point[1] + round(y2 * units)))
            elif token in (";", "MASK", "VIRTUAL", "TAPER") or re.match(r"^\d+$", token):
                continue
            else:
                sys.exit(f"metal eco: cannot read '{token}' in a wire")
    return [(layer, x1 - grow, y1 - grow, x2 + grow, y2 + grow) for layer, x1, y1, x2, y2 in rects]


def patch(args):
    widths, vias, sizes, outputs = read_lef(args.lef)
    gates, drives, base = read_cones(args.cones)
    digest = hashlib.sha256(open(args.base, "rb").read()).hexdigest()
    if digest != base:
        sys.exit(f"metal eco: {args.cones} was drawn for the base {base}, not for {args.base} ({digest})")
    design = Def(args.base)

    pin_net = {}
    pins_of = {}
    rest_of = {}
    for name in design.order:
        net_name, pins, rest = Def.split_entry(design.nets[name])
        pins_of[name] = list(pins)
        rest_of[name] = rest
        for pin in pins:
            pin_net[pin] = name

    def net_at(reference):
        inst, pin = reference.rsplit("/", 1)
        inst = plain(inst)
        if (inst, pin) not in pin_net:
            sys.exit(f"metal eco: {reference} is on no net in the base")
        return pin_net[(inst, pin)]

    def move(inst, pin, net):
        old = pin_net.get((inst, pin))
        if old == net:
            return
        if old is not None:
            pins_of[old].remove((inst, pin))
            touched.add(old)
        pins_of.setdefault(net, []).append((inst, pin))
        pin_net[(inst, pin)] = net
        touched.add(net)

    touched = set()
    new_nets = []
    used = set()
    record = []
    gate_net = {}
    for name, master, beside, pins in gates:
        x, y = centre(design, sizes, plain(beside))
        free = []
        for inst, (_, inst_master, *_) in design.components.items():
            # A spare that an earlier fix wired up drives a net, so it is not free.
            if inst.startswith("spare_") and inst_master == master and inst not in used \
                    and (inst, outputs[master][0]) not in pin_net:
                sx, sy = centre(design, sizes, inst)
                free.append((math.hypot(sx - x, sy - y), inst))
        if not free:
            sys.exit(f"metal eco: no free spare {master} for {name}")
        distance, spare = min(free)
        used.add(spare)
        cluster = re.match(r"(spare_[a-z_]+\d+)_", spare).group(1)
        net = f"metal_{name}"
        gate_net[name] = net
        new_nets.append(net)
        pins_of[net] = []
        rest_of[net] = "+ USE SIGNAL ;"
        record.append(f"gate {name} {master} spare {spare} {distance:.1f} um from {plain(beside)}")
        for pin, source in pins:
            if source == "tiehi":
                tie = f"{cluster}_tiehix1_0"
                tie_master = design.components[tie][1]
                tie_pin = outputs[tie_master][0]
                high = pin_net.get((tie, tie_pin))
                if high is None:
                    high = f"metal_{cluster}_high"
                    new_nets.append(high)
                    pins_of[high] = []
                    rest_of[high] = "+ USE SIGNAL ;"
                    move(tie, tie_pin, high)
                    record.append(f"tie {tie} drives {high}")
                move(spare, pin, high)
            elif source in gate_net:
                move(spare, pin, gate_net[source])
            else:
                move(spare, pin, net_at(source))
        output = outputs[master][0]
        move(spare, output, net)
    # The old next state is read before the registers move to the new one.
    for reference, gate in drives:
        inst, pin = reference.rsplit("/", 1)
        move(plain(inst), pin, gate_net[gate])
        record.append(f"drive {plain(inst)}/{pin} from {gate_net[gate]}")

    # PATCHED DEF
    def entry_text(name, routed):
        pins = " ".join(f"( {design.components[inst][0] if inst in design.components else inst} {pin} )"
                        for inst, pin in pins_of[name])
        rest = rest_of[name]
        if not routed:
            rest = re.sub(r"\+ ROUTED.*", "", rest, flags=re.S).strip()
            rest = (rest + " ;") if rest and not rest.endswith(";") else (rest or ";")
        return f"    - {name} {pins} {rest}"

    order = design.order + new_nets
    nets = []
    for name in order:
        if name in touched:
            nets.append(entry_text(name, False))
        else:
            nets.extend(design.nets[name])
    header = design.lines[:design.nets_start] + [f"NETS {len(order)} ;"]
    patched = header + nets + design.lines[design.nets_end:]
    open(args.patched, "w").write("\n".join(patched))

    # ROUTER'S DEF
    points = []
    for name in touched:
        for inst, pin in pins_of[name]:
            if inst in design.components:
                points.append(centre(design, sizes, inst))
    units = design.units
    left = round((min(p[0] for p in points) - CLEAR_UM) * units)
    right = round((max(p[0] for p in points) + CLEAR_UM) * units)
    bottom = round((min(p[1] for p in points) - CLEAR_UM) * units)
    top = round((max(p[1] for p in points) + CLEAR_UM) * units)
    die = list(map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                  "\n".join(design.lines[:200])).groups()))
    left, bottom = max(left, die[0]), max(bottom, die[1])
    right, top = min(right, die[2]), min(top, die[3])
    # Each layer's wires are merged into whole shapes, since the router takes
    # the edges between abutting rectangles for line ends and corners.
    shapes = {}
    routed_layers = set(args.route_layers.split(","))
    for name in design.order:
        if name in touched:
            continue
        _, _, rest = Def.split_entry(design.nets[name])
        if "+ ROUTED" not in rest:
            continue
        grow = NDR_GROWTH if "NONDEFAULTRULE" in rest else 0
        for layer, x1, y1, x2, y2 in wire_rects(rest, widths, vias, units, grow):
            if layer in routed_layers and x2 > left and x1 < right and y2 > bottom and y1 < top:
                shapes.setdefault(layer, kdb.Region()).insert(kdb.Box(x1, y1, x2, y2))
    blockages = []
    for layer in sorted(shapes):
        merged = shapes[layer].merged()
        for polygon in merged.each():
            pieces = [polygon.dup()]
            if polygon.holes():
                convex = kdb.Region(polygon).decompose_convex()
                pieces = [piece.dup() for piece in convex.each()]
            for piece in pieces:
                if piece.is_box():
                    box = piece.bbox()
                    blockages.append(f"    - LAYER {layer} RECT ( {box.left} {box.bottom} ) ( {box.right} {box.top} ) ;")
                else:
                    points = " ".join(f"( {point.x} {point.y} )" for point in piece.each_point_hull())
                    blockages.append(f"    - LAYER {layer} POLYGON {points} ;")
    for layer in args.route_layers.split(","):
        if not layer.startswith("M") or layer == "M1":
            continue
        for x1, y1, x2, y2 in ((die[0], die[1], left, die[3]), (right, die[1], die[2], die[3]),
                               (left, die[1], right, bottom), (left, top, right, die[3])):
            if x2 > x1 and y2 > y1:
                blockages.append(f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;")
    lines = design.lines[:design.nets_start]
    start = next((i for i, line in enumerate(lines) if line.startswith("BLOCKAGES")), None)
    if start is None:
        anchor = next(i for i, line in enumerate(lines) if line.startswith("SPECIALNETS"))
        lines = lines[:anchor] + [f"BLOCKAGES {len(blockages)} ;"] + blockages + ["END BLOCKAGES", ""] + lines[anchor:]
    else:
        end = next(i for i in range(start, len(lines)) if lines[i].startswith("END BLOCKAGES"))
        count = int(lines[start].split()[1])
        lines = lines[:start] + [f"BLOCKAGES {count + len(blockages)} ;"] + lines[start + 1:end] + blockages + lines[end:]
    # Ports of other nets would meet their own wires' blockages.
    start = next(i for i, line in enumerate(lines) if line.startswith("PINS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END PINS"))
    kept = []
    entry = []
    for line in lines[start + 1:end] + ["    - "]:
        if re.match(r"\s*- ", line) and entry:
            net = re.search(r"\+ NET (\S+)", " ".join(entry)).group(1)
            if plain(net) in touched:
                kept.extend(entry)
            entry = []
        entry.append(line)
    count = sum(1 for line in kept if re.match(r"\s*- ", line))
    lines = lines[:start] + [f"PINS {count} ;"] + kept + lines[end:]
    # SPECIALNETS may follow NETS; keep what follows END NETS as it is.
    routed_names = sorted(touched)
    router = lines + [f"NETS {len(routed_names)} ;"] + [entry_text(name, False) for name in routed_names] \
        + design.lines[design.nets_end:]
    open(args.router, "w").write("\n".join(router))

    with open(args.record, "w") as out:
        out.write("\n".join(record) + "\n")
        out.write(f"window {left / units:.3f} {bottom / units:.3f} {right / units:.3f} {top / units:.3f} um, "
                  f"{len(blockages)} blockages\n")
        for name in routed_names:
            out.write(f"touched {name}\n")
    print(f"metal eco: {len(gates)} spares rewired, {len(touched)} nets touched, {len(blockages)} blockages")


def splice(args):
    patched = Def(args.patched)
    routed = Def(args.routed)
    touched = [line.split()[1] for line in open(args.record) if line.startswith("touched ")]
    nets = []
    for name in patched.order:
        if name in touched:
            if name not in routed.nets or "+ ROUTED" not in "\n".join(routed.nets[name]):
                sys.exit(f"metal eco: the router left {name} unrouted")
            _, pins, _ = Def.split_entry(patched.nets[name])
            _, routed_pins, rest = Def.split_entry(routed.nets[name])
            if sorted(pins) != sorted(routed_pins):
                sys.exit(f"metal eco: {name} has other pins after routing")
            head = "\n".join(patched.nets[name]).partition("+ ")[0].rstrip()
            nets.extend([head] + ["      " + rest.strip()])
        else:
            nets.extend(patched.nets[name])
    lines = patched.lines[:patched.nets_start + 1] + nets + patched.lines[patched.nets_end:]
    open(args.out, "w").write("\n".join(lines))
    print(f"metal eco: {len(touched)} nets spliced")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("patch")
    step.add_argument("--base", required=True)
    step.add_argument("--cones", required=True)
    step.add_argument("--lef", nargs="+", required=True)
    step.add_argument("--route-layers", required=True, help="layers the router may use, e.g. M1,V1,M2,V2,M3,V3,M4")
    step.add_argument("--patched", required=True)
    step.add_argument("--router", required=True)
    step.add_argument("--record", required=True)
    step = commands.add_parser("splice")
    step.add_argument("--patched", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--record", required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    patch(args) if args.command == "patch" else splice(args)


if __name__ == "__main__":
    main()
