# Full place and route at commit cbf4ccc

Both variants were synthesized and placed and routed at full size with real
I/O on four seeds each, from commit cbf4ccc. The commands were `make synth`
and then `make pnr BEAMS=<128|256> SEED=<1..4>`, eight nextpnr processes side
by side. Tools were Yosys 0.69 (synth_ecp5 -nowidelut) and nextpnr-ecp5 0.11.1
(--placer static, LFE5U-85F, CABGA554, speed grade 7), with no allow-fail or
allow-unconstrained option. Every run met every timed clock, reported no hold
violation and packed a bitstream.

## Results

Fmax in MHz against the targets of 73.73 MHz (clk_proc, clk_link) and 125 MHz
(clk_eth_tx). LUT4 is nextpnr's TRELLIS_COMB after packing.

| BEAMS | Seed | clk_proc | clk_link | clk_eth_tx | LUT4 | Hold |
|---|---|---|---|---|---|---|
| 256 | 1 | 108.10 | 131.10 | 167.03 | 12,987 | 0 violations reported |
| 256 | 2 | 103.95 | 128.29 | 161.97 | 12,987 | 0 violations reported |
| 256 | 3 | 103.70 | 122.09 | 172.38 | 12,987 | 0 violations reported |
| 256 | 4 | 108.21 | 125.55 | 183.76 | 12,987 | 0 violations reported |
| 128 | 1 | 101.64 | 130.09 | 168.15 | 9,020 | 0 violations reported |
| 128 | 2 | 105.47 | 126.60 | 152.09 | 9,020 | 0 violations reported |
| 128 | 3 | 112.42 | 128.29 | 163.61 | 9,020 | 0 violations reported |
| 128 | 4 | 113.91 | 127.10 | 170.44 | 9,020 | 0 violations reported |

Other resources, identical on every seed:

| BEAMS | FF | EBR (DP16KD) | MULT18X18D | PLL | I/O |
|---|---|---|---|---|---|
| 256 | 26,258 | 68 of 208 | 110 of 156 | 3 of 4 | 87 of 365 |
| 128 | 15,869 | 52 of 208 | 62 of 156 | 3 of 4 | 87 of 365 |

The 256-beam LUT4 count is 33,513 below the 46,500 budget of the base variant
and 37,013 below the 50,000 limit. These counts are low because register
access is not built yet: the register bus is tied idle, so synthesis keeps the
weight, gain, zone and trim memories as ROMs and removes their write paths.
A scratch build with the bus brought out to pins gave about 1,450 LUT4 and
8 EBR more for 256 beams.

Excerpt of `summary_256_seed1.txt` (the full summaries of seed 1 are beside
this file):

```
Clock                       Target       Fmax        Setup slack  Status
$glbnet$clk_proc            73.730 MHz   108.10 MHz  +4.312 ns    met
$glbnet$u_shell.clk_eth_tx  125.000 MHz  167.03 MHz  +2.013 ns    met
$glbnet$u_shell.clk_link    73.730 MHz   131.10 MHz  +5.935 ns    met

Hold: 0 violations reported
```

The worst clk_proc path of 256 beams, seed 1, starts at the `rst_proc`
register and crosses the die (tile 29,62 to 58,17, 4.24 ns of routing) into
the packet builder's write logic. A local copy of the reset per unit would
remove most of it; with 4.3 ns of slack this was not needed.

## Placement

`placement_256_seed1.png` and `placement_128_seed1.png` show the placed
cells by unit, one square per tile: link receiver orange, conditioning blue,
ping timing violet, beam output green, register file yellow, other shell grey,
beam core red. No region constraint was applied, so the shell is placed
freely in each variant.

## What was not checked

- `clk_ref`, `clk_sdram` and `clk_eth_rx` have no timed register-to-register
  paths (they drive only output DDR cells, or the receive path is not built),
  so nextpnr reports no figure for them.
- nextpnr prints hold results only when a path violates hold, so "0
  violations reported" is the only hold figure.
- Clock crossings are listed by the summary with their worst routed delay
  (at most 1.79 ns between synchronous clocks on seed 1 of 256 beams), but no
  limit is checked against them yet.
- No I/O timing against the external clocks is analysed here. The shell
  placement is not locked and both variants are placed freely.

## Earlier run

The first 256-beam run, made from an uncommitted working tree before the
first RTL commit, failed clk_eth_tx at 122.32 MHz against 125 MHz (clk_proc
100.33 MHz, clk_link 94.02 MHz). The cause was the Ethernet output buffer's
block RAM read without its output register, 5.05 ns from clock to data. The
buffer memory was changed to DP16KD cells with the output register
(REGMODE_B = OUTREG, 0.84 ns), and every later run meets 125 MHz.

| Run | clk_eth_tx | Result |
|---|---|---|
| first run, 256 beams, seed 1 | 122.32 MHz | failed |
| cbf4ccc, 256 beams, seeds 1-4 | 161.97 to 183.76 MHz | met |
