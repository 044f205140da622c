# Release 1.0 runs at commit 83213c4

`make -j12 release` ran on a clean checkout of 83213c4 (Yosys 0.69,
nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13.0) in 83 minutes of wall
time and passed every target. 83213c4 is release 1.0: the completed shell,
locked from the RTL of e214650 (`runs/floorplan/`), and the beam core of
7a6076c with the split-aperture bearing phase. The place and route is
recorded in `runs/pnr/83213c4/`, the rate records in `rates_128.txt` and
`rates_256.txt`, and the routed pin paths of every run in
`io_paths_summary.txt`.

| Target | Result |
|---|---|
| `floorplan-check` | the shell netlist matches the committed lock in both variants |
| `release-pnr` | 8 of 8 locked runs meet every clock, hold included, and pack (`runs/pnr/83213c4/`) |
| `release-crossings` | 154 groups, 1,132 endpoints, 0 faults on each of the eight runs, self-test 4 of 4 |
| `release-io-paths` | 10 interfaces, 87 of 94 pins with a path (the seven others are the negative legs of the LVDS pairs), 0 faults on each of the eight runs |
| `coverage` | 109 runs (56 cases in their variants) pass the model check; 3,437 of 3,482 RTL lines, 98.71 %, against 90 % |
| `fourstate` | both variants: every listed control output free of X and Z for 1,300 us after reset release, type 0 and type 1 beam packets sent (4 and 4 frames with 128 beams, 8 and 8 with 256) |
| `netlist-smoke` | cell check passes; the synthesized netlist passes `clean.json` against the model, 128 beams 5 of 5, 256 beams 5 of 5 |
| `rates` | both variants pass, 1,938 model checks each, every figure met (below) |
| `long-drift` | 256,000 frames (2.0 s) each, 128 beams, every oscillator moved: the loss check passes with 63,975 packets and no gap, and the model check 65 of 65 (63 pings, 31,987 packets of each type) in each run |
| `sdram-long` | the whole SDRAM captured at the frame rate and replayed, 128 beams: 21 checks pass, capture and replay rates met (below) |

## Rates

Half a second of pings at the full range (RANGE_SAMPLES 65,535) and a ping
period of 66 frames, the shortest that forms every output period (the
derivation is in the records and in README known issue 17). Measured over
966 clean pings, frames 166 to 63,921:

| Figure | 128 beams | 256 beams | Requirement |
|---|---|---|---|
| Link input, frames delivered | 524.288 Mb/s | 524.288 Mb/s | 524 Mb/s |
| Beam samples formed | 8.192 M/s | 16.384 M/s | 64 kS/s per beam |
| Complex multiply-accumulates | 1.049 G/s | 2.097 G/s | 2.1 G/s (256 beams) |
| Records of each type | 131.072 Mb/s | 262.144 Mb/s | 262 Mb/s (256 beams) |
| Both types on the wire | 285.0 Mb/s | 567.5 Mb/s | 1,000 Mb/s link |
| Worst beam sample latency | 104.3 us | 75.3 us | 1 ms |

Each simulation took about 26.5 minutes (0.316 ms of simulated time per
second) beside the rest of the release. The testbench clocks are nominal, so
these runs show that no output period was lost; drift is covered by the long
drift runs.

## Full SDRAM capture and replay

The SDRAM was captured from address 0 at the frame rate during ten pings and
then replayed. Every record matched the frames sent, and every replayed
packet of both record types the model, within 104.3 us of the latest frame
that it uses (102.4 us after replay delivered it). The device model saw one
initialization and no timing error.

```
sdram 1 initializations, CAS latency 3, 323527 ACTIVE, 16777150 READ, 16777150 WRITE, 258523 PRECHARGE, 258873 REFRESH
beams 128, seed 1, 2019348.2 us simulated in 4462.6 s
sdram job 0 capture: ok, 129055 records, frames 40 to 129094
sdram job 1 replay: ok, 1000 packets exact over 10 replayed pings from ping 10, flagged none, worst latency 102.4 us after delivery
21 passed, 0 failed

Job      Commands        From            To              Device       Samples      Requirement  Result
capture  16777150 WRITE  320.530 us      1008556.190 us  66.560 MB/s  65.536 MB/s  65.536 MB/s  met
replay   16777150 READ   1009376.800 us  2017592.110 us  66.562 MB/s  65.538 MB/s  65.536 MB/s  met
```

The device rate counts every word of the 130-word records, the sample rate
the 512 sample bytes of each, against 256 x 2 bytes x 128 kHz (65.5 MB/s).

## Long drift

`drift_fast` runs the link at +50 ppm and the processing oscillator at
-50 ppm, so the link is 100 ppm fast against `clk_proc`, with the Ethernet
and SDRAM oscillator at +100 ppm and RXC at -100 ppm. `drift_slow` takes the
opposite signs. Each simulated 2.0 s in about 4,710 s, and the worst beam
sample latency was 104.3 and 104.4 us.

## CI

CI passed on a clean checkout of 83213c4 three times: in 1,875 s while this
release ran beside it with twelve jobs, in 1,524 s with the release's three
long simulations beside it, and in 1,548 s on the idle machine after the
release. All are over the twenty minutes that CI aims at.

## Four-state run

The first four-state run of this release, at c45d598, sent
its sync pulse at 600 us and met a flagged ping, because the start-up
training now runs twice and the marker then waits for 64 good frames. The
run was moved to a pulse at 1,000 us and a check to 1,300 us (c45d598),
and a release run at c45d598 was stopped when its coverage step found five
case runs that the merge of the shell completion had broken: the PHY reset
cause window of the checker did not cover Ethernet PLL unlocks that wait for
a frame end, and two cases had lost the placement of their resets. They were
fixed in f05a08f, and the release was run again at 83213c4 from the start.

## Protocol models

`make model`, which is outside `make release`, was run after the release on
the checkout of edae8c3, whose models and their inputs are those of 83213c4.
It passed in 14 minutes: the SDRAM message model, the pipeline model at CAS
latency 2 and 3 and the revised register-access model (3,573,035 states in
47 s) all pass, and all 17 planted faults of the three models are caught.
