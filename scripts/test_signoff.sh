#!/usr/bin/env bash
# Sign-off checks on good and bad inputs
set -uo pipefail
cases=tests/cases/signoff
work=${BUILD:-build}/signoff_test

# take the clock lines of a nextpnr log into the committed excerpt
if [ "${1:-}" = "--excerpt" ]; then
    echo "# Clock lines of a nextpnr-ecp5 log of mudgee_top, taken by scripts/test_signoff.sh --excerpt"
    grep -E "Derived frequency constraint|promoting clock net|Routing complete|Max frequency for clock|has no interior paths|Max delay|Hold/min|Program finished" "$2"
    exit
fi

rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

# compare a verdict and its message with the expected ones
judge() {
    local name=$1 want=$2 pattern=$3 status=$4 output=$5
    if { [ "$want" = pass ] && [ "$status" -eq 0 ] && grep -q -- "$pattern" <<< "$output"; } || \
       { [ "$want" = fail ] && [ "$status" -ne 0 ] && grep -q -- "$pattern" <<< "$output"; }; then
        echo "signoff test: $name: $want as expected ($(grep -m1 -- "$pattern" <<< "$output"))"
        passed=$((passed + 1))
    else
        echo "signoff test: $name: expected $want with '$pattern', got status $status"
        echo "$output" | tail -5
        failed=$((failed + 1))
    fi
}

# a run folder holding the log excerpt, edited by the sed script given
log_variant() {
    local name=$1 edit=$2
    mkdir -p "$work/summary/$name"
    sed -e "$edit" "$cases/nextpnr_excerpt.txt" > "$work/summary/$name/nextpnr.log"
}

summary() {
    local name=$1 folder=$2 want=$3 pattern=$4 output
    shift 4
    output=$(python3 scripts/pnr_summary.py "$@" "$work/summary/$folder" 2>&1)
    judge "summary $name" "$want" "$pattern" $? "$output"
}

pins() {
    local name=$1 want=$2 pattern=$3 output
    shift 3
    output=$(python3 scripts/check_pins.py "$@" 2>&1)
    judge "pins $name" "$want" "$pattern" $? "$output"
}

echo "signoff test: place and route summary against the clock plan"

# committed excerpt, in full and for the crossing stage
log_variant good ''
summary good good pass "PASS: 19 clocks constrained as in the clock plan, every timed clock met"
summary good_plan_only good pass "PASS: 19 clocks constrained as in the clock plan" --plan-only

# link_rx_clk[2] slowed from 300 to 200 MHz, as nextpnr derives it
log_variant slowed '/receiver\[2\]\.phy\.eclk/s/ 300\.0 MHz/ 200.0 MHz/
/net clk_rx\[2\]$/s/ 150\.0 MHz/ 100.0 MHz/
/clk_rx\[2\]'"'"'/s/at 150\.01 MHz/at 100.00 MHz/'
summary slowed slowed fail "clk_rx\[2\] is constrained at 100 MHz, the clock plan gives 150.00 MHz"

# FREQUENCY line of link_rx_clk[2] deleted: no edge clock constraint, and
# clk_rx[2] at nextpnr's default of 12 MHz
log_variant deleted '/receiver\[2\]\.phy\.eclk/d
/Derived.*net clk_rx\[2\]$/d
/clk_rx\[2\]'"'"'/s/at 150\.01 MHz/at 12.00 MHz/'
summary deleted deleted fail "clock eclk_rx\[2\] of the clock plan (300.00 MHz) is missing from the report"
summary deleted_plan_only deleted fail "clk_rx\[2\] is constrained at 12 MHz" --plan-only

# core PLL feedback divider 17 instead of 18, 85 MHz
log_variant divider '/net clk_core$/s/ 90\.0 MHz/ 85.0 MHz/
/clk_core'"'"'/s/at 90\.00 MHz/at 85.01 MHz/'
summary divider divider fail "clk_core is constrained at 85.01 MHz, the clock plan gives 90.00 MHz"

# a clock that the plan does not have, and a planned clock missing
log_variant unplanned '/Routing complete/a\
Info: Max frequency for clock        '"'"'$glbnet$qspi_sck'"'"': 200.00 MHz (PASS at 12.00 MHz)'
summary unplanned unplanned fail "clock qspi_sck of the report is not in the clock plan"
log_variant missing '/clk_mgmt/d'
summary missing missing fail "clock clk_mgmt of the clock plan (50.00 MHz) is missing from the report"

# a global clock without a post-route line, and a clock below its constraint
log_variant no_line '/has no interior paths/d'
summary no_line no_line fail "global clock .*clk_sram_capture has no line in the post-route timing report"
log_variant slow_path '/clk_core'"'"'/s/: [0-9.]* MHz (PASS at 90\.00 MHz)/: 89.99 MHz (FAIL at 90.00 MHz)/'
summary slow_path slow_path fail "clocks below their constraints: clk_core"

# an unparsed clock line, an unfinished run and a missing log
log_variant unparsed '/clk_sram'"'"'/s/(PASS at 133\.33 MHz)/(PASS at 133.33MHz)/'
summary unparsed unparsed fail "unparsed line: .*clk_sram"
log_variant hold '/Routing complete/a\
Info: 2 Hold/min time violations (showing 10 worst paths):'
summary hold hold fail "FAIL: 2 hold violations"
log_variant unrouted '/Routing complete/d'
summary unrouted unrouted fail "FAIL: routing did not finish"
mkdir -p "$work/summary/no_log"
summary no_log no_log fail "no log at"

# the figures come from the pin plan, so a changed plan figure fails the same log
sed 's/^     - 90 MHz$/     - 95 MHz/' doc/pin_plan.rst > "$work/pin_plan_95.rst"
summary plan good fail "clk_core is constrained at 90 MHz, the clock plan gives 95.00 MHz" --plan "$work/pin_plan_95.rst"
sed 's/^     - 90 MHz$/     - ninety MHz/' doc/pin_plan.rst > "$work/pin_plan_text.rst"
summary plan_text good fail "unparsed frequency in the Clocks table: clk_core | ninety MHz" --plan "$work/pin_plan_text.rst"

# the crossing stage stops at the clock comparison
mkdir -p "$work/pnr/seed1"
cp tests/cases/crossings/routed.json tests/cases/crossings/routed.sdf tests/cases/crossings/report.json "$work/pnr/seed1/"
cp "$work/summary/divider/nextpnr.log" "$work/pnr/seed1/"
output=$(make --no-print-directory crossings BUILD="$work" SEED=1 2>&1)
judge "crossings stage divider" fail "pnr_summary: FAIL: 2 differences from the clock plan" $? "$output"
if grep -q "check_crossings" <<< "$output"; then
    echo "signoff test: crossings stage divider: the crossing check ran on periods that differ from the plan"
    failed=$((failed + 1))
fi

echo "signoff test: pin check against the clock plan"
lpf=constraints/mudgee.lpf
pins committed pass "clock frequencies match the clock plan: ok"
sed 's/^FREQUENCY PORT "link_rx_clk\[2\]" 300 MHZ;/FREQUENCY PORT "link_rx_clk[2]" 200 MHZ;/' $lpf > "$work/slowed.lpf"
pins slowed fail "link_rx_clk\[2\] is constrained at 200 MHz, the clock plan gives 300 MHz" --lpf "$work/slowed.lpf"
sed '/^FREQUENCY PORT "link_rx_clk\[2\]" 300 MHZ;/d' $lpf > "$work/deleted.lpf"
pins deleted fail "link_rx_clk\[2\] has no FREQUENCY statement" --lpf "$work/deleted.lpf"
sed 's/^FREQUENCY PORT "osc_25m" 25 MHZ;/&\nFREQUENCY PORT "qspi_sck" 50 MHZ;/' $lpf > "$work/extra.lpf"
pins extra fail "FREQUENCY PORT qspi_sck 50 MHz is not on an input clock of the clock plan" --lpf "$work/extra.lpf"
sed 's/^     - 300 MHz$/     - 250 MHz/' doc/pin_plan.rst > "$work/pin_plan_250.rst"
pins plan fail "link_rx_clk\[0\] is constrained at 300 MHz, the clock plan gives 250 MHz" --plan "$work/pin_plan_250.rst"

echo "signoff test: release summary of every seed"

# a release run folder with passing stages, count lines and four routed seeds
release_variant() {
    local folder=$work/release/$1 seed
    mkdir -p "$folder/run"
    for stage in synth pnr flash cases coverage fourstate gate-smoke; do
        echo "0 1" > "$folder/run/$stage.status"
    done
    printf '42 passed, 0 failed\ntraces: 10 passed, 0 failed\n' > "$folder/run/cases.log"
    for seed in 1 2 3 4; do
        mkdir -p "$folder/pnr/seed$seed"
        cp "$work/summary.txt" "$folder/pnr/seed$seed/summary.txt"
        cp "$work/crossings.txt" "$folder/pnr/seed$seed/crossings.txt"
    done
}

release() {
    local name=$1 want=$2 pattern=$3 output
    output=$(flow/release_summary.sh "$work/release/$name/run" "$work/release/$name" 2>&1)
    judge "release $name" "$want" "$pattern" $? "$output"
}

python3 scripts/pnr_summary.py "$work/summary/good" > "$work/summary.txt"
{ python3 scripts/pnr_summary.py --plan-only "$work/summary/good"
  python3 scripts/check_crossings.py tests/cases/crossings --table tests/cases/crossings/crossings.csv \
      --spec tests/cases/crossings/specification.rst; } > "$work/crossings.txt"
release_variant good
release good pass "release: seed 4: crossings: PASS: 4 rows of 4 crossings within their bounds"
output=$(flow/release_summary.sh "$work/release/good/run" "$work/release/good" 2>&1)
if [ "$(grep -c "^release: seed [1-4]: crossings: PASS" <<< "$output")" -eq 4 ] && \
   [ "$(grep -c "^release: seed [1-4]: clk_core " <<< "$output")" -eq 4 ]; then
    echo "signoff test: release good: a crossing line and a clk_core line for each of seeds 1 to 4"
    passed=$((passed + 1))
else
    echo "signoff test: release good: the crossing and clock lines of seeds 1 to 4 are not all there"
    failed=$((failed + 1))
fi

# seed 2 without its crossing line, seed 3 without its summary
release_variant no_crossing
sed -i '/^check_crossings: PASS/d' "$work/release/no_crossing/pnr/seed2/crossings.txt"
release no_crossing fail "release: seed 2: crossings: FAILED, no result line"
release_variant no_summary
rm "$work/release/no_summary/pnr/seed3/summary.txt"
release no_summary fail "release: seed 3: clocks: FAILED, no clock table"

# seed 4 stopped at the clock comparison, with the pnr stage failed
release_variant differs
echo "1 1" > "$work/release/differs/run/pnr.status"
python3 scripts/pnr_summary.py "$work/summary/divider" > "$work/release/differs/pnr/seed4/summary.txt"
{ python3 scripts/pnr_summary.py --plan-only "$work/summary/divider"
  echo "pnr: FAIL: the crossings are not checked, because the clock constraints differ from the clock plan"; } \
    > "$work/release/differs/pnr/seed4/crossings.txt"
release differs fail "release: seed 4: crossings: FAIL: the crossings are not checked"

echo "signoff test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
