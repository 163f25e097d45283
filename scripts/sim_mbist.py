#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_netlist import NetlistError, read_netlist  # noqa: E402

PARTITIONS = 6
BANKS = 8

# The SRAM model takes its macro number from u_partP and u_bankB in its path,
# so both names must survive in the netlists.
parser = argparse.ArgumentParser(description="Check the macro paths of the netlists and list the MBIST bench's files.")
parser.add_argument("--netlist", required=True)
parser.add_argument("--partition-netlist", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--model", required=True)
parser.add_argument("--bench", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

problems = []
cells = sorted(Path(args.cells).glob("*.v"))
for path in (args.netlist, args.partition_netlist, args.model, args.bench):
    if not Path(path).is_file():
        problems.append(f"missing input {path}")
if not cells:
    problems.append(f"no cell models in {args.cells}")

if not problems:
    try:
        top = read_netlist(args.netlist).get("ecr_top")
        partition = read_netlist(args.partition_netlist).get("ecr_partition")
    except (NetlistError, OSError) as error:
        top = partition = None
        problems.append(str(error))
    if top is None or partition is None:
        problems.append("the netlists lack ecr_top or ecr_partition")
    else:
        parts = sorted(name for cell, name, _ in top.instances if cell == "ecr_partition")
        if parts != [f"u_part{p}" for p in range(PARTITIONS)]:
            problems.append(f"partition instances are {parts}")
        macros = [name for cell, name, _ in partition.instances if cell == "fakeregfile_128x64"]
        banks = sorted(int(m.group(1)) for name in macros for m in [re.search(r"u_bank(\d)", name)] if m)
        if len(macros) != BANKS or banks != list(range(BANKS)):
            problems.append(f"macro instances are {sorted(macros)}")
        print(f"mbist netlist: {len(parts)} partitions, macros {', '.join(sorted(macros))}")

if problems:
    for problem in problems:
        print(f"mbist netlist: FAIL {problem}")
    sys.exit(1)
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
files = [str(p) for p in cells] + [args.model, args.partition_netlist, args.netlist, args.bench]
(out / "files.f").write_text("\n".join(files) + "\n")
