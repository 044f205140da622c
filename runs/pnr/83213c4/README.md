# Locked place and route of release 1.0 at commit 83213c4

These are the place-and-route runs of `make -j12 release` on a clean
checkout of 83213c4, the release 1.0 commit. The shell is the completed
shell (PHY management, register replies, counting after the FCS, whole host
write records, the training repeat), locked from the RTL of e214650
(`runs/floorplan/`), and the core is that of 7a6076c with the
split-aperture bearing phase. Each variant was joined from the shell
netlist and its own core netlist, checked against the committed shell lock
(`make floorplan-check`) and placed around it on seeds 1 to 4
(`make floorplan-pnr`: Yosys 0.69, nextpnr-ecp5 0.11.1, `--placer static`,
LFE5U-85F, CABGA554, speed grade 7, the regions of
`constraints/regions.txt`, no allow-fail or allow-unconstrained option).

## Results

Every run met every clock, reported no hold violation, kept all 26,176
locked shell cells at their BELs and every other placed cell in its region
(`tools/shell_lock.py check`), and packed its bitstream. The committed seed
is 1. Fmax in MHz against 73.73 MHz (clk_proc, clk_link), 125 MHz
(rgmii_rxc, clk_eth_tx) and 100 MHz (clk_sdram):

| BEAMS | Seed | clk_proc | clk_link | rgmii_rxc | clk_eth_tx | clk_sdram | Hold | LUT4 | EBR | MULT18 | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 256 | 1 | 76.95 | 109.78 | 152.09 | 150.78 | 107.84 | 0 violations | 25,091 | 88 | 110 | packed |
| 256 | 2 | 75.33 | 108.79 | 163.13 | 150.78 | 111.01 | 0 violations | 25,091 | 88 | 110 | packed |
| 256 | 3 | 76.75 | 109.49 | 157.55 | 155.01 | 109.84 | 0 violations | 25,091 | 88 | 110 | packed |
| 256 | 4 | 76.69 | 109.78 | 153.75 | 155.01 | 110.10 | 0 violations | 25,091 | 88 | 110 | packed |
| 128 | 1 | 76.87 | 109.47 | 156.05 | 155.01 | 109.28 | 0 violations | 20,394 | 72 | 62 | packed |
| 128 | 2 | 76.42 | 109.37 | 147.47 | 150.78 | 111.99 | 0 violations | 20,394 | 72 | 62 | packed |
| 128 | 3 | 76.68 | 109.82 | 148.59 | 150.78 | 108.72 | 0 violations | 20,394 | 72 | 62 | packed |
| 128 | 4 | 77.07 | 109.37 | 156.27 | 150.78 | 107.71 | 0 violations | 20,394 | 72 | 62 | packed |

The LUT4 column counts every TRELLIS_COMB, carry cells included. Against
7a6076c the completed shell added 932 LUT4s and 3 block RAMs to both
variants. 256 beams stay 21,409 LUT4s below the 46,500 budget and 24,909
below the 50,000 limit.

| BEAMS | Figure | 7a6076c | 83213c4 |
|---|---|---|---|
| 256 | LUT4 | 24,159 | 25,091 |
| 256 | EBR | 85 | 88 |
| 256 | shell region LUT4 | 12,907 | 13,839 |
| 256 | clk_proc, worst seed | 83.84 MHz | 75.33 MHz |
| 256 | clk_eth_tx, worst seed | 154.61 MHz | 150.78 MHz |
| 256 | clk_sdram, worst seed | 114.56 MHz | 107.84 MHz |
| 128 | LUT4 | 19,462 | 20,394 |
| 128 | clk_proc, worst seed | 83.04 MHz | 76.42 MHz |

## Limiting paths

`tools/critical_paths.py` on the logs names the same limiting path of
clk_proc in all eight runs: the register of `rst_proc` to the padding flag
of the link receiver, 13.0 to 13.3 ns with 7 LUT levels, most of it routing
across the shell band. It lies in the locked shell and is met with 0.29 to
0.59 ns of slack. No clock is limited by a path inside the beam core. The
worst run of each variant:

```
$glbnet$clk_proc                    13.27 ns  7 LUT levels   (256 beams, seed 2)
    from u_shell.rst_proc_TRELLIS_FF_Q.Q
    to   u_shell.u_link_rx.padding_TRELLIS_FF_Q.DI
$glbnet$rgmii_rxc$TRELLIS_IO_IN      6.13 ns  5 LUT levels
    from u_shell.u_eth_receive.u_answers.wr_sent_TRELLIS_FF_Q.Q
    to   u_shell.u_eth_receive.u_answers.wr_toggle_TRELLIS_FF_Q.CE
$glbnet$u_shell.clk_eth_tx           6.63 ns  6 LUT levels
    from u_shell.u_beam_output.u_buffer.read_gray_TRELLIS_FF_Q_4.Q
    to   u_shell.u_beam_output.u_transmit.head_stage_TRELLIS_FF_Q_1.CE
$glbnet$u_shell.clk_link             9.19 ns  10 LUT levels
    from u_shell.u_link_rx.u_training.taps_TRELLIS_FF_Q_21.Q
    to   u_shell.u_link_rx.u_training.repeat_wanted_TRELLIS_FF_Q.LSR
$glbnet$u_shell.clk_sdram            9.01 ns  9 LUT levels
    from u_shell.u_sdram_store.u_controller.entry_valid_TRELLIS_FF_Q.Q
    to   u_shell.u_sdram_store.request_write_TRELLIS_FF_Q.DI
```

```
$glbnet$clk_proc                    13.09 ns  7 LUT levels   (128 beams, seed 2)
    from u_shell.rst_proc_TRELLIS_FF_Q.Q
    to   u_shell.u_link_rx.padding_TRELLIS_FF_Q.DI
$glbnet$rgmii_rxc$TRELLIS_IO_IN      6.78 ns  5 LUT levels
    from u_shell.u_eth_receive.u_answers.wr_sent_TRELLIS_FF_Q.Q
    to   u_shell.u_eth_receive.u_answers.wr_toggle_TRELLIS_FF_Q.CE
$glbnet$u_shell.clk_eth_tx           6.63 ns  6 LUT levels
    from u_shell.u_beam_output.u_buffer.read_gray_TRELLIS_FF_Q_4.Q
    to   u_shell.u_beam_output.u_transmit.head_stage_TRELLIS_FF_Q_1.CE
$glbnet$u_shell.clk_link             9.14 ns  10 LUT levels
    from u_shell.u_link_rx.u_training.taps_TRELLIS_FF_Q_21.Q
    to   u_shell.u_link_rx.u_training.repeat_wanted_TRELLIS_FF_Q.LSR
$glbnet$u_shell.clk_sdram            8.93 ns  9 LUT levels
    from u_shell.u_sdram_store.u_controller.entry_valid_TRELLIS_FF_Q.Q
    to   u_shell.u_sdram_store.request_write_TRELLIS_FF_Q.DI
```

## Not done

The clk_proc margin, 2 to 4.5 % over the seeds, is the smallest of the
project's runs, and its path was not shortened before the lock, because a
change to the shell RTL needs a new lock and closure (README, known issue
4). The summaries and placement pictures of seed 1 are kept here; the other
runs are reported in the table only.
