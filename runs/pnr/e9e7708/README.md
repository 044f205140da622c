# Locked place and route of release 1.1 at commit e9e7708

These are the place-and-route runs of `make -j12 release` on a clean
checkout of e9e7708, the release 1.1 commit. The shell carries the two
changes of the release (the loss bit of a header flags the frame before it,
and the receive parser takes frames only once it holds its settings), locked
from the RTL of 5fc698b (`runs/floorplan/`). The core is unchanged since
7a6076c. Each variant was joined from the shell netlist and its own core
netlist, checked against the committed shell lock (`make floorplan-check`)
and placed around it on seeds 1 to 4 (`make floorplan-pnr`: Yosys 0.69,
nextpnr-ecp5 0.11.1, `--placer static`, LFE5U-85F, CABGA554, speed grade 7,
the regions of `constraints/regions.txt`, no allow-fail or
allow-unconstrained option).

## Results

Every run met every clock, reported no hold violation, kept all 26,189
locked shell cells at their BELs and every other placed cell in its region
(`tools/shell_lock.py check`), and packed its bitstream. The committed seed
is 1. Fmax in MHz against 73.73 MHz (clk_proc, clk_link), 125 MHz
(rgmii_rxc, clk_eth_tx) and 100 MHz (clk_sdram):

| BEAMS | Seed | clk_proc | clk_link | rgmii_rxc | clk_eth_tx | clk_sdram | Hold | LUT4 | EBR | MULT18 | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 256 | 1 | 83.90 | 103.81 | 142.39 | 144.40 | 108.00 | 0 violations | 25,103 | 88 | 110 | packed |
| 256 | 2 | 83.84 | 103.98 | 144.34 | 143.91 | 108.27 | 0 violations | 25,103 | 88 | 110 | packed |
| 256 | 3 | 84.32 | 103.81 | 147.21 | 144.40 | 105.71 | 0 violations | 25,103 | 88 | 110 | packed |
| 256 | 4 | 81.02 | 103.81 | 143.39 | 140.73 | 106.97 | 0 violations | 25,103 | 88 | 110 | packed |
| 128 | 1 | 84.55 | 103.54 | 145.33 | 144.40 | 106.77 | 0 violations | 20,406 | 72 | 62 | packed |
| 128 | 2 | 85.57 | 104.22 | 146.58 | 145.12 | 107.43 | 0 violations | 20,406 | 72 | 62 | packed |
| 128 | 3 | 84.29 | 103.81 | 144.38 | 144.40 | 106.94 | 0 violations | 20,406 | 72 | 62 | packed |
| 128 | 4 | 85.59 | 103.87 | 141.28 | 145.12 | 107.37 | 0 violations | 20,406 | 72 | 62 | packed |

The LUT4 column counts every TRELLIS_COMB, carry cells included. Against
release 1.0 (83213c4, `runs/pnr/83213c4/`) both variants grew by 12 LUT4s.
The new placement of the shell raised the worst clk_proc by 5.7 MHz (256
beams) and 7.9 MHz (128 beams), and lowered the worst clk_link, rgmii_rxc,
clk_eth_tx and clk_sdram, each still above its clock by more than 5 %.

| BEAMS | Figure | 83213c4 | e9e7708 |
|---|---|---|---|
| 256 | LUT4 | 25,091 | 25,103 |
| 256 | clk_proc, worst seed | 75.33 MHz | 81.02 MHz |
| 256 | clk_link, worst seed | 108.79 MHz | 103.81 MHz |
| 256 | rgmii_rxc, worst seed | 152.09 MHz | 142.39 MHz |
| 256 | clk_eth_tx, worst seed | 150.78 MHz | 140.73 MHz |
| 256 | clk_sdram, worst seed | 107.84 MHz | 105.71 MHz |
| 128 | LUT4 | 20,394 | 20,406 |
| 128 | clk_proc, worst seed | 76.42 MHz | 84.29 MHz |

## Limiting paths

`tools/critical_paths.py` on the logs no longer names one clk_proc path in
every run. The limiting path runs from the register of `rst_proc` to the
store client's record count in two runs (256 beams seed 4 and 128 beams
seed 1, 12.34 and 11.83 ns, 8 LUT levels), from the register bus address of
register access to the register file's read data or status in four (9 or 10
LUT levels), and from the SDRAM return FIFO's block RAM to its read pointer
in two (6 LUT levels). All lie in the locked shell. No clock is limited by a path inside the beam core. The worst
run of each variant:

```
$glbnet$clk_proc                    12.34 ns  8 LUT levels   (256 beams, seed 4)
    from u_shell.rst_proc_TRELLIS_FF_Q.Q
    to   u_shell.u_sdram_store.u_client.records_TRELLIS_FF_Q_2.CE
$glbnet$rgmii_rxc$TRELLIS_IO_IN      6.97 ns  7 LUT levels
    from u_shell.u_eth_receive.u_parser.ip_rotor_TRELLIS_FF_Q_31.Q
    to   u_shell.u_eth_receive.u_parser.ip_ok_TRELLIS_FF_Q.CE
$glbnet$u_shell.clk_eth_tx           7.11 ns  6 LUT levels
    from u_shell.u_beam_output.u_buffer.write_gray_sync_TRELLIS_FF_Q_1.Q
    to   u_shell.u_beam_output.u_transmit.head_stage_TRELLIS_FF_Q_1.CE
$glbnet$u_shell.clk_link             9.63 ns  12 LUT levels
    from u_shell.u_link_rx.u_training.centre[3]_TRELLIS_FF_Q.Q
    to   u_shell.u_link_rx.u_training.offset_low_TRELLIS_FF_Q_4.CE
$glbnet$u_shell.clk_sdram            9.35 ns  8 LUT levels
    from u_shell.u_sdram_store.u_engine.record_word_TRELLIS_FF_Q_3.Q
    to   u_shell.u_sdram_store.u_command_fifo.memory.0.0.ADB9
```

```
$glbnet$clk_proc                    11.86 ns  10 LUT levels  (128 beams, seed 3)
    from u_shell.u_register_access.bus_addr_TRELLIS_FF_Q_13.Q
    to   u_shell.u_register_file.bus_rdata_TRELLIS_FF_Q_11.DI
$glbnet$rgmii_rxc$TRELLIS_IO_IN      6.93 ns  7 LUT levels
    from u_shell.u_eth_receive.u_parser.rx_byte_TRELLIS_FF_Q_1.Q
    to   u_shell.u_eth_receive.u_parser.ip_ok_TRELLIS_FF_Q.CE
$glbnet$u_shell.clk_eth_tx           6.93 ns  6 LUT levels
    from u_shell.u_beam_output.u_buffer.write_gray_sync_TRELLIS_FF_Q_1.Q
    to   u_shell.u_beam_output.u_transmit.head_stage_TRELLIS_FF_Q_1.CE
$glbnet$u_shell.clk_link             9.63 ns  12 LUT levels
    from u_shell.u_link_rx.u_training.centre[3]_TRELLIS_FF_Q.Q
    to   u_shell.u_link_rx.u_training.offset_low_TRELLIS_FF_Q_4.CE
$glbnet$u_shell.clk_sdram            9.35 ns  8 LUT levels
    from u_shell.u_sdram_store.u_engine.record_word_TRELLIS_FF_Q_3.Q
    to   u_shell.u_sdram_store.u_command_fifo.memory.0.0.ADB13
```

## Not done

The clk_proc margin, 9.9 to 16.1 % over the seeds, comes from the new
placement alone, so another lock can move it again. Its paths were not
shortened. The summaries and placement pictures of seed 1 are kept here;
the other runs are reported in the table only.
