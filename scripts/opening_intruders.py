#!/usr/bin/env python3
"""Top wires that touch a block's own wires inside the block's pin openings.

A block's view closes every layer that it uses over its whole area, but opens
the top layers around each pin on its south edge (flow/scripts/open_pins.tcl),
so that the top's wire can reach the pin. The block's own wires of other nets
may run through those openings, and the view does not show them: a top wire
laid there touches them in the merged layout although the router sees no
fault. This finds, from the top's DEF and the block's routed DEF, the block's
wires of other nets inside each opening (the keep-outs, in the top's
coordinates) and every top net with a wire on the same layer that touches a
keep-out or comes nearer than the layer's spacing.

It prints one line a keep-out ('keepout LAYER X1 Y1 X2 Y2', in the top's
database units) and one a net that must be routed again ('intruder NET'), and
a summary line. With --expect-none it fails if any net is found.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from metal_eco import Def, plain, read_lef, wire_rects  # noqa: E402


def fail(message):
    sys.exit(f"opening intruders: {message}")


def read_spacing(paths):
    spacing = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^LAYER (\w+)\n(.*?)^END \1", text, re.S | re.M):
            found = re.search(r"^\s*SPACING ([0-9.]+) ;", match.group(2), re.M)
            if found and re.search(r"TYPE ROUTING", match.group(2)):
                spacing[match.group(1)] = float(found.group(1))
    return spacing


def def_vias(design):
    """The DEF's own vias as {name: [(layer, x1, y1, x2, y2)]} in microns."""
    text = "\n".join(design.lines)
    start = text.find("\nVIAS ")
    if start < 0:
        return {}
    end = text.index("\nEND VIAS", start)
    vias = {}
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = entry.split()[0]
        body = " ".join(entry.split())
        rects = [(layer, *(int(v) / design.units for v in values))
                 for layer, *values in re.findall(
                     r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)]
        if not rects and "+ VIARULE" in body:
            def numbers(key, count):
                found = re.search(r"\+ " + key + r"((?: -?\d+){%d})" % count, body)
                return [int(v) for v in found.group(1).split()] if found else None
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
            cut = numbers("CUTSIZE", 2)
            gap = numbers("CUTSPACING", 2)
            enclosure = numbers("ENCLOSURE", 4)
            rowcol = numbers("ROWCOL", 2) or [1, 1]
            if not (layers and cut and gap and enclosure):
                fail(f"cannot read the via {name}")
            rows, cols = rowcol
            half_w = (cols * cut[0] + (cols - 1) * gap[0]) / 2
            half_h = (rows * cut[1] + (rows - 1) * gap[1]) / 2
            for layer, ex, ey in ((layers.group(1), enclosure[0], enclosure[1]),
                                  (layers.group(3), enclosure[2], enclosure[3])):
                rects.append((layer, -(half_w + ex) / design.units, -(half_h + ey) / design.units,
                              (half_w + ex) / design.units, (half_h + ey) / design.units))
        if not rects:
            fail(f"cannot read the via {name}")
        vias[name] = rects
    return vias


def special_rects(design, vias, layers):
    """Rectangles of the special nets' wiring on the given layers, in DEF units."""
    text = "\n".join(design.lines)
    start = text.find("\nSPECIALNETS ")
    if start < 0:
        return []
    end = text.index("\nEND SPECIALNETS", start)
    rects = []
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        net = plain(entry.split()[0])
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            words = statement.split()
            if len(words) < 2 or not re.match(r"^\d+$", words[1]):
                continue
            layer, width = words[0], int(words[1])
            half = width // 2
            point = None
            for token in re.findall(r"\(\s*[-0-9*]+\s+[-0-9*]+(?:\s+[-0-9]+)?\s*\)|\S+", statement)[2:]:
                if token.startswith("("):
                    values = token.strip("()").split()
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    if point is not None and (x, y) != point and layer in layers:
                        if x == point[0]:
                            rects.append((net, layer, x - half, min(y, point[1]), x + half, max(y, point[1])))
                        else:
                            rects.append((net, layer, min(x, point[0]), y - half, max(x, point[0]), y + half))
                    point = (x, y)
                elif token in vias and point is not None:
                    for via_layer, x1, y1, x2, y2 in vias[token]:
                        if via_layer in layers:
                            rects.append((net, via_layer, point[0] + round(x1 * design.units),
                                          point[1] + round(y1 * design.units),
                                          point[0] + round(x2 * design.units),
                                          point[1] + round(y2 * design.units)))
    return rects


def net_rects(design, widths, vias, layers, keep=None):
    """(net, layer, x1, y1, x2, y2) of the regular nets' wiring on the given layers."""
    rects = []
    for name in design.order:
        entry = design.nets[name]
        text = "\n".join(entry)
        if "ROUTED" not in text or not any(f" {layer} " in text for layer in layers):
            continue
        _, _, routing = Def.split_entry(entry)
        routing = routing.split(";")[0] + ";"
        routing = re.sub(r"\+ (?:USE|SOURCE|WEIGHT|NONDEFAULTRULE|SHIELDNET|PROPERTY)\s+\S+", "", routing)
        for layer, x1, y1, x2, y2 in wire_rects(routing, widths, vias, design.units, 0):
            if layer in layers and (keep is None or keep(x1, y1, x2, y2)):
                rects.append((name, layer, x1, y1, x2, y2))
    return rects


def openings(lef_text, block, layers):
    """{layer: [(x1, y1, x2, y2)]}: the gaps of the view's band of obstructions on its south edge, in microns."""
    macro = re.search(r"^MACRO %s\n(.*?)^END %s" % (block, block), lef_text, re.S | re.M)
    if not macro:
        fail(f"no MACRO {block} in the view")
    body = macro.group(1)
    width = float(re.search(r"SIZE ([0-9.]+) BY", body).group(1))
    obs = body[body.index("OBS"):] if "OBS" in body else fail("the view has no obstructions")
    band = {layer: [] for layer in layers}
    layer = None
    for line in obs.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if found and layer in band:
            x1, y1, x2, y2 = map(float, found.groups())
            if y1 < 0.1 and y2 < 1.0:
                band[layer].append((x1, y1, x2, y2))
    gaps = {}
    for layer, rects in band.items():
        rects.sort()
        found = []
        edge = 0.0
        for x1, y1, x2, y2 in rects:
            if x1 > edge:
                found.append((edge, min(r[1] for r in rects), x1, max(r[3] for r in rects)))
            edge = max(edge, x2)
        if edge < width:
            found.append((edge, min(r[1] for r in rects), width, max(r[3] for r in rects)))
        gaps[layer] = found
    pins = {}
    for match in re.finditer(r"PIN (\S+)\n(.*?)END \1", body, re.S):
        shape = re.search(r"LAYER M5 ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", match.group(2))
        if shape and float(shape.group(2)) == 0.0:
            pins[match.group(1)] = (float(shape.group(1)) + float(shape.group(3))) / 2
    return width, gaps, pins


def overlap(a, b, margin=0):
    return a[0] < b[2] + margin and b[0] < a[2] + margin and a[1] < b[3] + margin and b[1] < a[3] + margin


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--top", required=True, help="the top's DEF")
    parser.add_argument("--block", required=True, help="the block's master name")
    parser.add_argument("--block-def", required=True, help="the block's routed DEF")
    parser.add_argument("--block-lef", required=True, help="the block's view")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--layers", nargs="+", default=["M5", "M6"])
    parser.add_argument("--expect-none", action="store_true")
    args = parser.parse_args()

    widths, vias, _, _ = read_lef(args.lef)
    spacing = read_spacing(args.lef)
    for layer in args.layers:
        if layer not in widths or layer not in spacing:
            fail(f"the LEFs give no width or spacing for {layer}")
    lef_text = open(args.block_lef).read()
    width, gaps, pins = openings(lef_text, args.block, args.layers)

    block = Def(args.block_def)
    if not block.units:
        fail("the block's DEF has no units")
    block_vias = dict(vias)
    block_vias.update(def_vias(block))
    pin_net = {}
    text = "\n".join(block.lines)
    for name, net in re.findall(r"^\s*- (\S+) \+ NET (\S+)", text[text.index("\nPINS "):text.index("\nEND PINS")], re.M):
        pin_net[plain(name)] = plain(net)
    band_top = max((g[3] for layer in gaps for g in gaps[layer]), default=0) * block.units
    inside = net_rects(block, widths, block_vias, args.layers, keep=lambda x1, y1, x2, y2: y1 < band_top)
    inside += [r for r in special_rects(block, block_vias, args.layers) if r[3] < band_top]

    # KEEP-OUTS IN THE BLOCK'S COORDINATES
    local = []
    for layer in args.layers:
        for gx1, gy1, gx2, gy2 in gaps[layer]:
            box = tuple(round(v * block.units) for v in (gx1, gy1, gx2, gy2))
            owners = [pin for pin, centre in pins.items() if gx1 < centre < gx2]
            own = {pin_net.get(pin) for pin in owners}
            for net, rect_layer, x1, y1, x2, y2 in inside:
                if rect_layer != layer or net in own or not overlap((x1, y1, x2, y2), box):
                    continue
                local.append((layer, max(x1, box[0]), max(y1, box[1]), min(x2, box[2]), min(y2, box[3])))

    # IN THE TOP'S COORDINATES
    top = Def(args.top)
    scale = top.units / block.units
    size = round(width * block.units)
    keepouts = []
    instances = [c for c in top.components.values() if c[1] == args.block]
    for name, master, x0, y0, orient in instances:
        for layer, x1, y1, x2, y2 in local:
            if orient == "N":
                box = (x1, y1, x2, y2)
            elif orient == "FN":
                box = (size - x2, y1, size - x1, y2)
            else:
                fail(f"{plain(name)} is placed {orient}, which this reads not")
            keepouts.append((layer, round(x0 + box[0] * scale), round(y0 + box[1] * scale),
                             round(x0 + box[2] * scale), round(y0 + box[3] * scale)))

    top_vias = dict(vias)
    top_vias.update(def_vias(top))
    low = min((k[2] for k in keepouts), default=0) - top.units
    high = max((k[4] for k in keepouts), default=0) + top.units
    wires = net_rects(top, widths, top_vias, args.layers, keep=lambda x1, y1, x2, y2: y2 > low and y1 < high) if keepouts else []
    intruders = {}
    for net, layer, x1, y1, x2, y2 in wires:
        margin = round(spacing[layer] * top.units)
        for k_layer, kx1, ky1, kx2, ky2 in keepouts:
            if k_layer == layer and overlap((x1, y1, x2, y2), (kx1, ky1, kx2, ky2), margin):
                intruders.setdefault(net, (layer, kx1 / top.units, ky1 / top.units))
                break

    for layer, x1, y1, x2, y2 in keepouts:
        print(f"keepout {layer} {x1} {y1} {x2} {y2}")
    for net, (layer, x, y) in sorted(intruders.items()):
        print(f"intruder {net}")
        print(f"opening intruders: {net} on {layer} at ({x:.3f}, {y:.3f})", file=sys.stderr)
    print(f"opening intruders: {len(instances)} copies of {args.block}, {len(local)} keep-outs each, "
          f"{len(intruders)} top nets touching them", file=sys.stderr)
    if args.expect_none and intruders:
        sys.exit(1)


if __name__ == "__main__":
    main()
