`verilator_config
// primitive models belong to the testbench
lint_off -file "*tb/primitives/*"
// unconnected outputs of instances are intended
lint_off -rule PINCONNECTEMPTY
// power-on resets assert asynchronously in the reset cells and are used as
// synchronous resets in the domains, whose release they reach synchronized
lint_off -rule SYNCASYNCNET
// power-up values of the I/O and reset registers
lint_off -rule PROCASSINIT -file "*rtl/io/*"
