# Reference model and scoreboard

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SOURCE := $(ROOT)/refmodel
BUILD ?= $(ROOT)/build/refmodel

CXX ?= g++
CC ?= gcc
CXXFLAGS ?= -O2 -g
CFLAGS ?= -O2 -g
WARNINGS := -Wall -Wextra -Werror
override CXXFLAGS += -std=c++17 $(WARNINGS) -I$(SOURCE)/checker -I$(SOURCE)/model
override CFLAGS += -std=c99 $(WARNINGS) -I$(SOURCE)/checker

LIBRARY := $(BUILD)/libscoreboard.a
MODEL := $(BUILD)/refmodel
TESTS := $(BUILD)/test_scoreboard

CHECKER_SOURCES := $(SOURCE)/checker/scoreboard.cpp $(SOURCE)/checker/conformance.cpp
MODEL_SOURCES := $(SOURCE)/model/device.cpp $(SOURCE)/model/traffic.cpp $(SOURCE)/model/main.cpp
TEST_SOURCES := $(SOURCE)/tests/test_scoreboard.cpp $(SOURCE)/tests/test_conformance.cpp
C_TEST_SOURCES := $(SOURCE)/tests/test_c_interface.c

HEADERS := $(wildcard $(SOURCE)/checker/*.h $(SOURCE)/model/*.h $(SOURCE)/tests/*.h)

SEED ?= 1
EVENTS ?= 2000000
LONG_EVENTS ?= 100000000
LONG_SEEDS ?= 11 12 13

# Trains of one flow give a mean burst close to four
TRAFFIC ?= --train-length 9 --trains 4

.PHONY: all check test smoke planted spill-rules long clean

all: $(LIBRARY) $(MODEL) $(TESTS)

check: test smoke planted

$(BUILD)/%.o: $(SOURCE)/%.cpp $(HEADERS)
	@mkdir -p $(dir $@)
	$(CXX) $(CXXFLAGS) -c $< -o $@

$(BUILD)/%.o: $(SOURCE)/%.c $(HEADERS)
	@mkdir -p $(dir $@)
	$(CC) $(CFLAGS) -c $< -o $@

$(LIBRARY): $(CHECKER_SOURCES:$(SOURCE)/%.cpp=$(BUILD)/%.o)
	ar rcs $@ $^

$(MODEL): $(MODEL_SOURCES:$(SOURCE)/%.cpp=$(BUILD)/%.o) $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

$(TESTS): $(TEST_SOURCES:$(SOURCE)/%.cpp=$(BUILD)/%.o) $(C_TEST_SOURCES:$(SOURCE)/%.c=$(BUILD)/%.o) $(LIBRARY)
	$(CXX) $(CXXFLAGS) $^ -o $@

test: $(TESTS)
	$(TESTS)

smoke: $(MODEL)
	$(MODEL) --seed $(SEED) --events $(EVENTS) $(TRAFFIC)

# Each planted fault must make the model exit with status 1
planted: $(MODEL)
	@for fault in double-binding reorder loss duplication host-reorder short-burst doubt-loss lost-debits oldest-probe; do \
	    echo "planted fault $$fault"; \
	    $(MODEL) --seed $(SEED) --events 300000 $(TRAFFIC) --plant $$fault > $(BUILD)/planted-$$fault.log 2>&1; \
	    status=$$?; tail -n 16 $(BUILD)/planted-$$fault.log; \
	    if [ $$status -ne 1 ]; then echo "planted fault $$fault: exit status $$status, expected 1"; exit 1; fi; \
	    echo "planted fault $$fault: caught"; \
	done

# The plan's tail rule and the specification's parking rule must break order, park-all must not,
# with the traffic of the first release
spill-rules: $(MODEL)
	@for rule in tail park park-all; do \
	    expected=1; if [ $$rule = park-all ]; then expected=0; fi; \
	    $(MODEL) --seed 2 --events 2000000 --progress 0 --no-shaper --spill-orphan $$rule > $(BUILD)/spill-$$rule.log 2>&1; \
	    status=$$?; \
	    grep -E '^scoreboard: order' $(BUILD)/spill-$$rule.log | head -n 2; \
	    grep -E 'orphan spill rewrites|^  parked|violations order' $(BUILD)/spill-$$rule.log; \
	    if [ $$status -ne $$expected ]; then echo "spill rule $$rule: exit status $$status, expected $$expected"; exit 1; fi; \
	    echo "spill rule $$rule: exit status $$status as expected"; \
	done

long: $(MODEL)
	@for seed in $(LONG_SEEDS); do \
	    echo "long run seed $$seed"; \
	    ( $(MODEL) --seed $$seed --events $(LONG_EVENTS) $(TRAFFIC) > $(BUILD)/long-$$seed.log 2>&1; \
	      echo $$? > $(BUILD)/long-$$seed.status ) & \
	done; wait
	@failed=0; for seed in $(LONG_SEEDS); do \
	    tail -n 100 $(BUILD)/long-$$seed.log; \
	    status=$$(cat $(BUILD)/long-$$seed.status); \
	    echo "long run seed $$seed: exit status $$status"; \
	    if [ $$status -ne 0 ]; then failed=1; fi; \
	done; exit $$failed

clean:
	rm -rf $(BUILD)
