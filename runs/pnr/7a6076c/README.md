# Locked place and route with the bearing phase at commit 7a6076c

These are the place-and-route runs of `make -j12 release` on a clean
checkout of 7a6076c, the first commit with the split-aperture bearing phase
in the beam core. The shell RTL, its synthesis and the lock are those of
3aa5820, so both variants were placed around the unchanged shell. Each
variant was joined from the shell netlist and its own core netlist, checked
against the committed shell lock (`make floorplan-check`) and placed around
it on seeds 1 to 4 (`make floorplan-pnr`: Yosys 0.69, nextpnr-ecp5 0.11.1,
`--placer static`, LFE5U-85F, CABGA554, speed grade 7, the regions of
`constraints/regions.txt`, no allow-fail or allow-unconstrained option).

## Results

Every run met every clock, reported no hold violation, kept all 24,306
locked shell cells at their BELs and every other placed cell in its region
(`tools/shell_lock.py check`), and packed its bitstream. Fmax in MHz against
73.73 MHz (clk_proc, clk_link), 125 MHz (rgmii_rxc, clk_eth_tx) and 100 MHz
(clk_sdram):

| BEAMS | Seed | clk_proc | clk_link | rgmii_rxc | clk_eth_tx | clk_sdram | Hold | LUT4 | EBR | MULT18 | Bitstream |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 256 | 1 | 85.53 | 112.56 | 156.76 | 154.61 | 118.86 | 0 violations | 24,159 | 85 | 110 | packed |
| 256 | 2 | 84.60 | 112.17 | 153.16 | 161.11 | 114.56 | 0 violations | 24,159 | 85 | 110 | packed |
| 256 | 3 | 83.84 | 111.09 | 148.88 | 162.31 | 116.99 | 0 violations | 24,159 | 85 | 110 | packed |
| 256 | 4 | 85.32 | 113.35 | 152.07 | 161.63 | 116.99 | 0 violations | 24,159 | 85 | 110 | packed |
| 128 | 1 | 85.33 | 111.02 | 157.63 | 167.98 | 116.36 | 0 violations | 19,462 | 69 | 62 | packed |
| 128 | 2 | 85.28 | 109.05 | 153.07 | 169.23 | 118.86 | 0 violations | 19,462 | 69 | 62 | packed |
| 128 | 3 | 83.99 | 111.12 | 147.60 | 165.43 | 116.99 | 0 violations | 19,462 | 69 | 62 | packed |
| 128 | 4 | 83.04 | 108.66 | 151.24 | 168.41 | 116.99 | 0 violations | 19,462 | 69 | 62 | packed |

The LUT4 column counts every TRELLIS_COMB, carry cells included. Against
3aa5820 the bearing phase added 2,748 LUT4s with 256 beams (21,411 to
24,159) and 1,982 with 128 beams (17,480 to 19,462), and no block RAM or
multiplier. 256 beams stay 22,341 LUT4s below the 46,500 budget and 25,841
below the 50,000 limit.

| BEAMS | Resource | 3aa5820 | 7a6076c |
|---|---|---|---|
| 256 | LUT4 | 21,411 | 24,159 |
| 256 | core region LUT4 | 8,502 | 11,250 |
| 256 | core region FF | 21,965 | 26,274 |
| 256 | clk_proc, worst seed | 82.67 MHz | 83.84 MHz |
| 128 | LUT4 | 17,480 | 19,462 |
| 128 | clk_proc, worst seed | 85.01 MHz | 83.04 MHz |

## Limiting paths

`tools/critical_paths.py` on the logs gives the same kinds of limiting path
as at 3aa5820. No clock is limited by a path inside the beam core.

```
$glbnet$clk_proc                    11.69 ns  7 LUT levels     (256 beams, seed 1)
    from u_shell.rst_proc_TRELLIS_FF_Q.Q
    to   u_shell.u_sdram_store.u_client.records_TRELLIS_FF_Q_7.CE
$glbnet$rgmii_rxc$TRELLIS_IO_IN      6.38 ns  5 LUT levels
    from u_shell.u_eth_receive.u_parser.ending_TRELLIS_FF_Q_2.Q
    to   u_shell.u_eth_receive.u_parser.answer_data_TRELLIS_FF_Q_3.DI
$glbnet$u_shell.clk_eth_tx           6.47 ns  5 LUT levels
    from u_shell.u_beam_output.u_transmit.ahead_TRELLIS_FF_Q.Q
    to   u_shell.u_beam_output.u_transmit.candidate_TRELLIS_FF_Q_3.DI
$glbnet$u_shell.clk_link             8.88 ns  6 LUT levels
    from u_shell.rst_link_TRELLIS_FF_Q.Q
    to   u_shell.u_link_rx.u_assembly.read_lane_TRELLIS_FF_Q_2.DI
$glbnet$u_shell.clk_sdram            8.41 ns  5 LUT levels
    from u_shell.u_sdram_store.u_controller.refresh_due_TRELLIS_FF_Q.Q
    to   sdram_we_n$tr_io$IOL.TXDATA0
```

On seeds 2 to 4 of 256 beams clk_proc ends at the same `rst_proc` register,
in the store client's record counter enable (seeds 3 and 4) or in the
conditioning word counter (seed 2, 8 LUT levels). clk_eth_tx ends at the
answer ring read pointer or its `wr_seen` copy on seeds 2 to 4.

## Crossings

The crossing check of the release target (`tools/crossings.py` on the
routed netlist and SDF of each run) passed on all eight runs with the
unchanged shell: 142 groups, 1,047 endpoints, 0 faults, and 4 of 4 planted
faults caught by its self-test. The beam core is inside `clk_proc` and adds
no crossing.
