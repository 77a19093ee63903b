#!/usr/bin/env bash
# Release run summary
# usage: flow/release_summary.sh RUN_FOLDER BUILD
set -uo pipefail
out=$1
build=$2
failed=0

# report every stage, a missing status counting as a failure
echo "release: summary of $out"
for name in synth pnr flash cases coverage fourstate gate-smoke; do
    if [ -f "$out/$name.status" ]; then
        read -r status seconds < "$out/$name.status"
    else
        status=missing; seconds=0
    fi
    [ "$status" = 0 ] || failed=$((failed + 1))
    printf 'release: %-10s %-8s %6s s\n' "$name" "$([ "$status" = 0 ] && echo passed || echo "FAILED")" "$seconds"
done

# clock table, hold count and results of every seed; a missing table or
# result line fails the release
for seed in 1 2 3 4; do
    summary=$build/pnr/seed$seed/summary.txt
    crossings=$build/pnr/seed$seed/crossings.txt
    table=$(sed -n '/^clock .* result$/,/^hold violations: [0-9]*$/p' "$summary" 2>/dev/null)
    if [ "$(grep -c . <<< "$table")" -lt 3 ] || ! grep -q "^hold violations: [0-9]*$" <<< "$table"; then
        echo "release: seed $seed: clocks: FAILED, no clock table with a hold count in $summary"
        failed=$((failed + 1))
    else
        sed "s/^/release: seed $seed: /" <<< "$table"
    fi
    result=$(grep -E "^pnr_summary: (PASS|FAIL)" "$summary" 2>/dev/null)
    if [ -z "$result" ]; then
        echo "release: seed $seed: clocks: FAILED, no result line in $summary"
        failed=$((failed + 1))
    else
        sed "s/^pnr_summary: /release: seed $seed: clocks: /" <<< "$result"
    fi
    result=$(grep -E "^(check_crossings|pnr): (PASS|FAIL)" "$crossings" 2>/dev/null | tail -1)
    if [ -z "$result" ]; then
        echo "release: seed $seed: crossings: FAILED, no result line in $crossings"
        failed=$((failed + 1))
    else
        echo "release: seed $seed: crossings: ${result#*: }"
    fi
done

# take one count line from the cases log; a missing, repeated or failing line fails the release
# The cases and the trace check both end in "N passed, N failed", so the
# trace check names its line and the cases' line is the unnamed one.
count_line() {
    local label=$1 pattern=$2
    local lines found
    lines=$(grep -E "$pattern" "$out/cases.log" 2>/dev/null)
    found=$(printf '%s' "$lines" | grep -c .)
    if [ "$found" -ne 1 ]; then
        printf 'release: %-12s FAILED, %s lines match "%s" in %s\n' "$label:" "$found" "$pattern" "$out/cases.log"
        failed=$((failed + 1))
        return
    fi
    local counts=${lines#traces: }
    if [[ "$counts" =~ ^[0-9]+\ passed,\ 0\ failed$ ]]; then
        printf 'release: %-12s %s\n' "$label:" "$counts"
    else
        printf 'release: %-12s %s, FAILED\n' "$label:" "$counts"
        failed=$((failed + 1))
    fi
}

count_line "cases" '^[0-9]+ passed, [0-9]+ failed$'
count_line "trace check" '^traces: [0-9]+ passed, [0-9]+ failed$'

grep -h -E "^coverage: .*%" "$out/coverage.log" 2>/dev/null | tail -1 | sed 's/^/release: /'
[ -f "$build/flash/sha256.txt" ] && sed 's/^/release: sha256 /' "$build/flash/sha256.txt"
echo "release: $failed stages, count lines or seed lines failed"
[ "$failed" -eq 0 ]
