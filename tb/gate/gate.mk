# Gate-level model of the testbench, read after tb/Makefile

YOSYS_SHARE := $(shell yosys-config --datdir 2>/dev/null)

# Take yosys's cell models without cells_sim.v, whose DP16KD is an empty black box
YOSYS_CELLS := $(YOSYS_SHARE)/ecp5/common_sim.vh $(YOSYS_SHARE)/ecp5/ccu2c_sim.vh $(YOSYS_SHARE)/simcells.v
NETLIST     ?= $(BUILD)/mudgee_top_netlist.v
GATE_MODEL  := $(BUILD)/gate/Vtb_top

# The testbench's models stand in where yosys has only black boxes (DP16KD among them), and for
# TRELLIS_IO, whose yosys model compares its tristate control with z, which Verilator refuses
GATE_PRIMITIVES := $(PRIMITIVES)

.PHONY: gate-model

# Verilator keeps the first of two models of a cell, so the testbench's come first, and a
# second model of any cell other than the I/O cells stops the build
$(GATE_MODEL): $(NETLIST) $(GATE_PRIMITIVES) $(BOARD) $(SIM_SOURCES) $(SIM_HEADERS)
	@for file in $(YOSYS_CELLS); do test -f $$file || { echo "ERROR: no yosys cell models at $$file"; exit 1; }; done
	@test -s $(NETLIST) || (echo "ERROR: no netlist at $(NETLIST)"; exit 1)
	mkdir -p $(BUILD)/gate
	@echo "building the gate-level model from $(NETLIST)"
	$(VERILATOR) $(VFLAGS) -Wno-PINMISSING -I$(YOSYS_SHARE)/ecp5 -CFLAGS '-DTB_FEATURES="\"$(FEATURES)\""' --Mdir $(BUILD)/gate -o Vtb_top \
	    $(GATE_PRIMITIVES) $(YOSYS_CELLS) $(BOARD) $(NETLIST) $(SIM_SOURCES) \
	    > $(BUILD)/gate/build.log 2>&1 || (tail -30 $(BUILD)/gate/build.log; exit 1)
	@io_cells=" $$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $(TB)/primitives/io.v | tr '\n' ' ') "; \
	for cell in $$(sed -n "s/.*Duplicate declaration of module: '\(.*\)'.*/\1/p" $(BUILD)/gate/build.log); do \
	    case "$$io_cells" in *" $$cell "*) ;; \
	    *) echo "ERROR: $$cell is modelled twice, see $(BUILD)/gate/build.log"; rm -f $@; exit 1 ;; esac; \
	done

gate-model: $(GATE_MODEL)
