#!/usr/bin/env bash
# Release run from a clean checkout
# usage: flow/release.sh VERSION
set -uo pipefail
version=$1
build=${BUILD:-build}
out=$build/release_run
mkdir -p "$out"

# refuse a checkout with local changes, because the images carry its commit
if ! commit=$(git rev-parse HEAD 2>/dev/null); then
    echo "release: FAIL, not a git checkout"
    exit 1
fi
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    echo "release: FAIL, the checkout has local changes"
    exit 1
fi
echo "release: $version at $commit into $out"
start=$(date +%s)

# run a stage with its own log and record its status and time
stage() {
    local name=$1; shift
    local begin; begin=$(date +%s)
    echo "release: $name started"
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    echo "$status $(( $(date +%s) - begin ))" > "$out/$name.status"
    if [ "$status" -eq 0 ]; then
        echo "release: $name passed in $(( $(date +%s) - begin )) s"
    else
        echo "release: $name FAILED (status $status) after $(( $(date +%s) - begin )) s, see $out/$name.log"
    fi
    return "$status"
}

# implementation chain: synthesis, four seeds, images of the committed seed
implementation() {
    stage synth make --no-print-directory synth BUILD="$build" || return 1
    stage pnr make --no-print-directory pnr-seeds BUILD="$build"
    local pnr_status=$?
    stage flash flow/flash.sh "$build/pnr/seed1/mudgee_top.config" "$build/flash" "$version" "$commit" || return 1
    return "$pnr_status"
}

implementation &
stage cases make --no-print-directory cases BUILD="$build" &
stage coverage make --no-print-directory coverage BUILD="$build" &
stage fourstate make --no-print-directory fourstate BUILD="$build" &
stage gate-smoke make --no-print-directory gate-smoke BUILD="$build" &
wait

# summary of every stage and of the cases' and trace check's counts
flow/release_summary.sh "$out" "$build"
status=$?
echo "release: $version at $commit took $(( $(date +%s) - start )) s"
exit "$status"
