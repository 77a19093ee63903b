#!/usr/bin/env bash
# Out-of-context timing of one unit
# usage: flow/ooc.sh TOP FREQ_MHZ OUTDIR SEED FILE...
set -euo pipefail
top=$1; freq=$2; out=$3; seed=$4; shift 4
mkdir -p "$out"

# synthesize the unit alone
echo "ooc: synthesizing $top"
yosys -q -l "$out/yosys.log" -p "read_verilog -sv -DSYNTHESIS -I rtl/common $*; synth_ecp5 -top $top -nowidelut -json $out/$top.json"
grep -A40 "Printing statistics" "$out/yosys.log" | tail -40 > "$out/utilization.txt" || true

# place and route without I/O buffers
echo "ooc: placing and routing $top at $freq MHz, seed $seed"
timeout 1800 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --json "$out/$top.json" --freq "$freq" --seed "$seed" --timing-allow-fail \
    --report "$out/report.json" --log "$out/nextpnr.log" >/dev/null 2>&1

# report the achieved clock
grep -E "Max frequency for clock|Info: Device utilisation" -A0 "$out/nextpnr.log" | tail -5
