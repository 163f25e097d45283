#!/bin/bash
# Runs the clock-pin slew check on each case: a good case must pass, and every
# other case must fail with its own reason.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/clock
lib=${FLAT_LIB_DIR:-/opt/orfs/flow/platforms/asap7/lib/NLDM}
if [ -z "${FLAT_TOOL:-}" ]; then
    echo "FLAT_TOOL is not set (make clock-slew-cases sets it)"
    exit 1
fi
reports=build/clock_slew/cases
mkdir -p $reports
passed=0
failed=0

while read -r line; do
    eval "words=($line)"
    expected=${words[0]}
    fragment=${words[1]}
    settings=("${words[@]:2}")
    output=$(env SLEW_MODE=func SLEW_CORNER=SS SLEW_TOP=clock_top SLEW_BLOCK=clock_block \
        SLEW_INSTANCES="u_part0 u_part1 u_part2 u_part3 u_part4 u_part5" \
        SLEW_LIBS="$lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
        SLEW_TOP_NETLIST=$cases/top.v SLEW_BLOCK_NETLIST=$cases/block.v \
        SLEW_TOP_SPEF=$cases/top.spef SLEW_BLOCK_SPEF=$cases/block.spef \
        SLEW_SDC=$cases/clock_top.func.sdc SLEW_BLOCK_SDC=$cases/clock_block.func.sdc \
        SLEW_PHYSICAL_CELLS="TAPCELL_*" SLEW_REPORTS=$reports \
        "${settings[@]}" \
        $FLAT_TOOL -exit -no_init -no_splash -threads ${FLAT_THREADS:-1} scripts/clock_slew.tcl 2>&1)
    status=$?
    result=$(grep '^clock slew ' <<<"$output" | tail -1)
    if [ "$expected" = pass ]; then
        good=$([ $status -eq 0 ] && grep -qF -- "$fragment" <<<"$result" && echo 1 || echo 0)
    else
        good=$([ $status -ne 0 ] && grep -qF -- "$fragment" <<<"$result" && echo 1 || echo 0)
    fi
    if [ "$good" = 1 ]; then
        passed=$((passed + 1))
        echo "ok   ${settings[*]:-good inputs}: $result"
    else
        failed=$((failed + 1))
        echo "BAD  ${settings[*]:-good inputs}: expected $expected with \"$fragment\", exit $status"
        echo "     ${result:-no result line}"
    fi
done < $cases/cases.txt

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
