# Place and route of 256 beams, seed 3, at commit 5dc43df

This run repeats the one seed that missed `clk_eth_tx` at 55a4c03
(`runs/pnr/55a4c03/`), after the output buffer's transmit side was given a
registered hold. It was made with `make pnr BEAMS=256 SEED=3` (Yosys 0.69,
nextpnr-ecp5 0.11.1, --placer static, no region constraint, no allow-fail or
allow-unconstrained option), and `make crossings SEEDS=3` was run on its
routed netlist and SDF.

## Cause and fix

At 55a4c03 the failing path started at the `rst_eth_tx` register, crossed
the die in 3.28 ns of routing into the combinational hold of the output
buffer's reset handshake, and went on through four LUT levels of the
transmitter's answer selection to the clock enable of `answer_address`
(9.02 ns against 8.00 ns).

The transmit side of the output buffer and the transmitter now run on a local
copy of `rst_eth_tx`, one cycle late, and take their hold and clear from
registers. The hold register is loaded with `rst_eth_tx` or the combinational
hold of the handshake, so it covers the local reset copy in every cycle. The
argument that the handshake rules still hold is in the specification, section
11.3. The shared `reset_handshake` module is unchanged, so no other crossing
is affected.

## Results

The figures before and after are listed below (Fmax in MHz).

| Run | clk_proc | clk_link | clk_eth_tx | rgmii_rxc | LUT4 | EBR | Hold |
|---|---|---|---|---|---|---|---|
| 55a4c03, seed 3 | 93.94 (met) | 127.81 (met) | 110.84 (missed) | 158.88 (met) | 16,710 | 80 | 0 violations reported |
| 5dc43df, seed 3 | 101.48 (met) | 130.63 (met) | 161.81 (met) | 150.08 (met) | 16,718 | 80 | 0 violations reported |

The crossing check passed with 82 groups, 651 endpoints and 0 faults.

The worst `clk_eth_tx` path is now 6.18 ns. It still starts at
`rst_eth_tx`, but enters the combinational read-side hold of the answer ring
(`u_eth_receive.u_answers.rd_hold`) and reaches the same clock enable:

```
clk-to-q  0.46  0.46 Source u_shell.rst_eth_tx_TRELLIS_FF_Q.Q
routing   1.73  2.19 Net u_shell.rst_eth_tx (67,4) -> (62,15)
logic     0.21  2.40 Source u_shell.u_eth_receive.u_answers.rd_hold_LUT4_Z_D_LUT4_Z.F
...
setup     0.00  6.18 Source u_shell.u_beam_output.u_transmit.answer_address_TRELLIS_FF_Q.CE
1.50 ns logic, 4.68 ns routing
```

The worst `rgmii_rxc` path (6.66 ns) runs from a received byte through seven
LUT levels of the receive parser's frame checks to the clock enable of
`arp_ok`, with 2.12 ns of logic and 4.54 ns of routing.

## Not checked here

Only seed 3 of 256 beams was run, and the other seven runs of 55a4c03 were
not repeated with the change. The answer ring's combinational hold has the
same form as the one removed, and it is left as it is. The readout share
added later is not in this netlist.
