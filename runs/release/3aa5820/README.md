# Release runs at commit 3aa5820

`make -j12 release` ran on a clean checkout of 3aa5820 (Yosys 0.69,
nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13.0) in 61 minutes of wall
time. It stopped with a failure of the crossing check, after every other
target had run or was running, and two of its checks needed a fix of the
check itself, as described below. The place and route is recorded in
`runs/pnr/3aa5820/`, the lock run in `runs/floorplan/`.

| Target | Result |
|---|---|
| `floorplan-check` | the shell netlist matches the committed lock in both variants |
| `release-pnr` | 8 of 8 locked runs meet every clock, hold included, and pack (`runs/pnr/3aa5820/`) |
| `release-crossings` | failed on every run with 12 faults; passed after the two rules of 55048ea, 142 groups, 1,047 endpoints, 0 faults |
| `coverage` | 57 runs (29 cases in their variants) pass the model check; 3,111 of 3,167 RTL lines, 98.23 %, against 90 % |
| `fourstate` | both variants: every listed control output free of X and Z for 900 us after reset release, beam packets sent |
| `netlist-smoke` | cell check passes; the synthesized netlist passes `clean.json` against the model, 128 beams 5 of 5, 256 beams 5 of 5 (run alone after the release stopped, with the netlist and build of the release) |
| `long-drift` | 256,000 frames (2.0 s) with the link at +100 and at -100 ppm, 128 beams: the model check passes 63 of 63 pings in each; the loss check failed on one status packet and passes after c6916f3 |
| `sdram-long` | the whole SDRAM captured at the frame rate and replayed, 128 beams: 19 checks pass |

## Crossing check

The first run of the check failed every locked run with the same 12 faults.
The two block RAMs of the host write ring had no declared protocol, and the
`clk_proc` registers that step the five RGMII receive delay cells reached the
cells' MOVE and DIRECTION pins with no rule. The host write ring is a frame
ring, read only after its committed end, and takes that rule. A delay cell
control moves the delay line at once with no relation to RXC, so it is now
accepted only when a register drives it directly, and the self-test plants a
logic level in front of one (`doc/timing.rst`, section 2.4). The check was
then run with `tools/crossings.py` of 55048ea on the routed netlists and SDF
files of the eight runs, and passed on each.

## Long drift

Both runs matched the model on all 63 pings. `tools/release_drift.py` then
failed each run on one ping status packet, for ping 62. The front end stops
at the end of the run, and since the silent-link rule (specification,
section 5.2) the ping in progress is flagged 250 us later and sends its
status packet, which the model check expects. The loss check now accepts one
status packet, for the newest ping and no earlier than the silence time after
the last frame (c6916f3). With that tool both runs pass, and the check still
fails `crc_clock_stop`, whose two status packets come in mid-run.

```
beams 128, seed 1, 2000098.3 us simulated in 3406.8 s   (+100 ppm)
beams 128, seed 1, 2000498.3 us simulated in 3425.2 s   (-100 ppm)
loss: PASS, 256000 frames sent, 31988 packets, 63 pings with beam packets
model: PASS, 63 passed, 0 failed
```

## Full SDRAM capture and replay

The SDRAM was captured from address 0 at the frame rate during ten pings and
then replayed. Every record matched the frames sent, and every replayed
packet the model of the replayed records. The device model saw one
initialization and no timing error.

```
sdram 1 initializations, CAS latency 3, 323539 ACTIVE, 16777150 READ, 16777150 WRITE, 258523 PRECHARGE, 258873 REFRESH
beams 128, seed 1, 2019348.2 us simulated in 3302.0 s, 4329526682 evaluations
sdram job 0 capture: ok, 129055 records, frames 40 to 129094
sdram job 1 replay: ok, 500 packets exact over 10 replayed pings from ping 10, flagged none
19 passed, 0 failed
```

## Coverage

The least covered files are `link_control.v` (85.5 %), `sdram_engine.v`
(94.4 %), `link_assembly.v` (95.6 %), `register_file.v` (96.4 %) and
`link_training.v` (96.6 %).

## Not covered

- The netlist run starts every flip-flop at a known value, so it carries no
  unknown-state check, and it runs the clean case only.
- The four-state run covers one clean ping, with no SDRAM job.
- The drift runs move only the link clock.
- The release runs used nextpnr's slow timing model only.
