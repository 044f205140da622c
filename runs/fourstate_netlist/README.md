# Four-state run on a generic netlist

`make fourstate-netlist-128` and `make fourstate-netlist-256` (mk/release.mk)
run the four-state testbench on a gate-level netlist of the generic Yosys
flow with the hierarchy kept. Clock enables and synchronous resets are turned
back into gates (`dffunmap`), so an unknown enable or reset carries its
unknown on, where the RTL run takes an `if` on an unknown condition as false.
Flip-flops keep their init values as the device loads them, and the rule
checks that every init attribute reached the written netlist. Each run covers
200 us after the release of the resets with the three register requests of
the RTL run (at power-up, a RESET write of `clk_eth_rx`, and one in the first
RXC cycle after `rst_eth_rx`) and a sync pulse at 150 us, but no clean ping.
Since release 1.2 the run is part of `make release`.

## Release 1.2: registers kept through a reset

Release 1.1 failed this run in both variants from a link-training flip-flop.
The cause is wider than that flip-flop. A register that keeps its value
through its domain's reset (an init value and no reset) was written in the
first cycle of that reset from state which the reset clears only at that
edge. On the device that state starts at 0, but from unknown flip-flops the
kept value became unknown for good. The same pattern was found in five units:

| Unit | Kept registers | Written from |
|---|---|---|
| `link_training` | `trained`, `trainings`, `taps`, `phase`, `eye_map`, targets, `repeat_wanted` | sequencer state and stepper slot under `rst_link` |
| `link_control` | `rx_taps` (RGMII receive delay mirror) | stepper slot under `rst_proc` |
| `sdram_engine` | `whole_job`, `whole_count` | job state under `rst_sdram` |
| `sdram_client` | `whole_job_seen`, `whole_count_seen`, `whole_job_started` | the crossing and the job start under `rst_proc` |
| `clock_reset` | `reset_count`, `reset_hold` (RESET stretch) | the request register under `rst_proc` |

The last row never reached a pin: `reset_hold` drives only asynchronous
resets, which the flip-flops of the netlist take as inactive when unknown.
The testbench now also checks the inputs of the seven reset synchronizers,
and each register request also reads SDRAM_LAST_WHOLE, which must be
0xFFFFFFFF, and LINK_TRAINING or SDRAM_STATUS, which must be known. The
asynchronous resets of `rst_link` and `rst_eth_rx` are high from
configuration and get no edge at time 0 in a netlist simulation, so the
testbench presets those two synchronizers there, as the device does.

In e6e6030 every update of a kept register is held while its reset is
asserted. 05364e1 moves the whole-record count behind two event registers,
because the reset in the count's enables cost the job engine 17 to 25 MHz
out of context (`runs/ooc/`). Results, with the testbench of the release:

| RTL | BEAMS | Result | Unknown | Wall time |
|---|---|---|---|---|
| release 1.1 (2810d7e, `FOURSTATE_VERSION=32'h00010001`) | 128 | FAIL | reset inputs from 3.200 us, `status` 14.859 us, `rgmii_txd` and `rgmii_tx_ctl` 15.196 us to the end, requests 1 and 2 unanswered | 379 s |
| release 1.1, the same | 256 | FAIL | the same | 420 s |
| 05364e1 with `sdram_engine.v` and `sdram_client.v` of 2810d7e | 128 | FAIL | `rgmii_txd` from 105.004 to 108.770 us, an unknown value in both replies | 324 s |
| 05364e1 | 128 | PASS | none, SDRAM_LAST_WHOLE 0xFFFFFFFF, LINK_TRAINING 0x00000202, SDRAM_STATUS 0 | 317 s |
| 05364e1 | 256 | PASS | the same | 491 s |

The third row shows the SDRAM_LAST_WHOLE check alone: with the link, the
receive delay and the RESET stretch held, the reply data of that register
is the only unknown left.

A snapshot of every flip-flop of the 128-beam netlist at 199 us was taken
with a probe module outside the repository (a `$dumpvars` at that time). On
the RTL of release 1.1 it listed every register of the table above as
unknown except `whole_job_started`, together with the training sequencer's
state, `training` and `lane_restart`. On e6e6030 none of them was, and the flip-flops still unknown held
data that is loaded before use: SDRAM addresses and write data, crossing
data before the first transfer, and repeat-store entries not yet valid.

## Releases 1.0 and 1.1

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
only. Asynchronous-reset flip-flops take an unknown reset as inactive, so
since release 1.2 the testbench checks the inputs of the reset synchronizers,
the only flip-flops of the RTL with an asynchronous reset. The snapshot was a
single 128-beam run with a probe that is not committed, and the RAM contents
were not part of it. The wall times were measured beside other jobs.
