# Place and route of 256 beams, seeds 1 and 3, at commit b11bba9

These runs check the full design after the readout share was added to the
output buffer and the transmitter's frame choice was shortened. The readout
stream is tied idle in the shell at this commit (`readout_valid` 0), so the
readout logic is mostly removed by synthesis, but its slot block RAM stays.
They were made with `make pnr BEAMS=256 SEED=<1|3>` (Yosys 0.69,
nextpnr-ecp5 0.11.1, --placer static, no region constraint, no allow-fail or
allow-unconstrained option), followed by `make crossings SEEDS="1 3"`.

## Results

The figures are listed below (Fmax in MHz), with seed 3 of 55a4c03 and
5dc43df for comparison.

| Run | clk_proc | clk_link | clk_eth_tx | rgmii_rxc | LUT4 | EBR | Hold |
|---|---|---|---|---|---|---|---|
| 55a4c03, seed 3 | 93.94 (met) | 127.81 (met) | 110.84 (missed) | 158.88 (met) | 16,710 | 80 | 0 violations reported |
| 5dc43df, seed 3 | 101.48 (met) | 130.63 (met) | 161.81 (met) | 150.08 (met) | 16,718 | 80 | 0 violations reported |
| b11bba9, seed 1 | 94.03 (met) | 113.33 (met) | 151.31 (met) | 137.32 (met) | 16,815 | 81 | 0 violations reported |
| b11bba9, seed 3 | 95.95 (met) | 124.81 (met) | 143.37 (met) | 147.19 (met) | 16,815 | 81 | 0 violations reported |

The crossing check passed on both runs with 82 groups, 651 endpoints and 0
faults. The extra block RAM is the readout slot memory.

The worst `clk_eth_tx` path of seed 3 (6.97 ns) still starts at `rst_eth_tx`
and runs through the combinational read-side hold of the answer ring into the
clock enable of the transmitter's `answer_address`. That of seed 1 (6.61 ns)
starts at the answer ring's read pointer and ends at the same enable.

```
clk-to-q  0.46  0.46 Source u_shell.rst_eth_tx_TRELLIS_FF_Q.Q
routing   1.41  1.87 Net u_shell.rst_eth_tx (79,8) -> (74,15)
logic     0.21  2.08 Source u_shell.u_eth_receive.u_answers.rd_hold_LUT4_Z_D_LUT4_Z.F
...
setup     0.00  6.97 Source u_shell.u_beam_output.u_transmit.answer_address_TRELLIS_FF_Q_8.CE
1.71 ns logic, 5.27 ns routing
```

The worst `rgmii_rxc` path of seed 1 (7.28 ns) is the receive parser's frame
check into the clock enable of `arp_ok`, as at 5dc43df.

## Not checked here

Seeds 2 and 4 and the 128-beam variant were not placed at this commit. The
readout crossings are not in these netlists, so their routed delays are not
bounded yet.
