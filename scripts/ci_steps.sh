#!/bin/bash
# Run make targets as CI steps

# Every step runs even after a failure, and the exit status is non-zero if any failed.
set -uo pipefail

passed=0
failed=0
failures=()
start=$SECONDS

for step in "$@"; do
    echo "ci: step $step"
    begin=$SECONDS
    if make --no-print-directory "$step"; then
        result=passed
        passed=$((passed + 1))
    else
        result=FAILED
        failed=$((failed + 1))
        failures+=("$step")
    fi
    echo "ci: step $step $result in $((SECONDS - begin)) s"
done

echo "ci: all steps in $((SECONDS - start)) s"
if [ $failed -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
