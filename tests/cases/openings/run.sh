#!/bin/bash
# Runs the pin-opening check (scripts/opening_intruders.py) on a small case:
# a block with two south-edge pins, whose own wire of pin pb runs on M6 through
# pa's opening, placed N and FN. The clean top must pass; in the bad one a
# wire on that M6 inside the N copy's opening and one 28 nm from it in the FN
# copy's (M6 spacing 32 nm) must both be found.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/openings
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef/asap7_tech_1x_201209.lef
bad=0
check() {
    python3 scripts/opening_intruders.py --top "$1" --block blk --block-def $cases/block.def \
        --block-lef $cases/block.lef --lef "$lef" --expect-none
}

if output=$(check $cases/top_clean.def 2>&1); then
    echo "ok   the clean top passes"
else
    echo "BAD  the clean top fails: $output"
    bad=1
fi
echo "$output" | sed 's/^/     /'

output=$(check $cases/top_bad.def 2>&1)
status=$?
echo "$output" | sed 's/^/     /'
if [ $status -ne 0 ] && [ "$(grep '^intruder' <<<"$output" | sort | tr '\n' ' ')" = "intruder jog_n intruder near_fn " ]; then
    echo "ok   the bad top fails on jog_n (N copy) and near_fn (FN copy) alone"
else
    echo "BAD  the bad top: exit $status"
    bad=1
fi
exit $bad
