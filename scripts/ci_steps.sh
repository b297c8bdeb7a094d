#!/bin/bash
# CI steps

set -uo pipefail

passed=0
failed=0
failures=()
start=$SECONDS

# Run every step, also after a failure, and time each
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

# Count the steps, and fail if any failed
echo "ci: all steps in $((SECONDS - start)) s"
if [ $failed -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
