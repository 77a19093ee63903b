#!/usr/bin/env bash
# Place and route of the whole design
# usage: flow/pnr.sh NETLIST OUTDIR SEED
set -euo pipefail
netlist=$1; out=$2; seed=$3
mkdir -p "$out"

# place and route on the committed pins
echo "pnr: seed $seed into $out"
start=$(date +%s)
timeout ${PNR_TIMEOUT:-7200} nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/mudgee.lpf \
    --json "$netlist" --placer heap --seed "$seed" \
    --report "$out/report.json" --detailed-timing-report \
    --placed-svg "$out/placed.svg" --textcfg "$out/mudgee_top.config" \
    --log "$out/nextpnr.log" >/dev/null 2>&1 && status=0 || status=$?
echo "pnr: seed $seed finished with status $status after $(( $(date +%s) - start )) s"

# summarize clocks and utilization
python3 scripts/pnr_summary.py "$out" | tee "$out/summary.txt"

# pack the bitstream when routing met every clock
if [ "$status" -eq 0 ]; then
    ecppack --compress "$out/mudgee_top.config" "$out/mudgee_top.bit"
    echo "pnr: bitstream packed"
fi
exit "$status"
