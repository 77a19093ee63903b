`verilator_config
// primitive models belong to the testbench
lint_off -file "*tb/primitives/*"
// unconnected outputs of instances are intended
lint_off -rule PINCONNECTEMPTY
