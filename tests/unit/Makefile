# Unit testbenches

BUILD ?= ../../build/unit
SEED ?= 1
JOBS ?= 3

.PHONY: all broken shaper-long

# every unit testbench
all:
	BUILD=$(abspath $(BUILD)) SEED=$(SEED) JOBS=$(JOBS) ./run.sh $(TESTS)

# every checker against a deliberately wrong expectation
broken:
	BUILD=$(abspath $(BUILD)) SEED=$(SEED) JOBS=$(JOBS) ./run.sh --broken $(TESTS)

# the shaper testbench with the 1,000 events/s window of the rate check, outside CI,
# built with -O2 because it runs 99 million cycles
LONG = $(abspath $(BUILD))/queue_shaper_long
shaper-long:
	mkdir -p $(LONG)
	cd ../.. && verilator --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -CFLAGS -O2 \
	    -Irtl/common -Itests/unit --top-module queue_shaper_tb tests/unit/queue_shaper_tb.sv \
	    rtl/core/queue_lists.v rtl/core/queue_shaper.v tests/unit/queue_lists_release_1_0.v \
	    --Mdir $(LONG)/obj -o sim > $(LONG)/build.log 2>&1
	cd ../.. && $(LONG)/obj/sim +seed=$(SEED) +case=long > $(LONG)/run.log 2>&1; grep -v "^queue_shaper: long: [0-9]" $(LONG)/run.log
	grep -q "^PASS queue_shaper" $(LONG)/run.log
