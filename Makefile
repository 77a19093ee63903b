# mudgee-sched build and test

SHELL := /bin/bash
BUILD ?= build
SEED ?= 1
SEEDS ?= 1 2 3 4

RTL := $(shell grep -v '^\s*\#' rtl/files.f)
LPF := constraints/mudgee.lpf

.PHONY: ci lint pin-check refmodel-test tb-smoke synth pack faults model pnr pnr-seeds cases \
        rtl-checks constraint-checks unit-tests trace-check flash flash-test release \
        design-point refmodel-long results clean crossings crossings-test signoff-test shaper-long

RELEASE_VERSION := 1.1.0

# CI: every check that runs on a landing
ci:
	scripts/ci.sh

# lint the whole design
lint:
	@echo "lint: verilator on $(words $(RTL)) files"
	@mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-ZERODLY --timescale 1ns/1ps -Irtl/common --top-module mudgee_top \
	    flow/lint.vlt $(RTL) $(wildcard tb/primitives/*.v) 2>&1 | tee $(BUILD)/lint.log; \
	    test $${PIPESTATUS[0]} -eq 0

# committed pin table against the constraints
pin-check:
	python3 scripts/check_pins.py

# reference model and checker unit tests
refmodel-test:
	$(MAKE) -C refmodel test BUILD=$(abspath $(BUILD))/refmodel

# short top-level testbench cases
tb-smoke:
	rm -f $(BUILD)/tb/rtl/ci_results.txt
	$(MAKE) -C tb ci-cases BUILD=$(abspath $(BUILD))/tb

# every Murphi trace replayed by a passing unit test or CI case
trace-check:
	python3 scripts/check_traces.py --scope ci --unit $(BUILD)/unit/results.normal.txt \
	    --cases $(BUILD)/tb/rtl/ci_results.txt

# synthesis of the whole design, redone when the content of its inputs changes
$(BUILD)/synth/inputs.stamp: FORCE
	@scripts/content_stamp.sh $@ $(RTL) flow/synth.tcl

$(BUILD)/synth/mudgee_top.json: $(BUILD)/synth/inputs.stamp
	@echo "synth: yosys synth_ecp5 on mudgee_top"
	RTL="$(RTL)" OUT=$(BUILD)/synth yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	python3 scripts/utilization.py $(BUILD)/synth/yosys.log | tee $(BUILD)/synth/utilization.txt

synth: $(BUILD)/synth/mudgee_top.json

# packing for the device
pack: $(BUILD)/synth/mudgee_top.json
	@echo "pack: nextpnr-ecp5 --pack-only on LFE5U-85F-8BG756"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf $(LPF) \
	    --json $< --pack-only --log $(BUILD)/synth/pack.log >/dev/null
	@grep -E "Device utilisation" -A12 $(BUILD)/synth/pack.log | head -14

# checks that a planted fault in the design must trip
rtl-checks: lint unit-tests tb-smoke

# checks that a planted fault in the constraints must trip
constraint-checks: pin-check

# unit testbenches of the core units
unit-tests:
	$(MAKE) -C tests/unit all BUILD=$(abspath $(BUILD))/unit

# planted faults
faults:
	python3 scripts/faults.py run --table tests/faults/faults.csv --build $(BUILD)/faults

# Murphi models, outside CI
model:
	command -v rumur >/dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	$(MAKE) -C model all BUILD=$(abspath $(BUILD))/model

# full place and route on one seed
pnr: $(BUILD)/synth/mudgee_top.json
	flow/pnr.sh $(BUILD)/synth/mudgee_top.json $(BUILD)/pnr/seed$(SEED) $(SEED)

# crossing check of one routed seed; a run routed without an SDF gets one
# from its routed netlist, which nextpnr reloads without changing it
# The bounds come from the constrained periods, so the clock constraints
# are compared with the clock plan first.
crossings:
	@test -f $(BUILD)/pnr/seed$(SEED)/routed.json || (echo "crossings: FAIL: no $(BUILD)/pnr/seed$(SEED)/routed.json"; exit 1)
	python3 scripts/pnr_summary.py --plan-only $(BUILD)/pnr/seed$(SEED)
	test -f $(BUILD)/pnr/seed$(SEED)/routed.sdf || nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf $(LPF) \
	    --json $(BUILD)/pnr/seed$(SEED)/routed.json --no-pack --no-place --no-route -q \
	    --sdf $(BUILD)/pnr/seed$(SEED)/routed.sdf --log $(BUILD)/pnr/seed$(SEED)/sdf.log >/dev/null
	python3 scripts/check_crossings.py $(BUILD)/pnr/seed$(SEED)

# crossing check on its own good and bad inputs
crossings-test:
	BUILD=$(BUILD) scripts/test_check_crossings.sh

# clock plan, pin and release summary checks on their own good and bad inputs
signoff-test:
	BUILD=$(BUILD) scripts/test_signoff.sh

# four seeds side by side
pnr-seeds: $(BUILD)/synth/mudgee_top.json
	pids=""; for s in $(SEEDS); do flow/pnr.sh $< $(BUILD)/pnr/seed$$s $$s & pids="$$pids $$!"; done; \
	    status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status

# the 1 ms run at the design point
design-point:
	$(MAKE) -C tb design-point BUILD=$(abspath $(BUILD))/tb

# long reference model run
refmodel-long:
	$(MAKE) -C refmodel long BUILD=$(abspath $(BUILD))/refmodel

# every top-level case, then the trace check over their results
cases:
	rm -f $(BUILD)/tb/rtl/cases_results.txt
	$(MAKE) -C tb cases BUILD=$(abspath $(BUILD))/tb; status=$$?; \
	    python3 scripts/check_traces.py --scope cases --cases $(BUILD)/tb/rtl/cases_results.txt && exit $$status

# primary, fallback and flash images of the committed seed
flash: pnr
	flow/flash.sh $(BUILD)/pnr/seed1/mudgee_top.config $(BUILD)/flash $(RELEASE_VERSION) $$(git rev-parse HEAD)

# the flash flow and its check on the identifier ROM alone
flash-test:
	scripts/flash_selftest.sh $(BUILD)/flash_test

# the release run, from a clean checkout
release:
	BUILD=$(BUILD) flow/release.sh $(RELEASE_VERSION)

# every full-size result from committed files
results: release refmodel-long model shaper-long

# the shaper unit testbench's long run, 1,000 events/s over 1.1 s
shaper-long:
	$(MAKE) -C tests/unit shaper-long BUILD=$(abspath $(BUILD))/unit

# release checks: line coverage, four-state run, gate-level smoke
include tb/release.mk

clean:
	rm -rf $(BUILD)/*

FORCE:
