#!/bin/bash
# Runs each netlist check on its case: a good case must pass, and every other
# case must fail with its own message.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/sim
work=${SIM_CASES_BUILD:-build/simchk/cases}
passed=0
failed=0

while IFS='|' read -r name target expected settings; do
    name=$(echo $name)
    target=$(echo $target)
    expected=$(echo $expected)
    settings=$(eval echo "$settings")
    output=$(make --no-print-directory -f tools/sim.mk $target SIM_BUILD=$work/$name \
        SIM_CELLS=$work/cells $settings 2>&1)
    status=$?
    if [ "$expected" = pass ]; then
        good=$([ $status -eq 0 ] && echo 1 || echo 0)
    else
        good=$([ $status -ne 0 ] && grep -qF "$expected" <<<"$output" && echo 1 || echo 0)
    fi
    if [ "$good" = 1 ]; then
        passed=$((passed + 1))
        echo "ok   $name: $expected"
    else
        failed=$((failed + 1))
        echo "BAD  $name: expected $expected, exit $status"
        tail -8 <<<"$output" | sed 's/^/     /'
    fi
done < $cases/cases.txt

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
