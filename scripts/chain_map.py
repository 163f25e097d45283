#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_netlist import NetlistError, cell_outputs  # noqa: E402
from sim_scan import PARTITION, ChainError, compare, read_report, trace_level  # noqa: E402

PARTITION_CLOCK = "core_clk"
CLOCK_BUFFERS = ("BUF", "HB", "INV", "CKINV")
CLOCK_GATES = ("ICG",)


# FLOW REPORT
# Longest hop of each chain at placement, from the chain headers.
def read_hops(path):
    hops = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+): \d+ flops from \S+ to \S+, longest hop ([0-9.]+) um", line)
        if match:
            hops[int(match.group(1))] = float(match.group(2))
    if not hops:
        raise ChainError(f"{path}: no chain headers")
    return hops


# DEF
# Units, die size, the placement of the named components and every pin's centre.
def read_def(path, wanted):
    units = None
    die = None
    components = {}
    pins = {}
    section = None
    entry = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("PINS "):
                    section = "pins"
                elif line.startswith(("SPECIALNETS", "NETS")):
                    break
                continue
            if line.startswith("END "):
                section = None
                continue
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            text, entry = entry, ""
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                name = match.group(1).replace("\\", "") if match else None
                if name in wanted:
                    placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
                    if not placed:
                        raise ChainError(f"{path}: {name} is not placed")
                    components[name] = (match.group(2), int(placed.group(1)), int(placed.group(2)), placed.group(3))
            else:
                name = re.match(r"\s*-\s+(\S+)", text).group(1).replace("\\", "")
                layer = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if layer and placed:
                    box = [int(value) for value in layer.groups()]
                    pins[name] = (int(placed.group(1)) + (box[0] + box[2]) / 2,
                                  int(placed.group(2)) + (box[1] + box[3]) / 2)
    if units is None or die is None:
        raise ChainError(f"{path}: no units or die area")
    missing = sorted(set(wanted) - set(components))
    if missing:
        raise ChainError(f"{path}: no placement for {', '.join(missing[:5])}")
    return units, die, components, pins


def edge_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def pin_place(pins, name, units, die):
    if name not in pins:
        raise ChainError(f"pin {name} is not in the DEF")
    x, y = pins[name]
    edge = edge_of((x, y), die)
    along = x if edge in ("north", "south") else y
    return f"{edge}, {along / units:.1f}"


# CLOCKS
# Clock port of a register, traced back through the tree's buffers and gates.
class Clocks:
    def __init__(self, module, outputs, block_ports):
        self.ports = {name for name, (direction, _, _) in module.ports.items() if direction == "input"}
        self.drivers = {}
        self.pins = {}
        for cell, name, pins in module.instances:
            directions = block_ports.get(cell)
            for pin, bits in pins.items():
                if len(bits) == 1:
                    self.pins[(name, pin)] = bits[0]
                if directions is not None:
                    is_output = directions[pin][0] == "output"
                else:
                    is_output = pin in outputs.get(cell, ())
                if is_output:
                    for bit in bits:
                        self.drivers[bit] = (cell, name)
        for target, source in module.assigns:
            for to_net, from_net in zip(target, source):
                self.drivers.setdefault(to_net, ("assign", from_net))

    def of(self, instance, pin="CLK"):
        net = self.pins.get((instance, pin))
        for _ in range(64):
            if net is None:
                break
            if net in self.ports:
                return net
            cell, name = self.drivers.get(net, (None, None))
            if cell == "assign":
                net = name
            elif cell is not None and cell.startswith(CLOCK_BUFFERS):
                net = self.pins.get((name, "A"))
            elif cell is not None and cell.startswith(CLOCK_GATES):
                net = self.pins.get((name, "CLK"))
            else:
                break
        raise ChainError(f"no clock port reaches {instance}")


# SEGMENTS
# A chain as a list of segments in shift order: partition chains, runs of top
# flops on one clock, and lockup latches.
def segments(hops, block_chains, clocks):
    result = []
    for kind, name, inner in hops:
        if kind == "block":
            result.append({"kind": "partition", "name": name, "chain": inner, "flops": block_chains[inner],
                           "clock": clocks.of(name, PARTITION_CLOCK)})
        elif kind == "latch":
            result.append({"kind": "latch", "name": name, "clock": clocks.of(name)})
        else:
            clock = clocks.of(name)
            last = result[-1] if result else None
            if last and last["kind"] == "top" and last["clock"] == clock:
                last["flops"] += 1
            else:
                result.append({"kind": "top", "clock": clock, "flops": 1})
    return result


def where(x, partitions):
    ordered = sorted(partitions.items(), key=lambda item: item[1][0])
    gaps = [(ordered[i][1][1], ordered[i + 1][1][0], ordered[i][0], ordered[i + 1][0]) for i in range(len(ordered) - 1)]
    spine = max(gaps, key=lambda gap: gap[1] - gap[0]) if gaps else None
    for left, right, west, east in gaps:
        if left <= x < right:
            if (left, right, west, east) == spine:
                return "spine"
            return f"channel {west} to {east}"
    for name, (left, right) in ordered:
        if left <= x < right:
            return f"over {name}"
    if ordered and x >= ordered[-1][1][1]:
        return "east column"
    return "west margin"


# TABLES
def latch_cells(segment, latch_places):
    x, y, place = latch_places[segment["name"]]
    return [f"``{segment['name']}`` ({segment['clock']})", f"{place} ({x:.1f}, {y:.1f})"]


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        first = True
        for cell in row:
            lines.append((("   * - " if first else "     - ") + str(cell)).rstrip())
            first = False
    lines.append("")
    return lines


def render(args, part_hops, part_traced, part_pins, top_chains, latch_places, top_pins, top_total):
    lines = [
        f".. Generated by scripts/chain_map.py (make chain-map) from {args.partition_report},",
        f"   {args.top_report}, the final netlists and DEFs. Edit the generator, not this file.",
        "",
        "This map is generated by ``scripts/chain_map.py`` from the flow's chain reports and the final "
        "netlists and layouts of both levels, so it follows the current layout. Run ``make chain-map`` "
        "to refresh it.",
        "",
        "Partition chains",
        "~~~~~~~~~~~~~~~~",
        "",
        "A pin is given by its edge and its distance from the south or west end of that edge. Edges are in the "
        "partition's own frame, as placed east of the spine. West of the spine the partition is mirrored, "
        "so its west edge faces the spine at both places. The longest hop is measured between cell "
        "centres at placement.",
        "",
    ]
    rows = []
    for chain, (_, length, inverted) in enumerate(part_traced):
        rows.append([chain, f"``scan_in[{chain}]`` ({part_pins[f'scan_in[{chain}]']})",
                     f"``scan_out[{chain}]`` ({part_pins[f'scan_out[{chain}]']})",
                     f"{length:,}", "yes" if inverted else "no", f"{part_hops[chain]:.1f}"])
    lines += list_table(["Chain", "Scan in (edge, um)", "Scan out (edge, um)", "Flops", "Inverts", "Longest hop (um)"],
                        rows)

    lines += [
        "Top-level chains",
        "~~~~~~~~~~~~~~~~",
        "",
        f"The top has {len(top_chains)} chains of {min(c['length'] for c in top_chains):,} to "
        f"{max(c['length'] for c in top_chains):,} flops, {top_total:,} in all. Pins are given as for the "
        "partition. A chain inverts when it passes an odd number of flops, since every scan flop shifts "
        "out of its inverted output.",
        "",
    ]
    rows = []
    for chain in top_chains:
        parts = [s for s in chain["segments"] if s["kind"] == "partition"]
        latches = [s for s in chain["segments"] if s["kind"] == "latch"]
        if parts:
            route = f"{parts[0]['name']} to {parts[-1]['name']}"
        else:
            route = "top flops only"
        number = chain["chain"]
        rows.append([number, f"``scan_in[{number}]`` ({top_pins[f'scan_in[{number}]']})",
                     f"``scan_out[{number}]`` ({top_pins[f'scan_out[{number}]']})",
                     f"{chain['length']:,}", "yes" if chain["inverted"] else "no", route, len(latches)])
    lines += list_table(["Chain", "Scan in (edge, um)", "Scan out (edge, um)", "Flops", "Inverts", "Passes",
                         "Lockup latches"], rows)

    lines += [
        "Segments in shift order",
        "~~~~~~~~~~~~~~~~~~~~~~~",
        "",
        "Each row is one segment of a chain, from its scan input to its scan output, with the lockup "
        "latch (``DLLx1``) that passes its last bit to the next segment. A latch is transparent while its "
        "clock is low. Its place is the lower left corner of the cell in the top's layout.",
        "",
    ]
    rows = []
    for chain in top_chains:
        parts = chain["segments"]
        step = 0
        for index, segment in enumerate(parts):
            if segment["kind"] == "latch":
                if index == 0 or parts[index - 1]["kind"] == "latch":
                    step += 1
                    rows.append([chain["chain"], step, "none", "", ""] + latch_cells(segment, latch_places))
                continue
            step += 1
            clock = segment["clock"]
            if segment["kind"] == "partition":
                text = f"``{segment['name']}`` chain {segment['chain']}"
            else:
                between = any(s["kind"] == "partition" for s in parts[:index]) and \
                    any(s["kind"] == "partition" for s in parts[index + 1:])
                text = "spine segment" if between else "top flops"
            following = parts[index + 1] if index + 1 < len(parts) else None
            latch = latch_cells(following, latch_places) if following and following["kind"] == "latch" else ["", ""]
            rows.append([chain["chain"], step, text, f"{segment['flops']:,}", clock] + latch)
    lines += list_table(["Chain", "Step", "Segment", "Flops", "Clock", "Lockup latch after it (clock)",
                         "Latch place (um)"], rows, [6, 5, 18, 7, 10, 34, 20])

    missing = [hop for chain in top_chains for hop in chain["unlatched"]]
    if missing:
        lines += ["Hops between clock domains without a lockup latch:", ""]
        lines += [f"- chain {chain}: {first} to {second}" for chain, first, second in missing]
        lines.append("")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain map as a reStructuredText table.")
    parser.add_argument("--partition-report", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--cells", required=True, help="folder of the cell models")
    parser.add_argument("--top", default="ecr_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        for path in (args.partition_report, args.partition_netlist, args.partition_def,
                     args.top_report, args.top_netlist, args.top_def):
            if not Path(path).is_file():
                raise ChainError(f"missing input {path}")
        cells = sorted(Path(args.cells).glob("*.v"))
        if not cells:
            raise ChainError(f"no cell models in {args.cells}")
        outputs = cell_outputs(cells)
        outputs["fakeregfile_128x64"] = {"rdata_out"}

        # PARTITION
        block, part_traced = trace_level(args.partition_netlist, PARTITION, outputs, {}, {})
        problems = compare(PARTITION, part_traced, read_report(args.partition_report))
        part_hops = read_hops(args.partition_report)
        units, part_die, _, pins = read_def(args.partition_def, set())
        part_pins = {}
        for chain in range(len(part_traced)):
            for name in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
                part_pins[name] = pin_place(pins, name, units, part_die)
        block_chains = {chain: (length, inverted) for chain, (_, length, inverted) in enumerate(part_traced)}

        # TOP
        block_ports = {PARTITION: block.ports}
        module, top_traced = trace_level(args.top_netlist, args.top, outputs, block_chains, block_ports)
        problems += compare(args.top, top_traced, read_report(args.top_report))
        if problems:
            raise ChainError("; ".join(problems))
        clocks = Clocks(module, outputs, block_ports)
        lengths = {chain: length for chain, (length, _) in block_chains.items()}
        top_chains = []
        wanted = {name for cell, name, _ in module.instances if cell == PARTITION}
        for chain, (hops, length, inverted) in enumerate(top_traced):
            parts = segments(hops, lengths, clocks)
            unlatched = []
            previous = None
            for segment in parts:
                clock = segment["clock"]
                if segment["kind"] == "latch":
                    previous = None
                    continue
                if previous is not None and previous != clock:
                    unlatched.append((chain, previous, clock))
                previous = clock
            top_chains.append({"chain": chain, "length": length, "inverted": inverted,
                               "segments": parts, "unlatched": unlatched})
            wanted |= {segment["name"] for segment in parts if segment["kind"] == "latch"}

        units, die, components, pins = read_def(args.top_def, wanted)
        partitions = {}
        for name, (master, x, _, _) in components.items():
            if master == PARTITION:
                partitions[name] = (x, x + part_die[2] - part_die[0])
        latch_places = {}
        for name, (master, x, y, _) in components.items():
            if master != PARTITION:
                latch_places[name] = (x / units, y / units, where(x, partitions))
        top_pins = {}
        for chain in range(len(top_traced)):
            for name in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
                top_pins[name] = pin_place(pins, name, units, die)
        top_total = sum(length for _, length, _ in top_traced)
    except (ChainError, NetlistError, OSError, KeyError, ValueError) as error:
        print(f"chain map: FAIL {error}")
        return 1

    text = render(args, part_hops, part_traced, part_pins, top_chains, latch_places, top_pins, top_total)
    Path(args.out).write_text(text)
    print(f"chain map: {len(part_traced)} partition chains, {len(top_chains)} top chains, "
          f"{sum(1 for c in top_chains for s in c['segments'] if s['kind'] == 'latch')} lockup latches, "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
