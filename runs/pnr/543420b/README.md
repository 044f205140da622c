# Locked place and route of release 1.2 at commit 543420b

These are the place-and-route runs of `make -j12 release` on a clean
checkout of 543420b, the release 1.2 commit. The shell holds every register
that is kept through a domain reset while that reset is asserted, and it is
locked from the RTL of 05364e1 on lock seed 2 (`runs/floorplan/`). The core
is unchanged since 7a6076c. Each variant was joined from the shell netlist
and its own core netlist, checked against the committed shell lock (`make
floorplan-check`) and placed around it on seeds 1 to 4 (`make
floorplan-pnr`: Yosys 0.69, nextpnr-ecp5 0.11.1, `--placer static`,
LFE5U-85F, CABGA554, speed grade 7, the regions of `constraints/regions.txt`,
no allow-fail or allow-unconstrained option).

## Results

Every run met every clock, reported no hold violation, kept all 26,178
locked shell cells at their BELs and every other placed cell in its region
(`tools/shell_lock.py check`), and packed its bitstream. The committed seed
is 1. Fmax in MHz against 73.73 MHz (clk_proc, clk_link), 125 MHz
(rgmii_rxc, clk_eth_tx) and 100 MHz (clk_sdram):

| BEAMS | Seed | clk_proc | clk_link | rgmii_rxc | clk_eth_tx | clk_sdram | Hold | LUT4 | EBR | MULT18 | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 256 | 1 | 88.15 | 107.81 | 147.36 | 158.43 | 102.62 | 0 violations | 25,090 | 88 | 110 | packed |
| 256 | 2 | 87.96 | 107.99 | 152.46 | 160.72 | 106.25 | 0 violations | 25,090 | 88 | 110 | packed |
| 256 | 3 | 87.02 | 107.98 | 151.77 | 156.35 | 108.53 | 0 violations | 25,090 | 88 | 110 | packed |
| 256 | 4 | 88.12 | 105.27 | 152.46 | 152.70 | 108.53 | 0 violations | 25,090 | 88 | 110 | packed |
| 128 | 1 | 84.00 | 105.02 | 148.77 | 157.70 | 104.24 | 0 violations | 20,393 | 72 | 62 | packed |
| 128 | 2 | 85.84 | 105.88 | 148.21 | 154.11 | 104.56 | 0 violations | 20,393 | 72 | 62 | packed |
| 128 | 3 | 86.63 | 105.12 | 152.46 | 158.43 | 108.26 | 0 violations | 20,393 | 72 | 62 | packed |
| 128 | 4 | 85.80 | 105.17 | 151.81 | 153.56 | 106.25 | 0 violations | 20,393 | 72 | 62 | packed |

The LUT4 column counts every TRELLIS_COMB, carry cells included. Both
variants use 13 LUT4s fewer than release 1.1. With the new lock the worst
clk_proc rose by 6.0 MHz with 256 beams and fell by 0.3 MHz with 128 beams.
The worst clk_link, rgmii_rxc and clk_eth_tx rose in both variants, and the
worst clk_sdram fell by 3.1 MHz (256 beams) and 2.5 MHz (128 beams).
clk_sdram is now the clock with the least margin, 2.6 % on the committed
seed with 256 beams.

| BEAMS | Figure | e9e7708 | 543420b |
|---|---|---|---|
| 256 | LUT4 | 25,103 | 25,090 |
| 256 | clk_proc, worst seed | 81.02 MHz | 87.02 MHz |
| 256 | clk_link, worst seed | 103.81 MHz | 105.27 MHz |
| 256 | rgmii_rxc, worst seed | 142.39 MHz | 147.36 MHz |
| 256 | clk_eth_tx, worst seed | 140.73 MHz | 152.70 MHz |
| 256 | clk_sdram, worst seed | 105.71 MHz | 102.62 MHz |
| 128 | LUT4 | 20,406 | 20,393 |
| 128 | clk_proc, worst seed | 84.29 MHz | 84.00 MHz |
| 128 | clk_sdram, worst seed | 106.77 MHz | 104.24 MHz |

## Limiting paths

`tools/critical_paths.py` names the same clk_sdram path in all eight runs:
from the SDRAM controller's refresh due flag through the command decode into
the output register of `sdram_we_n` (9.21 to 9.74 ns, 6 LUT levels). The
clk_proc path runs from the beam output's reset handshake into the enables of
the repeat store's sequence numbers in three 256-beam runs (7 LUT levels) and
from the register bus address to the register file's read data in the other
five (10 LUT levels). All lie in the locked shell, and no clock is limited by
a path inside the beam core. Seed 1 of each variant:

```
$glbnet$clk_proc                    11.34 ns  7 LUT levels   (256 beams, seed 1)
    from u_shell.u_beam_output.u_buffer.u_reset.a_acknowledge_TRELLIS_FF_Q.Q
    to   u_shell.u_register_access.entry_sequence_TRELLIS_FF_Q_34.CE
$glbnet$rgmii_rxc$TRELLIS_IO_IN      6.79 ns  7 LUT levels
    from u_shell.u_eth_receive.u_parser.type_arp_TRELLIS_FF_Q.Q
    to   u_shell.u_eth_receive.u_parser.answer_data_TRELLIS_FF_Q_7.DI
$glbnet$u_shell.clk_eth_tx           6.31 ns  5 LUT levels
    from u_shell.u_beam_output.u_transmit.active_TRELLIS_FF_Q.Q
    to   u_shell.u_beam_output.u_transmit.answer_frame_end_TRELLIS_FF_Q_1.LSR
$glbnet$u_shell.clk_link             9.28 ns  11 LUT levels
    from u_shell.u_link_rx.u_training.scan_lane_TRELLIS_FF_Q_DI_LUT4_C_Z_TRELLIS_FF_DI_1.Q
    to   u_shell.u_link_rx.u_training.offset_low_TRELLIS_FF_Q_4.CE
$glbnet$u_shell.clk_sdram            9.74 ns  6 LUT levels
    from u_shell.u_sdram_store.u_controller.refresh_due_TRELLIS_FF_Q.Q
    to   sdram_we_n$tr_io$IOL.TXDATA0
```

```
$glbnet$clk_proc                    11.90 ns  10 LUT levels  (128 beams, seed 1)
    from u_shell.u_register_access.bus_addr_TRELLIS_FF_Q_11.Q
    to   u_shell.u_register_file.bus_rdata_TRELLIS_FF_Q_20.DI
$glbnet$rgmii_rxc$TRELLIS_IO_IN      6.72 ns  7 LUT levels
    from u_shell.u_eth_receive.u_parser.type_arp_TRELLIS_FF_Q.Q
    to   u_shell.u_eth_receive.u_parser.answer_data_TRELLIS_FF_Q_7.DI
$glbnet$u_shell.clk_eth_tx           6.34 ns  5 LUT levels
    from u_shell.u_beam_output.u_transmit.active_TRELLIS_FF_Q.Q
    to   u_shell.u_beam_output.u_transmit.answer_frame_end_TRELLIS_FF_Q_1.LSR
$glbnet$u_shell.clk_link             9.52 ns  11 LUT levels
    from u_shell.u_link_rx.u_training.scan_lane_TRELLIS_FF_Q_DI_LUT4_C_Z_TRELLIS_FF_DI_1.Q
    to   u_shell.u_link_rx.u_training.offset_low_TRELLIS_FF_Q_4.CE
$glbnet$u_shell.clk_sdram            9.59 ns  6 LUT levels
    from u_shell.u_sdram_store.u_controller.refresh_due_TRELLIS_FF_Q.Q
    to   sdram_we_n$tr_io$IOL.TXDATA0
```

## Not done

The clk_sdram margin, 2.6 to 8.5 % over the seeds, comes from the placement
of the lock, whose own run reached 106.18 MHz. Its path, six LUT levels from
the refresh flag into the pin's output register, was not shortened in this
release. The summaries and placement pictures of seed 1 are kept here; the
other runs are reported in the table only.
