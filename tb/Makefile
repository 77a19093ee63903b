# Top-level testbench

ROOT      := $(abspath ..)
TB        := $(ROOT)/tb
BUILD     := $(ROOT)/build/tb
CASES     := $(ROOT)/tests/cases
VERILATOR ?= verilator
JOBS      := 3

PRIMITIVES := $(wildcard $(TB)/primitives/*.v)
SIM_SOURCES := $(wildcard $(TB)/sim/*.cpp) $(wildcard $(ROOT)/refmodel/checker/*.cpp)
SIM_HEADERS := $(wildcard $(TB)/sim/*.h)
BOARD      := $(TB)/board/zbt_sram.v $(TB)/tb_top.sv

# RTL file list: rtl/files.f when present, else every source under rtl/ but the I/O skeleton
RTL_FILES := $(if $(wildcard $(ROOT)/rtl/files.f),\
    $(addprefix $(ROOT)/,$(shell grep -v '^\s*#' $(ROOT)/rtl/files.f)),\
    $(filter-out %/skeleton_top.v,$(shell find $(ROOT)/rtl -name '*.v' -o -name '*.sv' 2>/dev/null | sort)))
RTL_INCLUDES := $(addprefix -I,$(sort $(dir $(RTL_FILES))))

# Features the RTL build offers to case files (requires lines)
FEATURES ?= qspi

# Precompiled headers are switched off because the console hook is force-included ahead of them
VFLAGS := --cc --exe --build --timing -j $(JOBS) --build-jobs $(JOBS) \
    --top-module tb_top --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
    -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    -CFLAGS "-O2 -std=c++17 -include $(TB)/sim/tb_printf.h -DVL_PRINTF=tb_printf -I$(TB)/sim -I$(ROOT)/refmodel/checker -DTB_HAS_SCOREBOARD" \
    -LDFLAGS "-lpthread" -MAKEFLAGS "VK_PCH_I_FAST= VK_PCH_I_SLOW="

STUB_MODEL := $(BUILD)/stub/Vtb_top
RING_MODEL := $(BUILD)/ring/Vtb_top
RING_FILES := $(wildcard $(ROOT)/rtl/common/*.v) $(wildcard $(ROOT)/rtl/io/*.v)
RTL_MODEL  := $(BUILD)/rtl/Vtb_top
PRIM_MODEL := $(BUILD)/primitives/primitives_test

.PHONY: all primitives selftest ringtest smoke ci-cases cases design-point latency-seeds clean

all: primitives selftest

$(PRIM_MODEL): $(PRIMITIVES) $(TB)/primitives/test/primitives_test.sv
	mkdir -p $(BUILD)/primitives
	$(VERILATOR) --binary --timing -j $(JOBS) --build-jobs $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module primitives_test --Mdir $(BUILD)/primitives -o primitives_test \
	    $(PRIMITIVES) $(TB)/primitives/test/primitives_test.sv > $(BUILD)/primitives/build.log 2>&1 \
	    || (tail -30 $(BUILD)/primitives/build.log; exit 1)

primitives: $(PRIM_MODEL)
	$(PRIM_MODEL)

$(STUB_MODEL): $(PRIMITIVES) $(BOARD) $(TB)/selftest/stub_top.v $(SIM_SOURCES) $(SIM_HEADERS)
	mkdir -p $(BUILD)/stub
	@echo "building the stand-in device model"
	$(VERILATOR) $(VFLAGS) -CFLAGS '-DTB_FEATURES="\"stub\""' --Mdir $(BUILD)/stub -o Vtb_top \
	    $(PRIMITIVES) $(BOARD) $(TB)/selftest/stub_top.v $(SIM_SOURCES) > $(BUILD)/stub/build.log 2>&1 \
	    || (tail -30 $(BUILD)/stub/build.log; exit 1)

$(RING_MODEL): $(PRIMITIVES) $(BOARD) $(TB)/selftest/ring_top.v $(RING_FILES) $(SIM_SOURCES) $(SIM_HEADERS)
	mkdir -p $(BUILD)/ring
	@echo "building the device I/O ring in front of the stand-in"
	$(VERILATOR) $(VFLAGS) -CFLAGS '-DTB_FEATURES="\"stub\""' --Mdir $(BUILD)/ring -o Vtb_top \
	    $(PRIMITIVES) $(BOARD) $(RING_FILES) $(TB)/selftest/ring_top.v $(SIM_SOURCES) > $(BUILD)/ring/build.log 2>&1 \
	    || (tail -30 $(BUILD)/ring/build.log; exit 1)

$(RTL_MODEL): $(PRIMITIVES) $(BOARD) $(RTL_FILES) $(SIM_SOURCES) $(SIM_HEADERS)
	mkdir -p $(BUILD)/rtl
	@echo "building the RTL model from $(words $(RTL_FILES)) files"
	@test -n "$(RTL_FILES)" || (echo "ERROR: no RTL sources under $(ROOT)/rtl"; exit 1)
	$(VERILATOR) $(VFLAGS) +define+TB_PROBES -CFLAGS '-DTB_FEATURES="\"$(FEATURES)\""' --Mdir $(BUILD)/rtl -o Vtb_top \
	    $(RTL_INCLUDES) $(PRIMITIVES) $(BOARD) $(RTL_FILES) $(SIM_SOURCES) > $(BUILD)/rtl/build.log 2>&1 \
	    || (tail -30 $(BUILD)/rtl/build.log; exit 1)

selftest: $(STUB_MODEL)
	$(TB)/run_cases.sh $(STUB_MODEL) $(BUILD)/stub/logs $(wildcard $(TB)/selftest/cases/*.case)
	EXPECT_FAIL=1 $(TB)/run_cases.sh $(STUB_MODEL) $(BUILD)/stub/faults $(wildcard $(TB)/selftest/faults/*.case)

ringtest: $(RING_MODEL)
	$(TB)/run_cases.sh $(RING_MODEL) $(BUILD)/ring/logs $(wildcard $(TB)/selftest/cases/*.case)

smoke: $(RTL_MODEL)
	$(TB)/run_cases.sh $(RTL_MODEL) $(BUILD)/rtl/logs $(CASES)/smoke.case

# short cases that every landing runs, a few seconds each once built
CI_CASES := smoke registers core_reset core_reset_spill link_reset link_drop reject_orphan reject_retry_cross reject_lost spill_orphan r3_enqueue_after_dispatch misframing shared_flows reject_retry_unorphan link_init_request_late hunt_length hunt_embedded_completion resend_gap link_counters type_bit_errors shaper_drop align_64_idle realign_64_idle go_back_new_frame go_back_gap_errors board_reset_link_registers power_up_link_registers

ci-cases: $(RTL_MODEL)
	RESULTS=$(BUILD)/rtl/ci_results.txt $(TB)/run_cases.sh $(RTL_MODEL) $(BUILD)/rtl/logs $(addprefix $(CASES)/,$(addsuffix .case,$(CI_CASES)))

cases: $(RTL_MODEL)
	RESULTS=$(BUILD)/rtl/cases_results.txt $(TB)/run_cases.sh $(RTL_MODEL) $(BUILD)/rtl/logs $(wildcard $(CASES)/*.case)

design-point: $(RTL_MODEL)
	$(TB)/run_cases.sh $(RTL_MODEL) $(BUILD)/rtl/logs $(CASES)/design_point.case

# design point for 3 ms on four seeds, for the free-flow latency percentiles
LATENCY_SEEDS := 81 82 83 84

latency-seeds: $(RTL_MODEL)
	mkdir -p $(BUILD)/rtl/logs
	@status=0; for seed in $(LATENCY_SEEDS); do \
	    echo "=== design_point, seed $$seed, 3 ms"; \
	    log=$(BUILD)/rtl/logs/design_point_seed$$seed.log; \
	    $(RTL_MODEL) --seed $$seed --run 3000 $(CASES)/design_point.case > $$log 2>&1 || status=1; \
	    grep -E "^(free-flow latency|FAIL|[0-9]+ passed)" $$log; \
	    tail -1 $$log | grep -q "^[0-9]* passed, 0 failed$$" || status=1; \
	done; exit $$status

clean:
	rm -rf $(BUILD)
