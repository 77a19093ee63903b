#!/usr/bin/env bash
# Unit testbenches
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/unit}
jobs=${JOBS:-3}
seed=${SEED:-1}
mode=normal
selected=()

for arg in "$@"; do
    case "$arg" in
        --broken) mode=broken ;;
        -*) echo "usage: run.sh [--broken] [test ...]"; exit 2 ;;
        *) selected+=("$arg") ;;
    esac
done

# name, top module, testbench, RTL files, plusargs
tests=(
    "flow_engine|flow_engine_tb|flow_engine_tb.sv|rtl/core/flow_engine.v rtl/core/flow_bank.v"
    "secded|secded_tb|secded_tb.sv|rtl/core/secded_encode.v rtl/core/secded_decode.v"
    "link_memory|link_memory_tb|link_memory_tb.sv|rtl/core/link_memory.v"
    "event_store|event_store_tb|event_store_tb.sv|rtl/core/event_store.v rtl/core/secded_encode.v rtl/core/secded_decode.v"
    "store_reader|store_reader_tb|store_reader_tb.sv|rtl/core/store_reader.v rtl/core/event_store.v rtl/core/secded_encode.v rtl/core/secded_decode.v"
    "queue_lists|queue_lists_tb|queue_lists_tb.sv|rtl/core/queue_lists.v rtl/core/queue_shaper.v"
    "queue_shaper|queue_shaper_tb|queue_shaper_tb.sv|rtl/core/queue_lists.v rtl/core/queue_shaper.v tests/unit/queue_lists_release_1_0.v"
    "burst_assembler|burst_assembler_tb|burst_assembler_tb.sv|rtl/core/burst_assembler.v"
    "burst_assembler_reset|burst_assembler_tb|burst_assembler_tb.sv|rtl/core/burst_assembler.v|+case=reset"
    "enqueue_unit|enqueue_unit_tb|enqueue_unit_tb.sv|rtl/core/enqueue_unit.v"
    "inflight_lists|inflight_lists_tb|inflight_lists_tb.sv|rtl/core/inflight_lists.v"
    "register_bridge|register_bridge_tb|register_bridge_tb.sv|rtl/mgmt/register_bridge_core.v rtl/common/sync_bits.v"
    "spill_unit|spill_unit_tb|spill_unit_tb.sv|rtl/core/spill_unit.v"
    "sram_controller|sram_controller_tb|sram_controller_tb.sv|rtl/sram/sram_controller.v rtl/io/sram_phy.v tb/board/zbt_sram.v tb/primitives/io.v tb/primitives/gearing.v"
    "sram_controller_bare|sram_controller_tb|sram_controller_tb.sv|rtl/sram/sram_controller.v rtl/io/sram_phy.v tb/board/zbt_sram.v tb/primitives/io.v tb/primitives/gearing.v|+board=bare"
    "sram_controller_flight|sram_controller_tb|sram_controller_tb.sv|rtl/sram/sram_controller.v rtl/io/sram_phy.v tb/board/zbt_sram.v tb/primitives/io.v tb/primitives/gearing.v|+board=flight +flight_ps=1000"
    "sram_controller_flight_500|sram_controller_tb|sram_controller_tb.sv|rtl/sram/sram_controller.v rtl/io/sram_phy.v tb/board/zbt_sram.v tb/primitives/io.v tb/primitives/gearing.v|+board=flight_500 +flight_ps=500"
    "sram_controller_flight_1500|sram_controller_tb|sram_controller_tb.sv|rtl/sram/sram_controller.v rtl/io/sram_phy.v tb/board/zbt_sram.v tb/primitives/io.v tb/primitives/gearing.v|+board=flight_1500 +flight_ps=1500"
    "sram_controller_skew_500|sram_controller_tb|sram_controller_tb.sv|rtl/sram/sram_controller.v rtl/io/sram_phy.v tb/board/zbt_sram.v tb/primitives/io.v tb/primitives/gearing.v|+board=skew_500 +flight_ps=500 +skew_ps=-100"
    "sram_controller_skew_1500|sram_controller_tb|sram_controller_tb.sv|rtl/sram/sram_controller.v rtl/io/sram_phy.v tb/board/zbt_sram.v tb/primitives/io.v tb/primitives/gearing.v|+board=skew_1500 +flight_ps=1500 +skew_ps=100"

    # Murphi pipeline traces, replayed on the flow engine (tests/cases/murphi_traces.csv)
    "replay_pipeline_no_two_ahead_bypass|flow_engine_tb|flow_engine_tb.sv|rtl/core/flow_engine.v rtl/core/flow_bank.v|+replay=tests/cases/murphi_pipeline_no_two_ahead_bypass.txt +replay_skips=0"
    "replay_pipeline_no_one_ahead_bypass|flow_engine_tb|flow_engine_tb.sv|rtl/core/flow_engine.v rtl/core/flow_bank.v|+replay=tests/cases/murphi_pipeline_no_one_ahead_bypass.txt +replay_skips=0"
    "replay_pipeline_writeback_when_emptied|flow_engine_tb|flow_engine_tb.sv|rtl/core/flow_engine.v rtl/core/flow_bank.v|+replay=tests/cases/murphi_pipeline_writeback_when_emptied.txt +replay_skips=1"
    "replay_pipeline_return_without_tail|flow_engine_tb|flow_engine_tb.sv|rtl/core/flow_engine.v rtl/core/flow_bank.v|+replay=tests/cases/murphi_pipeline_return_without_tail.txt +replay_skips=0"
    "replay_pipeline_complete_without_append|flow_engine_tb|flow_engine_tb.sv|rtl/core/flow_engine.v rtl/core/flow_bank.v|+replay=tests/cases/murphi_pipeline_complete_without_append.txt +replay_skips=0"
    "replay_pipeline_writeback_releases_flow|flow_engine_tb|flow_engine_tb.sv|rtl/core/flow_engine.v rtl/core/flow_bank.v|+replay=tests/cases/murphi_pipeline_writeback_releases_flow.txt +replay_pad=6 +replay_skips=2"
    "replay_pipeline_r3_enqueue_1_after|flow_engine_tb|flow_engine_tb.sv|rtl/core/flow_engine.v rtl/core/flow_bank.v|+replay=tests/cases/murphi_pipeline_r3_enqueue_1_after.txt +replay_skips=0"
    "replay_pipeline_r3_enqueue_2_after|flow_engine_tb|flow_engine_tb.sv|rtl/core/flow_engine.v rtl/core/flow_bank.v|+replay=tests/cases/murphi_pipeline_r3_enqueue_2_after.txt +replay_skips=0"
    "replay_pipeline_r3_enqueue_3_after|flow_engine_tb|flow_engine_tb.sv|rtl/core/flow_engine.v rtl/core/flow_bank.v|+replay=tests/cases/murphi_pipeline_r3_enqueue_3_after.txt +replay_skips=0"
)

# checks shown failing once on a deliberately wrong expectation
declare -A broken=(
    [flow_engine]="response link append linkport bank fairness space busy walk lost mismatch"
    [replay_pipeline_writeback_releases_flow]="replay_ready replay_order"
    [secded]="clean single double layout latency"
    [link_memory]="duplicate lost walk count alloc_gap"
    [event_store]="data decode"
    [store_reader]="data next latency fair"
    [queue_lists]="order empty latency space eligible"
    [queue_shaper]="state floor pop flow eligible release enq held above hold orphan fifo conformance yield rate window ceiling paused single burst pop_debit write coverage clearing join"
    [inflight_lists]="tag cpl room stale"
    [enqueue_unit]="fair data queue count"
    [burst_assembler]="pop prepare writeback alternate walked header count last outstanding"
    [register_bridge]="reset data once"
    [spill_unit]="order duplicate loss direct drain mode park reserve pass resend buffer held"
    [sram_controller]="data words turn rate calibration latency"
)

# Build one testbench, return non-zero when it does not build
build_test() {
    local name=$1 top=$2 bench=$3 files=$4
    local dir=$build/$name
    local objects=$build/obj/$top
    local missing=()
    for f in $files; do
        [ -f "$root/$f" ] || missing+=("$f")
    done
    if [ ${#missing[@]} -gt 0 ]; then
        echo "missing ${missing[*]}" > "$dir.reason"
        return 1
    fi
    mkdir -p "$dir" "$objects"

    # Tests of one testbench share its build, one build at a time.
    (cd "$root" && flock "$objects.lock" verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style \
        -CFLAGS -O0 -Irtl/common -Itests/unit --top-module "$top" \
        "tests/unit/$bench" $files --Mdir "$objects" -o sim) > "$dir/build.log" 2>&1
    if [ $? -ne 0 ] || [ ! -x "$objects/sim" ]; then
        grep -m1 -E "%Error" "$dir/build.log" > "$dir.reason" || echo "build failed" > "$dir.reason"
        return 1
    fi
    return 0
}

# Run one testbench and write its verdict
run_test() {
    local name=$1 top=$2 bench=$3 files=$4 args=$5
    local dir=$build/$name
    rm -f "$dir.verdict" "$dir.reason"
    echo "unit: $name: building"
    if ! build_test "$name" "$top" "$bench" "$files"; then
        echo "FAIL $name: not run, $(cat "$dir.reason")" > "$dir.verdict"
        cat "$dir.verdict"
        return
    fi
    if [ "$mode" = normal ]; then
        echo "unit: $name: running with seed $seed"
        (cd "$root" && timeout 300 "$build/obj/$top/sim" "+seed=$seed" $args) > "$dir/run.log" 2>&1
        local status=$?
        if [ $status -eq 0 ] && grep -q "^PASS $name" "$dir/run.log" && ! grep -q "^ERROR" "$dir/run.log"; then
            grep -m1 "^PASS $name" "$dir/run.log" > "$dir.verdict"
        else
            local first
            first=$(grep -m1 -E "^ERROR|%Error|Assertion" "$dir/run.log" || true)
            echo "FAIL $name: exit $status, ${first:-no PASS line} (see $dir/run.log)" > "$dir.verdict"
        fi
        cat "$dir.verdict"
    else
        local caught=0 missed=()
        for b in ${broken[$name]:-}; do
            (cd "$root" && timeout 300 "$build/obj/$top/sim" "+seed=$seed" "+break=$b" $args) > "$dir/broken_$b.log" 2>&1
            if grep -q "^ERROR" "$dir/broken_$b.log" && ! grep -q "^PASS $name" "$dir/broken_$b.log"; then
                caught=$((caught + 1))
                echo "unit: $name: broken $b caught: $(grep -m1 '^ERROR' "$dir/broken_$b.log")"
            else
                missed+=("$b")
            fi
        done
        if [ -z "${broken[$name]:-}" ]; then
            echo "PASS $name: no checkers of its own" > "$dir.verdict"
        elif [ ${#missed[@]} -eq 0 ]; then
            echo "PASS $name: all $caught broken checks caught" > "$dir.verdict"
        else
            echo "FAIL $name: broken checks not caught: ${missed[*]}" > "$dir.verdict"
        fi
        cat "$dir.verdict"
    fi
}

mkdir -p "$build"
rm -f "$build/results.$mode.txt"
names=()
for entry in "${tests[@]}"; do
    IFS='|' read -r name top bench files args <<< "$entry"
    if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
        continue
    fi
    names+=("$name")
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    run_test "$name" "$top" "$bench" "$files" "$args" &
done
wait

passed=0
failed=0
for name in "${names[@]}"; do
    if grep -q "^PASS" "$build/$name.verdict" 2>/dev/null; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "unit: results"
for name in "${names[@]}"; do
    cat "$build/$name.verdict" 2>/dev/null || echo "FAIL $name: no verdict"
done | tee "$build/results.$mode.txt"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
