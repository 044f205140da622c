# Out-of-context unit timing

Each unit was placed and routed alone with `nextpnr-ecp5 --out-of-context`
(LFE5U-85F, CABGA554, speed grade 7, --placer static) after
`synth_ecp5 -nowidelut`, against a target a third above its clock: 98 MHz for
clk_proc and clk_link units, 166 MHz for 125 MHz units. The figures were taken
while each unit was written, from the working tree of that time, so they
belong to the commit that first added the unit (named below); later changes
of the same unit were not re-timed alone unless a row says so.

| Unit | Commit | Clock | Target | Fmax (seeds) | LUT4 | EBR | MULT18 |
|---|---|---|---|---|---|---|---|
| beam_core, BEAMS=256 | 89bdedf | clk_proc | 98 MHz | 148.10, 143.62 (1, 2) | 8,500 | 50 | 98 |
| beam_core, BEAMS=128 | 89bdedf | clk_proc | 98 MHz | 147.28, 147.91 (1, 2) | 4,568 | 34 | 50 |
| conditioning | 6600ac5 | clk_proc | 98 MHz | 123.21 (1) | 1,743 | 16 | 12 |
| ping_timing | 6600ac5 | clk_proc | 98 MHz | 129.77 (1) | 443 | 0 | 0 |
| ping_timing, outage timeout | 09a9770 | clk_proc | 98 MHz | 132.03 (1) | 507 | 0 | 0 |
| link_rx | ce1f866 | clk_link / clk_proc | 98 MHz | 129.55 / 159.16 (1); 129.37 / 155.59 (2) | 1,434 | 2 | 0 |
| beam_output | 7525c36 | clk_proc / clk_eth_tx | 98 / 166 MHz | 109.95 / 190.48 (1); 112.52 / 177.78 (2); 114.71 / 187.13 (3) | 1,738 | 8 | 0 |
| beam_output, with replies | 6615d0e | clk_proc / clk_eth_tx | 98 / 166 MHz | 113.0 / 166.83 (1) | 2,301 | 9 | 0 |
| beam_output, readout share | b11bba9 | clk_proc / clk_eth_tx | 98 / 166 MHz | 100.76 / 169.72 (1); 110.68 / 171.79 (2); 112.26 / 162.42 (3) | 2,542 | 10 | 0 |
| eth_receive | 6615d0e | rx / proc / tx | 166 / 98 / 166 MHz | 171.5 / 209.2 / 212.2 (1) | 1,247 | 3 | 0 |
| register_access | 6615d0e | clk_proc | 98 MHz | 139.0 (1) | 481 | 0 | 0 |
| register_file | ee5d006 | clk_proc | 98 MHz | 190.6 (1) | 701 | 0 | 0 |

## What changed on the way

The first beam core reached 101.2 MHz with 9,835 LUT4. Its worst path was a
multiplier output routed about 95 columns to its register. A register after
each multiplier gave 124.5 to 132.9 MHz over seeds 1 to 3, `no_rw_check` on
the memories removed 43 LUT4 of read-during-write bypass per unit and a
duplicated weight and gain memory (8,500 LUT4), and a register before each
multiplier gave 148 MHz. The worst path is now the DSP cell itself (3.5 ns)
plus two short routes.

The link receiver's frame-FIFO room check was its critical path at
100.7 MHz; registering it gave 129.6 MHz.

The beam output unit read its slot memory without the block RAM output
register (5.05 ns clock to data); the memory is now DP16KD with REGMODE_B
OUTREG (0.84 ns). The same cause made the first full run miss clk_eth_tx
(`runs/pnr/cbf4ccc/`).

The readout share was timed with `make ooc UNIT=beam_output FREQ=166
TIMING_ALLOW_FAIL=1 SEED=<1..3>` and the eight files of the Ethernet unit
testbench, so both clocks were constrained to 166 MHz and the clk_proc figure
is read against 98 MHz. It first gave 168.61 MHz on seed 1 and 154.44 MHz on seed 2
for clk_eth_tx (89e38a3). The seed 2 path ran from the echo-answer field flag
through the byte kind compare of the transmitter. Registering that flag a byte
ahead gave 160.88, 175.38 and 169.81 MHz on seeds 1 to 3 (d2b3060), and the
seed 1 path then ran from the registered readout choice through the
frame-parameter multiplexer into the set and reset inputs of the UDP length.
The reply, answer and readout parameters are now chosen a cycle earlier into
one set, and the queue and pending flags are registered for the choice
(b11bba9). Seeds 1 and 2 then meet 166 MHz, and seed 3 misses it by 0.13 ns on
the header byte multiplexer (`ahead` to `candidate`, 1.50 ns of logic and
4.66 ns of routing), which the readout did not change.

## Not checked

The beam_output figure with replies passes 166 MHz by 0.83 MHz only, the
readout share misses it on seed 3 (162.42 MHz), and the unit runs of 6615d0e
and of the readout share used `--timing-allow-fail` to read their critical paths
(the figures are nextpnr's Fmax). Units that were
later changed only in ports or wiring were not re-timed alone.
