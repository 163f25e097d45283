#!/bin/bash
# Runs the placed-design check on each case: a good case must pass, and every
# other case must fail on its own rule.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/placed
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
passed=0
failed=0

# Settings may name several files, separated by commas, read in order.
while read -r level def settings expected stage; do
    stage=${stage:-5_place}
    settings_files=""
    for name in ${settings//,/ }; do
        settings_files="$settings_files $cases/$name"
    done
    lefs="$lef/fakeregfile_128x64.lef"
    if [ "$level" = top ]; then
        lefs="$cases/ecr_partition.lef"
    fi
    output=$(CHECK_LEVEL=$level CHECK_STAGE=$stage CHECK_DEF=$cases/$def CHECK_SETTINGS="${settings_files# }" \
        CHECK_LEFS=$lefs CHECK_PARTITION_CHAIN=10 FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
        openroad -exit -no_init -no_splash scripts/check_placed.tcl 2>&1)
    status=$?
    if [ "$expected" = pass ]; then
        good=$([ $status -eq 0 ] && echo 1 || echo 0)
    else
        good=$([ $status -ne 0 ] && grep -q "^FAIL $expected:" <<<"$output" && echo 1 || echo 0)
    fi
    if [ "$good" = 1 ]; then
        passed=$((passed + 1))
        echo "ok   $def with $settings at $stage: $expected"
        grep "^FAIL $expected:" <<<"$output" | cut -c1-240 | sed 's/^/     /'
    else
        failed=$((failed + 1))
        echo "BAD  $def with $settings at $stage: expected $expected, exit $status"
        grep -E "^(PASS|FAIL|Error)" <<<"$output" | sed 's/^/     /'
    fi
done < $cases/cases.txt

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
