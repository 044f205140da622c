# Full place and route at commit 55a4c03

This run set repeats `runs/pnr/cbf4ccc/` after register access, the Ethernet
receive path, ARP and echo and the outage timeout were added. Both variants
were synthesized (`make synth`) and placed and routed on four seeds each
(`make pnr BEAMS=<128|256> SEED=<1..4>`, eight nextpnr processes side by
side), with Yosys 0.69 and nextpnr-ecp5 0.11.1, --placer static, no region
constraint, and no allow-fail or allow-unconstrained option.

## Results

Fmax in MHz, with the status against 73.73 MHz (clk_proc, clk_link) and
125 MHz (clk_eth_tx, rgmii_rxc, the receive clock).

| BEAMS | Seed | clk_proc | clk_link | clk_eth_tx | rgmii_rxc | LUT4 | EBR | Hold |
|---|---|---|---|---|---|---|---|---|
| 256 | 1 | 97.19 (met) | 120.35 (met) | 138.50 (met) | 136.93 (met) | 16,710 | 80 | 0 violations reported |
| 256 | 2 | 98.06 (met) | 124.83 (met) | 141.14 (met) | 156.03 (met) | 16,710 | 80 | 0 violations reported |
| 256 | 3 | 93.94 (met) | 127.81 (met) | 110.84 (missed) | 158.88 (met) | 16,710 | 80 | 0 violations reported |
| 256 | 4 | 95.18 (met) | 131.15 (met) | 154.87 (met) | 126.09 (met) | 16,710 | 80 | 0 violations reported |
| 128 | 1 | 98.24 (met) | 126.84 (met) | 133.74 (met) | 148.92 (met) | 12,779 | 64 | 0 violations reported |
| 128 | 2 | 96.18 (met) | 126.77 (met) | 139.45 (met) | 135.23 (met) | 12,779 | 64 | 0 violations reported |
| 128 | 3 | 97.82 (met) | 126.58 (met) | 139.90 (met) | 138.64 (met) | 12,779 | 64 | 0 violations reported |
| 128 | 4 | 99.99 (met) | 127.83 (met) | 137.19 (met) | 145.12 (met) | 12,779 | 64 | 0 violations reported |

The 128-beam variant meets every clock on all four seeds. The 256-beam
variant meets every clock on the committed seed 1 and on seeds 2 and 4, and
misses clk_eth_tx on seed 3. The release rule (the committed seed and at least
one of three others) holds for both variants.

256 beams use 16,710 LUT4 (29,790 below the 46,500 budget, 33,290 below the
50,000 limit), 29,802 FF, 80 EBR and 110 MULT18X18D; 128 beams use 12,779 LUT4,
19,413 FF, 64 EBR and 62 MULT18X18D. The growth over cbf4ccc (12,987 LUT4 for
256 beams) is the receive path, register access and the register write paths
that were removed while the register bus was tied idle.

## Cause of the seed 3 miss

The failing clk_eth_tx path of seed 3 (9.02 ns against 8.00 ns) starts at the
`rst_eth_tx` register, crosses the die in 3.28 ns of routing (tile 92,24 to
48,8) into the output buffer's reset handshake, whose hold output is a
combinational OR that includes the reset, and continues through four LUT
levels of the transmitter's answer selection to a clock enable. It has 1.29 ns
of logic and 7.73 ns of routing.

```
clk-to-q  0.46  0.46 Source u_shell.rst_eth_tx_TRELLIS_FF_Q.Q
routing   3.28  3.74 Net u_shell.rst_eth_tx (92,24) -> (48,8)
...
setup     0.00  9.02 Source u_shell.u_beam_output.u_transmit.answer_address_TRELLIS_FF_Q_1.CE
1.29 ns logic, 7.73 ns routing
```

The fix is to take the reset out of the combinational hold (the hold request
register already follows the reset one cycle later, and the logic behind the
port is itself in reset in that cycle) or to give the transmitter a local copy
of its reset. It was not made in this session, because it touches the
reset handshake shared by every crossing and needs the full regression again.
The thin clk_eth_tx and rgmii_rxc margins of the other seeds (down to +0.069 ns
for rgmii_rxc on 256 beams, seed 4) come from the same kind of long reset and
enable routes.

## Placement

`placement_256_seed1.png` and `placement_128_seed1.png` use the colours of
`runs/pnr/cbf4ccc/README.md`. The summaries of seed 1 of both variants and
of the failing seed 3 are beside this file.

## Not checked here

The routed crossing delays of these runs are checked in `doc/timing.rst`
where that check was repeated. `clk_ref` and `clk_sdram` still have no timed
register-to-register paths, and nextpnr prints hold results only for
violating paths.
