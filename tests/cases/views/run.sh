#!/bin/bash
# Runs the view uncertainty check on a small case: with the grade's margin file
# it must pass, and with a file that sets only hold uncertainty on the pins it
# must fail on setup in both modes.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/views
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
out=build/cases/views
bad=0

if scripts/view_uncertainty.py --config $cases/case.toml --libs "$libs" --top case_top --out $out/good; then
    echo "ok   the margin file passes"
else
    echo "BAD  the margin file fails"
    bad=1
fi

output=$(scripts/view_uncertainty.py --config $cases/case.toml --libs "$libs" --top case_top --out $out/hold_only \
    --sdc flow/sdc/ecr_top_fast.views.sdc=$cases/hold_only.views.sdc)
status=$?
echo "$output" | sed 's/^/     /'
if [ $status -ne 0 ] && [ "$(grep -c ': setup 0.00 ps .*: FAIL$' <<<"$output")" = 2 ]; then
    echo "ok   a file with hold alone on the pins fails setup in both modes"
else
    echo "BAD  a file with hold alone on the pins: exit $status"
    bad=1
fi
exit $bad
