#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tomllib


def load_config(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        with open(name, "rb") as handle:
            part = tomllib.load(handle)
        for key, value in part.items():
            if isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = config[key] + value
            elif isinstance(value, dict) and isinstance(config.get(key), dict):
                merged = dict(value)
                for inner, item in config[key].items():
                    if isinstance(item, list) and isinstance(merged.get(inner), list):
                        merged[inner] = merged[inner] + item
                    else:
                        merged[inner] = item
                config[key] = merged
            elif key not in config:
                config[key] = value
    return config


# LIMITS
# The first clock entry that names the clock and the mode binds.
def clock_limit(config, clock, mode):
    for entry in config.get("timing", {}).get("clock", []):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if not any(fnmatch.fnmatchcase(clock, name) for name in names):
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if "uncertainty_ns" in entry:
            hold, setup = entry["uncertainty_ns"]
            return 1000.0 * hold, 1000.0 * setup
    return None


# SESSION
# One timer session a mode: libraries, netlist, the mode's constraint files in
# order, then the worst setup and hold path from each clock into the copies'
# input pins.
SESSION = """\
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_verilog {netlist}
link_design {top}
# Each set_clock_uncertainty is noted with the sides it gives and the objects,
# or the clock pair, that it names, and then run as written.
rename set_clock_uncertainty view_check_set_clock_uncertainty
proc view_check_name {{object}} {{
  if {{[catch {{get_full_name $object}} name]}} {{ return $object }}
  return $name
}}
proc set_clock_uncertainty {{args}} {{
  set sides {{}}
  set pair {{}}
  set positional {{}}
  for {{set i 0}} {{$i < [llength $args]}} {{incr i}} {{
    set arg [lindex $args $i]
    switch -- $arg {{
      -setup - -hold {{ lappend sides [string range $arg 1 end] }}
      -rise - -fall {{}}
      -from - -to - -rise_from - -fall_from - -rise_to - -fall_to {{
        incr i
        set names {{}}
        foreach object [lindex $args $i] {{ lappend names [view_check_name $object] }}
        lappend pair "$arg [lsort $names]"
      }}
      default {{ lappend positional $arg }}
    }}
  }}
  if {{![llength $sides]}} {{ set sides {{setup hold}} }}
  if {{[llength $pair]}} {{
    set keys [list "inter-clock [join [lsort $pair] {{ }}]"]
  }} elseif {{[llength $positional] == 2}} {{
    set keys {{}}
    foreach object [lindex $positional 1] {{ lappend keys [view_check_name $object] }}
  }} else {{
    puts "VIEWCHECK unread set_clock_uncertainty $args"
    set keys {{}}
  }}
  foreach key $keys {{
    foreach side $sides {{ puts "VIEWCHECK uncertainty $side $key" }}
  }}
  uplevel 1 [list view_check_set_clock_uncertainty {{*}}$args]
}}
foreach sdc {{{sdcs}}} {{ read_sdc $sdc }}
set inputs {{}}
foreach pin [get_pins -quiet {instances}] {{
  if {{[get_property $pin direction] eq "input"}} {{ lappend inputs $pin }}
}}
if {{![llength $inputs]}} {{
  puts "VIEWCHECK none"
  exit 1
}}
foreach clock [all_clocks] {{
  set launch [get_full_name $clock]
  foreach side {{max min}} {{
    set paths [find_timing_paths -from $clock -path_delay $side -to $inputs -group_path_count 1]
    if {{![llength $paths]}} continue
    set end [get_full_name [get_property [lindex $paths 0] endpoint]]
    puts "VIEWCHECK endpoint $side $launch $end"
    report_checks -from $clock -path_delay $side -to [get_pins $end] -format full -digits 2 > {report}.$launch.$side.rpt
  }}
}}
"""

UNCERTAINTY = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+(?:inter-clock|clock) uncertainty\s*$")
CLOCK_EDGE = re.compile(r"^\s*\S+\s+\S+\s+clock (\S+) \((rise|fall) edge\)\s*$")


def read_report(path):
    """Uncertainty of the capture side and the capture clock of one report."""
    if not os.path.exists(path):
        return None, None, "no report"
    lines = open(path).read().splitlines()
    if not any(line.strip().endswith(("slack (MET)", "slack (VIOLATED)")) for line in lines):
        return None, None, "no slack line"
    # The capture half starts after the data arrival line.
    try:
        start = next(i for i, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    except StopIteration:
        return None, None, "no data arrival line"
    uncertainty = 0.0
    clock = None
    for line in lines[start + 1:]:
        found = CLOCK_EDGE.match(line)
        if found and clock is None:
            clock = found.group(1)
        found = UNCERTAINTY.match(line)
        if found:
            uncertainty = abs(float(found.group(1)))
    return uncertainty, clock, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--libs", required=True, help="cell libraries of the slow corner")
    parser.add_argument("--netlist", help="default: the configuration's synthesized netlist")
    parser.add_argument("--top", help="default: the design's top")
    parser.add_argument("--instances", default="u_part*/*")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--sdc", action="append", default=[], metavar="FROM=TO",
                        help="read TO in place of the mode file FROM")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    config = load_config(args.config)
    netlist = args.netlist or config["files"]["synth"]
    top = args.top
    if top is None:
        with open(config["design"]) as handle:
            top = json.load(handle)["top"]
    libs = args.libs.split()
    for macro in config.get("macro", []):
        views = macro.get("lib", {})
        view = views.get("slow") or views.get("typical")
        if view:
            libs.append(view)
    swaps = dict(item.split("=", 1) for item in args.sdc)
    for path in libs + [netlist]:
        if not os.path.exists(path):
            print(f"view uncertainty: missing {path}")
            return 1

    os.makedirs(args.out, exist_ok=True)
    failures = 0
    modes = config.get("mode", [])
    if not modes:
        print("view uncertainty: no modes in the configuration")
        return 1
    for mode in modes:
        name = mode["name"]
        limit = clock_limit(config, args.clock, name)
        if limit is None:
            print(f"view uncertainty: {name}: no limit for {args.clock}")
            failures += 1
            continue
        sdcs = [swaps.get(sdc, sdc) for sdc in mode["sdc"]]
        report = os.path.join(args.out, name)
        script = os.path.join(args.out, f"{name}.tcl")
        with open(script, "w") as handle:
            handle.write(SESSION.format(libs=" ".join(libs), netlist=netlist, top=top,
                                        sdcs=" ".join(sdcs), instances=args.instances, report=report))
        log = os.path.join(args.out, f"{name}.log")
        try:
            result = subprocess.run([args.timer, "-no_init", "-no_splash", "-exit", script],
                                    capture_output=True, text=True, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            print(f"view uncertainty: {name}: timer did not finish ({error})")
            failures += 1
            continue
        with open(log, "w") as handle:
            handle.write(result.stdout + result.stderr)
        if result.returncode != 0 or re.search(r"^\[?ERROR", result.stdout + result.stderr, re.M):
            print(f"view uncertainty: {name}: timer failed, see {log}")
            failures += 1
            continue
        # Every object or clock pair that a set_clock_uncertainty names is
        # given both a setup and a hold value.
        for line in re.findall(r"^VIEWCHECK unread (.*)$", result.stdout, re.M):
            print(f"view uncertainty: {name}: {line}: unread")
            failures += 1
        given = {}
        for side, key in re.findall(r"^VIEWCHECK uncertainty (setup|hold) (.+)$", result.stdout, re.M):
            given.setdefault(key, set()).add(side)
        if not given:
            print(f"view uncertainty: {name}: no set_clock_uncertainty read")
            failures += 1
        for key, sides in sorted(given.items()):
            if sides != {"setup", "hold"}:
                print(f"view uncertainty: {name}: {key}: set_clock_uncertainty gives -{min(sides)} alone: FAIL")
                failures += 1
        print(f"view uncertainty: {name}: {len(given)} objects or clock pairs given an uncertainty, "
              f"{sum(1 for sides in given.values() if sides == {'setup', 'hold'})} with both -setup and -hold")
        endpoints = re.findall(r"^VIEWCHECK endpoint (max|min) (\S+) (\S+)$", result.stdout, re.M)
        hold_limit, setup_limit = limit
        for side, label, least in (("max", "setup", setup_limit), ("min", "hold", hold_limit)):
            launches = [(launch, end) for found, launch, end in endpoints if found == side]
            if args.clock not in [launch for launch, _ in launches]:
                print(f"view uncertainty: {name}: no {label} path from {args.clock} into {args.instances}")
                failures += 1
            for launch, end in launches:
                value, clock, problem = read_report(f"{report}.{launch}.{side}.rpt")
                if problem:
                    print(f"view uncertainty: {name}: {label} report from {launch} unread ({problem})")
                    failures += 1
                    continue
                verdict = "pass" if clock == args.clock and value >= least - 1e-6 else "FAIL"
                if verdict == "FAIL":
                    failures += 1
                print(f"view uncertainty: {name}: {label} {value:.2f} ps from {launch} at {end} "
                      f"(capture clock {clock}, at least {least:.2f} ps): {verdict}")
    print(f"view uncertainty: {'FAIL' if failures else 'PASS'} ({failures} misses)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
