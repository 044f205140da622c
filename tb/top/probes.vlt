// =============================================================================
// probes.vlt : design signals the top-level testbench reads
// =============================================================================

`verilator_config

// domain resets, for host frames started by a reset release
public_flat_rd -module "clock_reset" -var "rst_proc"
public_flat_rd -module "clock_reset" -var "rst_link"
public_flat_rd -module "clock_reset" -var "rst_eth_tx"
public_flat_rd -module "clock_reset" -var "rst_eth_rx"
public_flat_rd -module "clock_reset" -var "rst_sdram"
