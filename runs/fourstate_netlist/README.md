# Four-state run on a generic netlist

`make fourstate-netlist-128` and `make fourstate-netlist-256` (mk/release.mk,
outside `make release` and CI) run the four-state testbench on a gate-level
netlist of the generic Yosys flow with the hierarchy kept. Clock enables and
synchronous resets are turned back into gates (`dffunmap`), so an unknown
enable or reset carries its unknown on, where the RTL run takes an `if` on an
unknown condition as false. Flip-flops keep their init values as the device
loads them, and the rule checks that every init attribute reached the written
netlist (30 of 30 on e9e7708). Each run covers 200 us after the release of the
resets with the three register requests of the RTL run (at power-up, a RESET
write of `clk_eth_rx`, and one in the first RXC cycle after `rst_eth_rx`) and
a sync pulse at 150 us, but no clean ping.

## Results

The RTL of release 1.0 (60df00a) was run from a copy outside the repository
with `FOURSTATE_NETLIST_RTL`. The RTL of release 1.1 is that of e9e7708, with
the testbench of 782bbcd.

| RTL | BEAMS | Result | First unknown pins | Wall time |
|---|---|---|---|---|
| release 1.0 | 128 | FAIL | record strobes 3.156 us, `fe_trigger` 3.343 us, `status` 3.384 us, `rgmii_txd` and `rgmii_tx_ctl` 3.436 us to the end | 298 s |
| release 1.1 | 128 | FAIL | `status` 14.859 us, `rgmii_txd` and `rgmii_tx_ctl` 15.196 us to the end, requests 1 and 2 unanswered | 311 s |
| release 1.1 | 256 | FAIL | the same | 445 s |

`make fourstate-netlist-128` was repeated on a checkout of e4f82e8, whose
RTL is that of e9e7708, with the same first unknown pins (321 s).

Release 1.1 no longer fails at the power-up request: that request is dropped
whole and the parser strobes stay known. It fails later from a second fault of
the same class, in the link training. `trained` (rtl/link/link_training.v) has
an init value and no reset, and the training sequencer sets it in its apply
state. At the first `clk_link` edge of `rst_link` (1.112 us) the sequencer
state is still unknown in this run, so `trained` becomes unknown, and the
unknown reaches `training` at 3.336 us, then the lane lock, `link_locked`,
`status[1]` and the transmitter. On the device the state register starts at
0 from configuration, which is not the apply state, so `trained` keeps its
init value there. The RTL was not changed for it in this release (README,
known issue 12). A mend would hold the `trained` update off during
`rst_link` or give the state register an init value, with a new shell lock.

Without `dffunmap` (the written netlist keeps enables as `if`), release 1.1
passes in both variants (287 s and 415 s), and release 1.0 fails only on its
record strobes at 3.156 and 3.164 us, with no unknown pin. The committed
target keeps `dffunmap`, because only that model shows the unknown pins.

## Not done

No netlist run of the full 1,300 us finished: runs stopped near 400 us took
28 minutes (128 beams) and 44 minutes (256 beams, 354 us), which puts the
full length near 1.5 and 2.7 hours. The 200 us run ends before the first clean
ping, so the beam path after reset is checked for unknowns by the RTL run
only. Asynchronous-reset flip-flops still take an unknown reset as inactive.
The wall times were measured beside other jobs.
