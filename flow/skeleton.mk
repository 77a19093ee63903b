# Clock and I/O skeleton, from synthesis to the placement picture
# usage: make -f flow/skeleton.mk [BUILD=build/skeleton] [SEED=1]

BUILD ?= build/skeleton
SEED ?= 1
RTL := rtl/common/sync_bits.v $(sort $(wildcard rtl/io/*.v)) rtl/top/skeleton_top.v

.PHONY: all pins
all: $(BUILD)/clocks.txt $(BUILD)/placement.png

# pin map against the pin table and the package
pins:
	python3 scripts/check_pins.py --top rtl/top/skeleton_top.v

# synthesis
$(BUILD)/skeleton.json: $(RTL)
	@mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/yosys.log -p "read_verilog -DSYNTHESIS $(RTL); synth_ecp5 -top skeleton_top -json $@; tee -o $(BUILD)/stat.txt stat"

# place and route on the committed pins and seed
$(BUILD)/routed.json: $(BUILD)/skeleton.json constraints/mudgee.lpf | pins
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --seed $(SEED) \
	    --lpf constraints/mudgee.lpf --json $< --write $@ \
	    --report $(BUILD)/report.json --textcfg $(BUILD)/skeleton.config \
	    --log $(BUILD)/nextpnr.log --quiet

# clock report against the targets
$(BUILD)/clocks.txt: $(BUILD)/routed.json
	python3 flow/skeleton_report.py $(BUILD) > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

# placement picture
$(BUILD)/placement.png: $(BUILD)/routed.json
	python3 scripts/placement_png.py $< constraints/pin_table.csv $@
