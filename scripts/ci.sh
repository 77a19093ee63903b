#!/usr/bin/env bash
# Landing checks
set -uo pipefail
mkdir -p build
export CCACHE_DIR=${CCACHE_DIR:-$PWD/build/ccache}
command -v ccache >/dev/null && export OBJCACHE=ccache

stages=(lint pin-check crossings-test signoff-test refmodel-test unit-tests tb-smoke trace-check fourstate flash-test)
passed=0
failed=0
failures=()

# synthesis and packing take longest and run beside the other stages
echo "ci: === synth and pack, in the background ==="
synth_start=$(date +%s)
( make --no-print-directory synth pack > build/ci_synth.log 2>&1; echo $? > build/ci_synth.status ) &
synth_job=$!

# the planted faults rebuild the testbench for each copy, so they run beside the other stages too
echo "ci: === faults, in the background ==="
faults_start=$(date +%s)
( make --no-print-directory faults > build/ci_faults.log 2>&1; echo $? > build/ci_faults.status ) &
faults_job=$!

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

# collect the background stages
echo "ci: === faults ==="
wait "$faults_job"
cat build/ci_faults.log
if [ "$(cat build/ci_faults.status 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
    echo "ci: faults passed in $(( $(date +%s) - faults_start )) s"
else
    failed=$((failed + 1))
    failures+=("faults")
    echo "ci: faults FAILED"
fi

echo "ci: === synth and pack ==="
wait "$synth_job"
cat build/ci_synth.log
if [ "$(cat build/ci_synth.status 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
    echo "ci: synth and pack passed in $(( $(date +%s) - synth_start )) s"
else
    failed=$((failed + 1))
    failures+=("synth-pack")
    echo "ci: synth and pack FAILED"
fi

[ "$failed" -eq 0 ] || echo "ci: failed stages: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
