#!/bin/bash
# Runs the view uncertainty check on a small case: with the grade's margin file
# it must pass; with a file that sets only hold uncertainty on the pins it must
# fail on setup in both modes; and with a file that gives the pins hold alone
# but the setup value from every clock, which times right, it must fail on the
# pins given one side only.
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
output=$(scripts/view_uncertainty.py --config $cases/case.toml --libs "$libs" --top case_top --out $out/interclock \
    --sdc flow/sdc/ecr_top_fast.views.sdc=$cases/interclock.views.sdc)
status=$?
echo "$output" | sed 's/^/     /'
if [ $status -ne 0 ] && [ "$(grep -c 'u_part0/core_clk: set_clock_uncertainty gives -hold alone: FAIL$' <<<"$output")" = 2 ] \
    && [ "$(grep -c ': setup .*: pass$' <<<"$output")" = 2 ]; then
    echo "ok   a file with hold alone on the pins and setup from every clock fails on the pins in both modes"
else
    echo "BAD  a file with hold alone on the pins and setup from every clock: exit $status"
    bad=1
fi
exit $bad
