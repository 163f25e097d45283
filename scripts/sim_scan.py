#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_netlist import NetlistError, cell_outputs, read_netlist  # noqa: E402

PARTITION = "ecr_partition"
INVERTING = ("INV", "CKINV")
PASSING = ("BUF", "HB", "INV", "CKINV")
SELECT = ("AO22",)


class ChainError(Exception):
    pass


# CONNECTIVITY
class Graph:
    def __init__(self, module, outputs, block_ports):
        self.module = module
        self.cells = {}
        self.sinks = {}
        self.pin_nets = {}
        self.assigned = {}
        for cell, name, pins in module.instances:
            self.cells[name] = cell
            directions = block_ports.get(cell)
            for pin, bits in pins.items():
                for offset, net in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 and (directions is None or directions[pin][1] is None) \
                        else f"{pin}[{len(bits) - 1 - offset}]"
                    self.pin_nets[(name, pin_bit)] = net
                    if directions is not None:
                        is_output = directions[pin][0] == "output"
                    else:
                        if cell not in outputs:
                            raise ChainError(f"no model of cell {cell}")
                        is_output = pin in outputs[cell]
                    if not is_output:
                        self.sinks.setdefault(net, []).append((name, pin_bit))
        for target, source in module.assigns:
            for to_net, from_net in zip(target, source):
                self.assigned.setdefault(from_net, []).append(to_net)

    def net(self, instance, pin):
        net = self.pin_nets.get((instance, pin))
        if net is None:
            raise ChainError(f"{instance} has no connection on {pin}")
        return net

    # Scan sinks reached from a net through buffers and inverters.
    def next_hops(self, start, ends):
        found = []
        stack = [(start, False)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ends:
                found.append(("port", net, None, inverted))
            for to_net in self.assigned.get(net, []):
                stack.append((to_net, inverted))
            for instance, pin in self.sinks.get(net, []):
                cell = self.cells[instance]
                if cell.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance, "QN", inverted))
                elif cell.startswith("DLL") and pin == "D":
                    found.append(("latch", instance, "Q", inverted))
                elif cell == PARTITION and pin.startswith("scan_in["):
                    found.append(("block", instance, pin, inverted))
                elif cell.startswith(SELECT) and pin == "A2":
                    # The spine segment's select passes A2 while scan enable is high.
                    output = self.pin_nets.get((instance, "Y"))
                    if output is not None:
                        stack.append((output, inverted))
                elif cell.startswith(PASSING) and pin == "A":
                    # A buffer left without a load by the placer has no output net.
                    output = self.pin_nets.get((instance, "Y"))
                    if output is not None:
                        stack.append((output, inverted != cell.startswith(INVERTING)))
        return found


# Hops of one chain, its length in flops and whether it inverts.
def trace_chain(graph, chain, chains, block_chains):
    ends = {f"scan_out[{c}]" for c in range(chains)}
    net = f"scan_in[{chain}]"
    hops = []
    length = 0
    inverted = False
    while True:
        found = graph.next_hops(net, ends)
        if len(found) != 1:
            where = hops[-1][1] if hops else f"scan_in[{chain}]"
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
            raise ChainError(f"chain {chain}: after {where} the scan path reaches {names}")
        kind, name, pin, hop_inverted = found[0]
        inverted ^= hop_inverted
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ChainError(f"chain {chain} ends at {name}")
            return hops, length, inverted
        if len(hops) > 100000:
            raise ChainError(f"chain {chain} does not end")
        if kind == "flop":
            length += 1
            inverted = not inverted
            hops.append((kind, name, None))
            net = graph.net(name, "QN")
        elif kind == "latch":
            hops.append((kind, name, None))
            net = graph.net(name, "Q")
        else:
            inner = int(re.search(r"\[(\d+)\]", pin).group(1))
            inner_length, inner_inverted = block_chains[inner]
            length += inner_length
            inverted ^= inner_inverted
            hops.append((kind, name, inner))
            net = graph.net(name, f"scan_out[{inner}]")


# FLOW REPORT
def read_report(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"chain (\d+): (\d+) flops from (\S+) to (\S+),", line)
        if match:
            current = int(match.group(1))
            chains[current] = {"count": int(match.group(2)), "head": match.group(3), "names": []}
        elif line.startswith("  ") and current is not None:
            chains[current]["names"].append(re.sub(r"\\(.)", r"\1", line.strip()))
        elif line.strip():
            raise ChainError(f"{path}: cannot read {line!r}")
    if not chains:
        raise ChainError(f"{path}: no chains")
    for number, chain in chains.items():
        if chain["count"] != len(chain["names"]):
            raise ChainError(f"{path}: chain {number} counts {chain['count']} flops and lists {len(chain['names'])}")
    return chains


def trace_level(netlist, top, outputs, block_chains, block_ports):
    modules = read_netlist(netlist)
    if top not in modules:
        raise ChainError(f"{netlist} has no module {top}")
    module = modules[top]
    direction, msb, lsb = module.ports.get("scan_in", (None, None, None))
    if direction != "input" or "scan_out" not in module.ports:
        raise ChainError(f"{top} has no scan_in and scan_out buses")
    count = abs(msb - lsb) + 1
    graph = Graph(module, outputs, block_ports)
    return module, [trace_chain(graph, chain, count, block_chains) for chain in range(count)]


# Traced flops must be the report's, in the report's order.
def compare(level, traced, report):
    problems = []
    if sorted(report) != list(range(len(traced))):
        problems.append(f"{level}: the report has chains {sorted(report)}, the netlist {len(traced)}")
        return problems
    for chain, (hops, length, _) in enumerate(traced):
        flops = [name for kind, name, _ in hops if kind == "flop"]
        names = report[chain]["names"]
        if flops != names:
            first = next((i for i, (a, b) in enumerate(zip(flops, names)) if a != b), min(len(flops), len(names)))
            problems.append(f"{level} chain {chain}: netlist and report differ at flop {first} "
                            f"({len(flops)} flops in the netlist, {len(names)} in the report)")
    return problems


# BENCH FILES
def wrapper(module, chains):
    lines = [
        "module scan_dut (",
        "  input  logic core_clk,",
        "  input  logic fabric_clk,",
        "  input  logic scan_en,",
        "  input  logic test_mode,",
        f"  input  logic [{chains - 1}:0] scan_in,",
        f"  output logic [{chains - 1}:0] scan_out",
        ");",
        "",
        f"  {module.name} u_dut (",
    ]
    driven = {"core_clk", "fabric_clk", "scan_en", "test_mode", "scan_in", "scan_out"}
    connections = []
    for port in module.port_order:
        direction = module.ports[port][0]
        if port in driven:
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    return "\n".join(lines)


def chain_table(traced):
    lengths = ", ".join(str(length) for _, length, _ in traced)
    inverted = ", ".join("1" if inv else "0" for _, _, inv in traced)
    return (f"localparam int CHAINS = {len(traced)};\n"
            f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
            f"localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n"
            f"localparam int LONGEST = {max(length for _, length, _ in traced)};\n")


def main():
    parser = argparse.ArgumentParser(description="Trace scan chains in a netlist and write the shift bench's inputs.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--partition-report")
    parser.add_argument("--cells", required=True, help="folder of the cell models")
    parser.add_argument("--model", required=True, help="SRAM model")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    cells = sorted(Path(args.cells).glob("*.v"))
    try:
        for path in [args.netlist, args.report, args.model, args.bench] + \
                [p for p in (args.partition_netlist, args.partition_report) if p]:
            if not Path(path).is_file():
                raise ChainError(f"missing input {path}")
        if not cells:
            raise ChainError(f"no cell models in {args.cells}")
        outputs = cell_outputs(cells)
        outputs["fakeregfile_128x64"] = {"rdata_out"}
        problems = []
        block_chains = {}
        block_ports = {}
        sources = []
        if args.top != PARTITION:
            if not args.partition_netlist or not args.partition_report:
                raise ChainError("the top needs the partition's netlist and report")
            block, block_traced = trace_level(args.partition_netlist, PARTITION, outputs, {}, {})
            problems += compare(PARTITION, block_traced, read_report(args.partition_report))
            block_chains = {chain: (length, inv) for chain, (_, length, inv) in enumerate(block_traced)}
            block_ports = {PARTITION: block.ports}
            sources.append(args.partition_netlist)
        module, traced = trace_level(args.netlist, args.top, outputs, block_chains, block_ports)
        problems += compare(args.top, traced, read_report(args.report))
    except (ChainError, NetlistError, OSError) as error:
        print(f"scan trace: FAIL {error}")
        return 1

    summary = []
    for chain, (hops, length, inverted) in enumerate(traced):
        blocks = sum(1 for kind, _, _ in hops if kind == "block")
        latches = sum(1 for kind, _, _ in hops if kind == "latch")
        summary.append({"chain": chain, "flops": length, "inverted": inverted, "partitions": blocks, "latches": latches})
        print(f"scan trace: chain {chain}: {length} flops, {blocks} partition chains, {latches} lockup latches, "
              f"{'inverting' if inverted else 'not inverting'}")
    (out / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    (out / "scan_chains.svh").write_text(chain_table(traced))
    (out / "scan_dut.sv").write_text(wrapper(module, len(traced)))
    files = [str(p) for p in cells] + [args.model] + sources + [args.netlist, str(out / "scan_dut.sv"), args.bench]
    (out / "files.f").write_text(f"+incdir+{out}\n" + "\n".join(files) + "\n")
    for problem in problems:
        print(f"scan trace: FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
