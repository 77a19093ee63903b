# Synthesis of the whole design
yosys -import

set out $::env(OUT)
set sources $::env(RTL)

# read the design
read_verilog -sv -DSYNTHESIS -I rtl/common {*}$sources
read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v
hierarchy -check -top mudgee_top

# map to the device
synth_ecp5 -top mudgee_top -nowidelut -json $out/mudgee_top.json
tee -o $out/stat.txt stat
