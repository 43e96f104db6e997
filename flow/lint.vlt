`verilator_config
// Vendor primitive models are behavioural and are not held to the RTL rules
lint_off -file "*sim/ecp5/*.sv"
lint_off -rule ZERODLY -file "*sim/ecp5/*.sv"
// Package constants serve every unit, so one unit never uses them all
lint_off -rule UNUSEDPARAM -file "*rtl/rnic_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/ecc_pkg.sv"
// The core leaves status outputs of some units open on purpose (counters
// and causes that no register reads yet), so empty pins are allowed there
lint_off -rule PINCONNECTEMPTY -file "*rtl/rnic_core.sv"
