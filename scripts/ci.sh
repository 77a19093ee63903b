#!/usr/bin/env bash
# Landing checks
set -uo pipefail
mkdir -p build
stages=(lint pin-check refmodel-test unit-tests tb-smoke synth pack faults)
passed=0
failed=0
failures=()

# run every stage, even after a failure, so the report is complete
for stage in "${stages[@]}"; do
    echo "ci: === $stage ==="
    start=$(date +%s)
    if make --no-print-directory "$stage"; then
        passed=$((passed + 1))
        echo "ci: $stage passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$stage")
        echo "ci: $stage FAILED after $(( $(date +%s) - start )) s"
    fi
done

[ "$failed" -eq 0 ] || echo "ci: failed stages: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
