// Console hook for simulator output
#pragma once

// Every $display passes through here so that ERROR lines from the design are counted
int tb_printf(const char* format, ...) __attribute__((format(printf, 1, 2)));
long tb_design_errors();
