#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# A run passes only on exit 0 with its closing line saying every check passed.
parser = argparse.ArgumentParser(description="Judge a simulation log by its exit status and closing line.")
parser.add_argument("name", help="word before the colon of the closing line, such as 'scan shift'")
parser.add_argument("status", type=int, help="exit status of the simulator")
parser.add_argument("log")
parser.add_argument("--count", type=int, help="checks that must have passed")
args = parser.parse_args()

log = Path(args.log)
text = log.read_text(errors="replace") if log.is_file() else ""
closing = re.findall(rf"^{re.escape(args.name)}: (\d+) passed, (\d+) failed$", text, re.M)
problems = []
if not log.is_file():
    problems.append(f"no log {log}")
elif not closing:
    problems.append(f"no closing line '{args.name}: N passed, N failed' in {log}")
if args.status != 0:
    problems.append(f"the simulator exited with {args.status}")
if closing:
    passed, failed = (int(n) for n in closing[-1])
    if failed:
        problems.append(f"{failed} checks failed")
    if args.count is not None and passed != args.count:
        problems.append(f"{passed} checks passed, {args.count} expected")

if problems:
    for line in text.splitlines()[-15:]:
        print(f"  {line}")
    print(f"{args.name}: FAIL ({'; '.join(problems)})")
    sys.exit(1)
print(f"{args.name}: PASS ({closing[-1][0]} checks, {log})")
