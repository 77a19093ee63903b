#!/usr/bin/env bash
# Place and route of the whole design
# usage: flow/pnr.sh NETLIST OUTDIR SEED
set -euo pipefail
netlist=$1; out=$2; seed=$3
mkdir -p "$out"

# place and route on the committed pins; ALLOW_FAIL=1 keeps the outputs of
# a run that misses a clock, for diagnosis only, and is never a sign-off run
echo "pnr: seed $seed into $out"
start=$(date +%s)
timeout ${PNR_TIMEOUT:-7200} nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/mudgee.lpf \
    --json "$netlist" --placer heap --seed "$seed" ${ALLOW_FAIL:+--timing-allow-fail} \
    --pre-place flow/floorplan.py \
    --report "$out/report.json" --detailed-timing-report \
    --write "$out/routed.json" --sdf "$out/routed.sdf" --textcfg "$out/mudgee_top.config" \
    --log "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1 && status=0 || status=$?
echo "pnr: seed $seed finished with status $status after $(( $(date +%s) - start )) s"

# show why nextpnr stopped, since a floorplan error goes to its console only
if [ "$status" -ne 0 ]; then
    grep -E "ERROR|Error|RuntimeError" "$out/nextpnr.out" | tail -5
fi

# summarize clocks and utilization, and draw the placement
summary=0
python3 scripts/pnr_summary.py "$out" > "$out/summary.txt" || summary=$?
cat "$out/summary.txt"
if [ -f "$out/routed.json" ]; then
    python3 scripts/placement_png.py "$out/routed.json" constraints/pin_table.csv "$out/placement.png" \
        --title "mudgee placement, seed $seed"
fi

# compare the routed delay of every clock-domain crossing with its bound
# The bounds are taken from the constrained periods, so the check runs only
# when every clock constraint is the clock plan's.
crossings=1
if [ ! -f "$out/routed.sdf" ]; then
    echo "pnr: FAIL: no routed.sdf, so the crossings are not checked" > "$out/crossings.txt"
elif ! python3 scripts/pnr_summary.py --plan-only "$out" > "$out/crossings.txt"; then
    echo "pnr: FAIL: the crossings are not checked, because the clock constraints differ from the clock plan" >> "$out/crossings.txt"
else
    crossings=0
    python3 scripts/check_crossings.py "$out" >> "$out/crossings.txt" || crossings=$?
fi
cat "$out/crossings.txt"

# pack the bitstream when routing met every clock
if [ "$status" -eq 0 ]; then
    ecppack --compress "$out/mudgee_top.config" "$out/mudgee_top.bit"
    echo "pnr: bitstream packed"
fi
[ "$status" -ne 0 ] && exit "$status"
[ "$summary" -ne 0 ] && exit "$summary"
exit "$crossings"
