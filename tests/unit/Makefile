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

# the shaper testbench with the 1,000 events/s window of the rate check, outside CI
shaper-long:
	BUILD=$(abspath $(BUILD)) SEED=$(SEED) JOBS=$(JOBS) ./run.sh queue_shaper
	cd ../.. && $(abspath $(BUILD))/obj/queue_shaper_tb/sim +seed=$(SEED) +case=long | tee $(abspath $(BUILD))/queue_shaper_long.log
	grep -q "^PASS queue_shaper" $(abspath $(BUILD))/queue_shaper_long.log
