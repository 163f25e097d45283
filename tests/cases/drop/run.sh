#!/bin/bash
# Runs the drop sum on each case: a good case must pass, and every other case
# must fail with its own reason.
set -u
cd "$(dirname "$0")/../../.."
cases=tests/cases/drop
passed=0
failed=0

while read -r line; do
    eval "words=($line)"
    expected=${words[0]}
    fragment=${words[1]}
    output=$(python3 scripts/drop_sum.py --partition $cases/${words[2]} --top $cases/${words[3]} 2>&1)
    status=$?
    if [ "$expected" = pass ]; then
        good=$([ $status -eq 0 ] && grep -qF -- "$fragment" <<<"$output" && echo 1 || echo 0)
    else
        good=$([ $status -ne 0 ] && grep -qF -- "$fragment" <<<"$output" && echo 1 || echo 0)
    fi
    if [ "$good" = 1 ]; then
        passed=$((passed + 1))
        echo "ok   ${words[2]} with ${words[3]}: $(tail -1 <<<"$output")"
    else
        failed=$((failed + 1))
        echo "BAD  ${words[2]} with ${words[3]}: expected $expected with \"$fragment\", exit $status"
        sed 's/^/     /' <<<"$output"
    fi
done < $cases/cases.txt

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
