#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0  # per rail, at the scaled workload
WORKLOAD_SCALE = 1.25


class Unreadable(Exception):
    pass


# Worst static drop per rail of one level, in percent of its supply.
def level_drops(folder):
    report_path = folder / "report.json"
    try:
        text = report_path.read_bytes()
        report = json.loads(text)
    except (OSError, ValueError) as error:
        raise Unreadable(f"no sign-off report at {report_path} ({error})")
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict) or not ir.get("items"):
        raise Unreadable(f"{report_path} has no ir check with items")

    drops = {}
    supplies = []
    for item in ir["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        net = name[len("drop/"):]
        match = re.match(r"\s*([0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?) %", item.get("text", ""))
        if not match:
            raise Unreadable(f"{report_path}: unparsed drop of {net}: {item.get('text')!r}")
        drops[net] = float(match.group(1))

        # The report gives only the share. Each rail's analysis states its supply,
        # which is 0 V for the ground rail, whose share is also of the power rail.
        log_path = folder / "ir" / f"{net}.log"
        try:
            log = log_path.read_text()
        except OSError as error:
            raise Unreadable(f"no drop log for {net} at {log_path} ({error})")
        supply = re.search(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", log, re.MULTILINE)
        if not supply:
            raise Unreadable(f"{log_path} states no supply voltage")
        supplies.append(float(supply.group(1)))
    if not drops:
        raise Unreadable(f"{report_path} has no drop/NET item in its ir check")
    if max(supplies) <= 0:
        raise Unreadable(f"no drop log under {folder / 'ir'} states a supply above 0 V")
    inputs = report.get("inputs")
    return drops, max(supplies), hashlib.sha256(text).hexdigest(), inputs if isinstance(inputs, dict) else {}


def main():
    parser = argparse.ArgumentParser(description="Adds the partition's and the top's static drop per rail.")
    parser.add_argument("--partition", type=Path, required=True, help="partition's sign-off folder")
    parser.add_argument("--top", type=Path, required=True, help="top's sign-off folder")
    arguments = parser.parse_args()

    try:
        partition, partition_volts, partition_hash, _ = level_drops(arguments.partition)
        top, volts, _, top_inputs = level_drops(arguments.top)
    except Unreadable as error:
        print(f"drop sum: FAIL {error}")
        return 1

    if set(partition) != set(top):
        print(f"drop sum: FAIL the partition reports rails {sorted(partition)} and the top {sorted(top)}")
        return 1
    if abs(partition_volts - volts) > 1e-6:
        print(f"drop sum: FAIL the partition was analyzed at {partition_volts:g} V and the top at {volts:g} V")
        return 1

    # Static drop is linear in current, so the sum at the workload scales directly.
    failed = 0
    limit_mv = LIMIT_PCT / 100 * volts * 1000
    for net in sorted(top):
        total_pct = partition[net] + top[net]
        scaled_mv = total_pct / 100 * volts * 1000 * WORKLOAD_SCALE
        verdict = "PASS" if scaled_mv <= limit_mv else "FAIL"
        if verdict == "FAIL":
            failed += 1
        print(f"drop {net}: partition {partition[net]:.3f}% + top {top[net]:.3f}% = {total_pct:.3f}% at the workload, "
              f"{total_pct * WORKLOAD_SCALE:.3f}% ({scaled_mv:.2f} mV) at {WORKLOAD_SCALE:g} times, "
              f"at most {LIMIT_PCT:g}% ({limit_mv:.2f} mV of {volts:g} V): {verdict}")

    # The top's analysis draws each partition at the power of the partition's own
    # run, so both figures must come from the run that the top read.
    read = [digest for path, digest in top_inputs.items() if path.endswith("report.json")]
    if partition_hash not in read:
        print(f"drop sum: FAIL the top's run read {'another partition report' if read else 'no partition report'}, "
              f"not {arguments.partition / 'report.json'}")
        return 1

    if failed:
        print(f"drop sum: {failed} of {len(top)} rails failed: FAIL")
        return 1
    print(f"drop sum: {len(top)} rails within {LIMIT_PCT:g}%: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
