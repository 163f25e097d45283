#!/bin/sh
set -eu

# Proves a layout netlist equal to the RTL, with the scan outputs taken off
# both and scan enable held low. Usage: tools/equivalence.sh NETLIST STAGES WORK
netlist=$1
stages=$2
work=$3

# The checker refuses paths through a link and inputs in its working folder.
rm -rf "$work"
mkdir -p "$work/inputs"
work=$(realpath "$work")
cp -r "$stages" "$work/inputs/stages"

boxes=""
for box in $SYNTH_BLACKBOXES; do
  boxes="$boxes --blackbox $box"
done
removed=""
cp "$netlist" "$work/inputs/net.v"
for port in $EQUIV_REMOVED_PORTS; do
  removed="$removed --remove-port $port"
  scripts/remove_output.py "$work/inputs/net.v" "$work/inputs/net.v" "$DESIGN" "$port"
done
libs=""
lib_paths=""
for lib in $LIB_FILES; do
  libs="$libs --lib $lib"
  lib_paths="$lib_paths $(realpath "$lib")"
done
gatesyn ref --top "$DESIGN" $libs $boxes $removed --findings "$work/inputs/findings.txt" \
  -o "$work/inputs/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 1; }

quoted() {
  printf "'%s'" "$1"
  shift
  for word in "$@"; do
    printf ", '%s'" "$word"
  done
}
{
  echo "input_paths:"
  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"
  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN'"
  echo "verilog_design2_top: '$DESIGN'"
  echo "liberty_files: [$(quoted $lib_paths)]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$(quoted $EQUIV_CLOCKS)]"
  if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
    echo "control_rule: off"
  fi
  echo "constants: {$EQUIV_CONSTANTS}"
  echo "hints: ['inputs/stages']"
  echo "budget_wall_s: $EQUIV_BUDGET"
  echo "threads: $THREADS"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# Only exit 0 passes: 2 is no answer, which may hide a real difference.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" eqcheck.log | sed 's/.*Verdict: /equivalence: /' | cut -c1-200
exit $status
