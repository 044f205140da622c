# Release 1.2 runs at commit 543420b

`make -j12 release` ran on a clean checkout of 543420b (Yosys 0.69,
nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13.0) in 41 minutes of wall
time and passed every target. 543420b is release 1.2 (VERSION 0x00010002):
release 1.1 with one class of shell fault mended, locked from the RTL of
05364e1 on lock seed 2 (`runs/floorplan/`). The place and route is recorded
in `runs/pnr/543420b/`, the rate records in `rates_128.txt` and
`rates_256.txt`, and the routed pin paths of every run in
`io_paths_summary.txt`.

## Fault mended

A register that keeps its value through its domain's reset was written in
the first cycle of that reset from state which the same reset clears only at
that edge: the link training results and the delay and phase mirrors under
`rst_link`, the RGMII receive delay mirror and the RESET stretch counters
under `rst_proc`, the whole-record count under `rst_sdram` and its
`clk_proc` copy under `rst_proc`. The device starts that state at 0, but
from unknown flip-flops the kept value became unknown for good, and the
lanes, `status` and the RGMII transmitter followed. Every such update is now
held while its reset is asserted. The whole-record count follows two event
registers, so that the hold adds nothing to the job engine's `clk_sdram`
paths (`runs/ooc/`).

The RTL four-state run takes an `if` on an unknown condition as false and
cannot show the fault, so the four-state run on a generic gate-level netlist
(`make fourstate-netlist`) is now part of the release. Its register requests
read SDRAM_LAST_WHOLE, LINK_TRAINING and SDRAM_STATUS, and it checks the
inputs of the reset synchronizers. The runs before the mend are recorded in
`runs/fourstate_netlist/`.

| Check | Release 1.1 RTL (2810d7e) | Release 1.2 (543420b) |
|---|---|---|
| four-state run on the netlist, 128 beams | FAIL: reset inputs unknown from 3.200 us, `status` from 14.859 us, `rgmii_txd` and `rgmii_tx_ctl` from 15.196 us to the end, requests 1 and 2 unanswered | PASS, SDRAM_LAST_WHOLE 0xFFFFFFFF, LINK_TRAINING 0x00000202, SDRAM_STATUS 0 |
| four-state run on the netlist, 256 beams | FAIL: the same | PASS, the same values |

| Target | Result |
|---|---|
| `floorplan-check` | the shell netlist matches the committed lock in both variants |
| `release-pnr` | 8 of 8 locked runs meet every clock, hold included, and pack (`runs/pnr/543420b/`) |
| `release-crossings` | 154 groups, 1,132 endpoints, 0 faults on each of the eight runs, self-test 4 of 4 |
| `release-io-paths` | 10 interfaces, 87 of 94 pins with a path (the seven others are the negative legs of the LVDS pairs), 0 faults on each of the eight runs |
| `coverage` | 113 runs (58 cases in their variants) pass the model check; 3,444 of 3,489 RTL lines, 98.71 %, against 90 % |
| `fourstate` | both variants: every listed control output and every reset synchronizer input free of X and Z for 1,300 us after reset release; the request sent as status[0] rose dropped whole, the RESET write of bit 3 and the request in the first RXC cycle after `rst_eth_rx` answered with the values above; beam packets of type 0 and type 1 sent (4 and 3 frames with 128 beams, 8 and 7 with 256) |
| `fourstate-netlist` | both variants: the same checks for 200 us on the generic netlist, 32 of 32 init values in the netlist, the same register values, and one ping status packet (type 2) for the flagged ping of the sync pulse, in 484 s and 654 s of wall time |
| `netlist-smoke` | cell check passes; the synthesized netlist passes `clean.json` against the model, 128 beams 5 of 5, 256 beams 5 of 5 |
| `rates` | both variants pass, every figure met (below) |
| `long-drift` | 256,000 frames (2.0 s) each, 128 beams, every oscillator moved: the loss check passes with 63,975 packets and no gap, and the model check 65 of 65 in each run |
| `sdram-long` | the whole SDRAM captured at the frame rate and replayed, 128 beams: 21 checks pass, capture and replay rates met (below) |

On the RTL of release 1.1 the transmitter of the netlist run was unknown
from 15.196 us, so the status packet is new in this run. A 200 us
run of the RTL of e6e6030, with a frame dump outside the repository, sent it
at 201.9 us byte for byte as the netlist of e6e6030 did.

## Rates

The rate records equal those of release 1.1 in every line but the
simulation times: 524.288 Mb/s of link frames, 16.384 M beam samples and
2.097 G complex multiply-accumulates a second with 256 beams, 262.144 Mb/s of
records of each type, 567.5 Mb/s on the wire with both, and a worst beam
sample latency of 75.3 us (256 beams) and 104.3 us (128 beams) against 1 ms.
Over the 113 coverage runs the worst beam sample latency is 83.5 us with 256
beams (`arp_ping`) and 112.8 us with 128 beams (`register_status`).

## Full SDRAM capture and replay

The figures equal those of release 1.1:

```
Full SDRAM capture and replay: 129055 records of 130 words, frames 40 to 129094
Testbench: 2019348.2 us simulated in 2204.8 s (36.7 min), 117.2 frames/s, 0.916 ms of simulated time per second
Replay: 1000 packets exact over 10 replayed pings

Job      Commands        From            To              Device       Samples      Requirement  Result
capture  16777150 WRITE  320.530 us      1008556.190 us  66.560 MB/s  65.536 MB/s  65.536 MB/s  met
replay   16777150 READ   1009376.800 us  2017592.110 us  66.562 MB/s  65.538 MB/s  65.536 MB/s  met
```

## Long drift

`drift_fast` runs the link 100 ppm fast against `clk_proc`, `drift_slow` 100
ppm slow, with the Ethernet and SDRAM oscillator and RXC moved as in release
1.0. Each simulated 2.0 s in about 2,330 s, and the worst beam sample latency
was 104.3 and 104.4 us, as in release 1.1.

## CI

CI (`.ci/run` with an empty HOME) passed on a clean checkout of 3182d2e,
whose files differ from 543420b only by the run record of
`runs/fourstate_netlist/`, in 808 s while this release ran beside it, with
17 planted faults caught and 2 listed as equivalent. It passed again on a
clean checkout of d0253ef, which adds documents and run records, in 722 s.

## Protocol models

The Murphi models are unchanged since release 1.0. `make model` ran on the
clean checkout of 543420b beside the release and passed in 631 s: the SDRAM
message model (4,943,261 states), the pipeline model at CAS latency 2 and 3
(1,757,848 and 1,866,212 states) and the register-access model (3,573,035
states) all pass, and all 17 planted faults of the three models are caught.
The models do not include the held updates of this release.
