# Locked place and route of both variants at commit 3aa5820

These are the place-and-route runs of `make -j12 release` on a clean
checkout of 3aa5820. Each variant was joined from the shell netlist and its
own core netlist, checked against the committed shell lock
(`make floorplan-check`) and placed around it on seeds 1 to 4
(`make floorplan-pnr`: Yosys 0.69, nextpnr-ecp5 0.11.1, `--placer static`,
LFE5U-85F, CABGA554, speed grade 7, the regions of `constraints/regions.txt`,
no allow-fail or allow-unconstrained option). The lock came from the lock
run recorded in `runs/floorplan/`.

## Results

Every run met every clock, reported no hold violation, kept all 24,306
locked shell cells at their BELs and every other placed cell in its region
(`tools/shell_lock.py check`), and packed its bitstream. Fmax in MHz against
73.73 MHz (clk_proc, clk_link), 125 MHz (rgmii_rxc, clk_eth_tx) and 100 MHz
(clk_sdram):

| BEAMS | Seed | clk_proc | clk_link | rgmii_rxc | clk_eth_tx | clk_sdram | Hold | LUT4 | EBR | MULT18 | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 256 | 1 | 82.67 | 114.48 | 150.35 | 163.75 | 116.36 | 0 violations | 21,411 | 85 | 110 | packed |
| 256 | 2 | 85.21 | 110.25 | 152.53 | 156.52 | 116.99 | 0 violations | 21,411 | 85 | 110 | packed |
| 256 | 3 | 83.65 | 111.62 | 148.59 | 161.68 | 116.99 | 0 violations | 21,411 | 85 | 110 | packed |
| 256 | 4 | 83.89 | 111.56 | 152.86 | 157.78 | 116.99 | 0 violations | 21,411 | 85 | 110 | packed |
| 128 | 1 | 85.41 | 112.83 | 152.72 | 161.60 | 116.99 | 0 violations | 17,480 | 69 | 62 | packed |
| 128 | 2 | 87.70 | 109.40 | 148.68 | 170.56 | 118.86 | 0 violations | 17,480 | 69 | 62 | packed |
| 128 | 3 | 85.01 | 114.26 | 153.66 | 156.20 | 118.68 | 0 violations | 17,480 | 69 | 62 | packed |
| 128 | 4 | 85.14 | 111.52 | 152.84 | 166.06 | 116.99 | 0 violations | 17,480 | 69 | 62 | packed |

The LUT4 column counts every TRELLIS_COMB, carry cells included, against the
46,500 LUT4 budget and the 50,000 limit.

The crossing check of the release target first failed every run with 12
faults: the host write ring's two block RAMs had no declared protocol, and
the clk_proc registers that step the RGMII receive delay cells reached their
MOVE and DIRECTION pins with no rule. Both rules were added (55048ea, the
reasons are in `doc/timing.rst`, section 2.4), and the check then passed on
all eight runs with 142 groups, 1,047 endpoints, 0 faults, 11 of 11 log
paths matched and 4 of 4 planted faults caught.

## Limiting paths

`tools/critical_paths.py` on each log gives the paths below for the two
clocks with the least margin in earlier records. They are the same kind on
every seed of 256 beams.

| Clock | Delay, seeds 1 to 4 | Levels | From | To |
|---|---|---|---|---|
| clk_eth_tx | 6.11, 6.39, 6.18, 6.34 ns | 6 | answer ring read pointer | transmitter `answer_stage` clock enable |
| rgmii_rxc | 6.65, 6.56, 6.73, 6.54 ns | 6 to 7 | receive parser `ip_source` or `arp_source` | answer byte `answer_data` |

Neither path starts at a reset any more. The registered holds of the output
buffer (5dc43df) and of the frame rings (dacebfa) removed the `rst_eth_tx`
paths through combinational reset-handshake holds that limited clk_eth_tx at
55a4c03 and b11bba9. The other limiting paths of 256 beams, seed 1, are
below.

```
$glbnet$clk_proc                    12.10 ns  7 LUT levels
    from u_shell.rst_proc_TRELLIS_FF_Q.Q
    to   u_shell.u_sdram_store.u_client.records_TRELLIS_FF_Q_12.CE
$glbnet$rgmii_rxc$TRELLIS_IO_IN      6.65 ns  6 LUT levels
    from u_shell.u_eth_receive.u_parser.ip_source_TRELLIS_FF_Q_2.Q
    to   u_shell.u_eth_receive.u_parser.answer_data_TRELLIS_FF_Q_7.DI
$glbnet$u_shell.clk_eth_tx           6.11 ns  6 LUT levels
    from u_shell.u_eth_receive.u_answers.rd_pointer_TRELLIS_FF_Q_4.Q
    to   u_shell.u_beam_output.u_transmit.answer_stage_TRELLIS_FF_Q_1.CE
$glbnet$u_shell.clk_link             8.73 ns  9 LUT levels
    from u_shell.u_link_rx.u_training.taps_TRELLIS_FF_Q_17.Q
    to   u_shell.u_link_rx.u_training.state_TRELLIS_FF_Q_2.CE
$glbnet$u_shell.clk_sdram            8.59 ns  5 LUT levels
    from u_shell.u_sdram_store.u_controller.refresh_due_TRELLIS_FF_Q.Q
    to   sdram_we_n$tr_io$IOL.TXDATA0
```

clk_proc is the clock with the least relative margin, 12 % at worst. Its
path runs from the `rst_proc` register across the die into the enable of the
SDRAM store client's record counter. clk_sdram ends at an SDRAM pin register
in its IOLOGIC.

`placement_256_seed1.png` and `placement_128_seed1.png` show the placements,
and `summary_*_seed1.txt` hold the summaries of seed 1.

## Not checked

The runs use nextpnr's single slow timing model, so no fast corner and no
hold at the pins is checked. The global clock networks are modelled with no
delay (`doc/timing.rst`).
