#!/bin/bash
# Runs the flat timing check on each case: a good case must pass with its
# fragment on one of the check's lines, and every other case must fail with
# its own reason on the last.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/flat
lib=${FLAT_LIB_DIR:-/opt/orfs/flow/platforms/asap7/lib/NLDM}
if [ -z "${FLAT_TOOL:-}" ]; then
    echo "FLAT_TOOL is not set (make flat-cases sets it)"
    exit 1
fi
reports=build/flat/cases
mkdir -p $reports
passed=0
failed=0

while read -r line; do
    eval "words=($line)"
    expected=${words[0]}
    fragment=${words[1]}
    settings=("${words[@]:2}")
    output=$(env FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP=flat_top FLAT_BLOCK=flat_block \
        FLAT_INSTANCES="u_part0 u_part1 u_part2 u_part3 u_part4 u_part5" \
        FLAT_LIBS="$lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
        FLAT_TOP_NETLIST=$cases/top.v FLAT_BLOCK_NETLIST=$cases/block.v \
        FLAT_TOP_SPEF=$cases/top.spef FLAT_BLOCK_SPEF=$cases/block.spef FLAT_SDC=$cases/flat_top.func.sdc \
        NO_SPEF=0 FLAT_CLOCK_TREE=1 FLAT_UNANNOTATED=0 FLAT_PHYSICAL_CELLS="TAPCELL_*" FLAT_REPORTS=$reports \
        FLAT_INTERFACES="{{data in} in din} {{data out} out dout}" \
        "${settings[@]}" \
        $FLAT_TOOL -exit -no_init -no_splash -threads ${FLAT_THREADS:-1} scripts/flat_timing.tcl 2>&1)
    status=$?
    lines=$(grep '^flat ' <<<"$output")
    result=$(tail -1 <<<"$lines")
    if [ "$expected" = pass ]; then
        good=$([ $status -eq 0 ] && grep -qF -- "$fragment" <<<"$lines" && echo 1 || echo 0)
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
