# Place and route of 128 beams, seed 1, with PHY management

These two runs placed the design with the PHY management unit for the first
time. Each was made with `make synth pnr BEAMS=128 SEED=1` (free placement,
--placer static, no region constraint, no allow-fail or allow-unconstrained
option), and `tools/crossings.py` was run on its routed netlist and SDF with
`--pins --self-test`, as `make crossings` does. The first run is of 0f8fe6b,
the second of 0f62e0b. They are not runs around the locked shell: the shell
lock of 3aa5820 does not hold the new cells, so `make release` needs a new
lock first.

## Cause and fix

In the first run the PHY reset synchronizer in `clk_eth_tx` was asserted by
both PLL lock outputs through one LUT. The lock output of the processing PLL
sits in the lower left corner, and its path to the synchronizer took 7.77 ns
against the crossing limit of one `clk_eth_tx` period (8.000 ns):

```
<async>  clk_eth_tx  u_shell.u_clock_reset.u_eth_pll.LOCK, u_shell.u_clock_reset.u_proc_pll.LOCK
         u_shell.u_clock_reset.u_rst_phy.chain  1  reset assertion  1  7.77 ns  -  8.00 ns  met
```

The synchronizer is now asserted by `rst_proc_pll`, the `clk_proc` reset
synchronizer that the same unlock sets at once. The crossing becomes a reset
assertion from `clk_proc`, like the RESET register requests:

```
clk_proc  clk_eth_tx  u_shell.rst_proc_pll  u_shell.u_clock_reset.u_rst_phy.chain  1  reset assertion  1  3.10 ns  -  8.00 ns  met
```

## Results

The figures are listed below (Fmax in MHz).

| Run | clk_proc | clk_link | clk_eth_tx | rgmii_rxc | clk_sdram | LUT4 | Hold |
|---|---|---|---|---|---|---|---|
| 0f8fe6b, seed 1 | 81.13 | 108.72 | 154.66 | 130.60 | 117.29 | 19,815 | 0 violations reported |
| 0f62e0b, seed 1 | 87.80 | 108.55 | 127.08 | 147.99 | 114.71 | 19,700 | 0 violations reported |

Every clock is met in both runs. The crossing check passed both, with 145
groups and 147 groups, 1,040 endpoints, 0 faults and all four planted faults
of its self-test caught. The PHY management crossings of the second run are
listed below.

| Crossing | From, to | Method | Delay | Limit |
|---|---|---|---|---|
| PHY reset, Ethernet PLL | PLL, eth_tx | reset assertion | 5.15 ns | 8.000 ns |
| PHY reset, processing unlock | proc, eth_tx | reset assertion | 3.10 ns | 8.000 ns |
| PHY management reset | PLL, proc | reset assertion | 7.11 ns | 13.563 ns |
| PHY out of reset | eth_tx, proc | two-stage synchronizer | 1.32 ns | 13.563 ns |

MDC, MDIO and its release and input registers were packed into the IOLOGIC of
their pins (the MDIO cell in mode IREG_OREG with a set-type tristate
register). The routed pin paths of the second run are listed below.

| Pin | Path | Delay | Slack |
|---|---|---|---|
| phy_mdc | fabric to the output register | 2.445 ns | +11.12 ns |
| phy_mdio | fabric to the output register | 2.611 ns | +10.95 ns |
| phy_mdio | pad to the input register | 0.050 ns | - |
| phy_reset_n | register to pad | 1.776 ns | - |

The worst `clk_eth_tx` path of the second run (+0.131 ns) lies in the answer
ring's read-side clear and the transmitter, not in the PHY reset.

## Not checked here

Only 128 beams on seed 1 were run, with free placement. 256 beams, the other
seeds and the runs around a new shell lock are left to the release.
