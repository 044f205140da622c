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

// domain clocks and crossing port handshakes, for the first-cycle monitor
public_flat_rd -module "clock_reset" -var "clk_proc"
public_flat_rd -module "clock_reset" -var "clk_link"
public_flat_rd -module "clock_reset" -var "clk_eth_tx"
public_flat_rd -module "clock_reset" -var "clk_eth_rx"
public_flat_rd -module "clock_reset" -var "clk_sdram"
public_flat_rd -module "async_fifo" -var "wr_hold"
public_flat_rd -module "async_fifo" -var "rd_hold"
public_flat_rd -module "async_fifo" -var "wr_valid"
public_flat_rd -module "async_fifo" -var "wr_ready"
public_flat_rd -module "async_fifo" -var "rd_valid"
public_flat_rd -module "async_fifo" -var "rd_ready"
public_flat_rd -module "async_fifo" -var "rd_serving"
public_flat_rd -module "link_assembly" -var "header_write"
public_flat_rd -module "link_assembly" -var "data_write"
public_flat_rd -module "handshake" -var "src_valid"
public_flat_rd -module "handshake" -var "src_ready"
public_flat_rd -module "handshake" -var "src_hold"
public_flat_rd -module "handshake" -var "dst_hold"
public_flat_rd -module "handshake" -var "request_seen"
public_flat_rd -module "handshake" -var "acknowledge"
public_flat_rd -module "handshake" -var "dst_valid"
public_flat_rd -module "frame_ring" -var "wr_commit"
public_flat_rd -module "frame_ring" -var "wr_ok"
public_flat_rd -module "frame_ring" -var "wr_hold"
public_flat_rd -module "frame_ring" -var "rd_hold"
public_flat_rd -module "frame_ring" -var "rd_available"
public_flat_rd -module "frame_ring" -var "rd_busy"
public_flat_rd -module "frame_ring" -var "rd_pointer"
public_flat_rd -module "frame_ring" -var "wr_seen"
public_flat_rd -module "output_buffer" -var "proc_hold"
public_flat_rd -module "output_buffer" -var "eth_hold"
public_flat_rd -module "output_buffer" -var "proc_clear"
public_flat_rd -module "output_buffer" -var "eth_clear"
public_flat_rd -module "output_buffer" -var "commit_valid"
public_flat_rd -module "output_buffer" -var "write_pointer"
public_flat_rd -module "output_buffer" -var "read_pointer"
public_flat_rd -module "output_buffer" -var "slot_done"
public_flat_rd -module "output_buffer" -var "returned_toggle"
public_flat_rd -module "output_buffer" -var "returned_sync"
public_flat_rd -module "output_buffer" -var "returned_seen"
public_flat_rd -module "output_buffer" -var "slot_returned"
public_flat_rd -module "output_buffer" -var "reply_request_chain"
public_flat_rd -module "output_buffer" -var "reply_returned"
public_flat_rd -module "output_buffer" -var "config_request"
public_flat_rd -module "output_buffer" -var "config_allowed"
public_flat_rd -module "output_buffer" -var "request_chain"
public_flat_rd -module "output_buffer" -var "config_acknowledge"
public_flat_rd -module "output_buffer" -var "readout_valid"
public_flat_rd -module "output_buffer" -var "readout_ready"
public_flat_rd -module "output_buffer" -var "readout_returned_gray"
public_flat_rd -module "output_buffer" -var "readout_written_gray_sync"
public_flat_rd -module "eth_transmit" -var "head_stage"
public_flat_rd -module "register_access" -var "state"

// conditions that leave a crossing port end no offer after a release
public_flat_rd -module "link_assembly" -var "reading"
public_flat_rd -module "link_assembly" -var "busy"
public_flat_rd -module "link_rx" -var "events_pending"
public_flat_rd -module "sdram_client" -var "job"
public_flat_rd -module "sdram_client" -var "start_words"
public_flat_rd -module "sdram_client" -var "sdram_ready"
public_flat_rd -module "sdram_client" -var "readout_state"
public_flat_rd -module "sdram_client" -var "replay_state"
public_flat_rd -module "sdram_client" -var "replay_pad"
public_flat_rd -module "sdram_client" -var "readout_pad"

// replayed frames and record words, for sdram_trace.txt
public_flat_rd -module "sdram_client" -var "frame_valid"
public_flat_rd -module "sdram_client" -var "frame_ready"
public_flat_rd -module "sdram_client" -var "frame_last"
public_flat_rd -module "sdram_client" -var "frame_data"
public_flat_rd -module "async_fifo" -var "wr_data"
public_flat_rd -module "sdram_engine" -var "state"
public_flat_rd -module "sdram_engine" -var "initialized"
public_flat_rd -module "sdram_engine" -var "reads_in_flight"
public_flat_rd -module "receive_parser" -var "in_frame"
public_flat_rd -module "eth_transmit" -var "active"

// frames completed with zero words after a reset, for cuts.txt
public_flat_rd -module "link_rx" -var "padding"
public_flat_rd -module "link_rx" -var "word"
public_flat_rd -module "sdram_client" -var "replay_word"

// link training, for the scan point at a lane return and the eye centres
public_flat_rd -module "link_training" -var "training"
public_flat_rd -module "link_training" -var "trained"
public_flat_rd -module "link_training" -var "trainings"
public_flat_rd -module "link_training" -var "point"

// frame headers at ping timing, logged in lane fault runs
public_flat_rd -module "ping_timing" -var "header_valid"
public_flat_rd -module "ping_timing" -var "header"
