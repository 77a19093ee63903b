# Unit testbenches

BUILD ?= ../../build/unit
SEED ?= 1
JOBS ?= 3

.PHONY: all broken

# every unit testbench
all:
	BUILD=$(abspath $(BUILD)) SEED=$(SEED) JOBS=$(JOBS) ./run.sh $(TESTS)

# every checker against a deliberately wrong expectation
broken:
	BUILD=$(abspath $(BUILD)) SEED=$(SEED) JOBS=$(JOBS) ./run.sh --broken $(TESTS)
