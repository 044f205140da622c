`verilator_config
// =============================================================================
// lint_waivers.vlt : Verilator lint waivers for the whole design
// =============================================================================

// Yosys ECP5 cell library, read in place for its port lists only
lint_off -file "*/share/yosys/ecp5/cells_bb.v"

// Unused primitive outputs are left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/clock_reset.v"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/io_cells.v"
