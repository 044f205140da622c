# Release runs at commit 7a6076c

`make -j12 release` ran on a clean checkout of 7a6076c (Yosys 0.69,
nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13.0) in 83 minutes of wall
time and passed every target. 7a6076c is the first commit with the
split-aperture bearing phase in the beam core, on the shell and shell lock
of 3aa5820. The place and route is recorded in `runs/pnr/7a6076c/`.

| Target | Result |
|---|---|
| `floorplan-check` | the shell netlist matches the committed lock in both variants |
| `release-pnr` | 8 of 8 locked runs meet every clock, hold included, and pack (`runs/pnr/7a6076c/`) |
| `release-crossings` | 142 groups, 1,047 endpoints, 0 faults on each of the eight runs, self-test 4 of 4 |
| `coverage` | 59 runs (30 cases in their variants) pass the model check; 3,198 of 3,250 RTL lines, 98.40 %, against 90 % |
| `fourstate` | both variants: every listed control output free of X and Z for 900 us after reset release, type 0 and type 1 beam packets sent (4 and 4 frames with 128 beams, 8 and 8 with 256) |
| `netlist-smoke` | cell check passes; the synthesized netlist passes `clean.json` against the model, 128 beams 5 of 5, 256 beams 5 of 5 |
| `long-drift` | 256,000 frames (2.0 s) each, 128 beams, every oscillator moved: the model check passes 63 of 63 pings in each run, the loss check passes with 63,975 packets and no gap |
| `sdram-long` | the whole SDRAM captured at the frame rate and replayed, 128 beams: 19 checks pass |

## Long drift

Before this release the long drift runs moved only the link clock. Both now
move every oscillator of the testbench. `drift_fast` runs the link at
+50 ppm and the processing oscillator at -50 ppm, so the link is 100 ppm
fast against `clk_proc`, with the Ethernet and SDRAM oscillator at +100 ppm
and RXC at -100 ppm. `drift_slow` takes the opposite signs. The PLL models
report the resulting clocks, for example for `drift_fast`:

```
pll u_proc_pll: osc_24m, VCO 589.795 MHz, CLKOP 73.7243 MHz
pll u_eth_pll: osc_25m, VCO 500.050 MHz, CLKOP 125.0125 MHz ... CLKOS2 100.0100 MHz
pll u_link_pll: forwarded link clock, VCO 589.853 MHz, CLKOP 73.7317 MHz
beams 128, seed 1, 2000198.2 us simulated in 4697.5 s
loss: PASS, 256000 frames sent, 63975 packets, 63 pings with beam packets
model: PASS, 63 passed, 0 failed
```

Every beam packet now comes as a type 0 and a type 1 packet, which the loss
check requires in pairs.

## Full SDRAM capture and replay

The SDRAM was captured from address 0 at the frame rate during ten pings and
then replayed. Every record matched the frames sent, and every replayed
packet of both record types the model of the replayed records. The device
model saw one initialization and no timing error.

```
sdram 1 initializations, CAS latency 3, 323539 ACTIVE, 16777150 READ, 16777150 WRITE, 258523 PRECHARGE, 258873 REFRESH
beams 128, seed 1, 2019348.2 us simulated in 4363.5 s
sdram job 0 capture: ok, 129055 records, frames 40 to 129094
sdram job 1 replay: ok, 1000 packets exact over 10 replayed pings from ping 10, flagged none
records: 500 packets of type 0 and 500 of type 1 exact against the model
19 passed, 0 failed
```

## Not covered by this release

The commits after 7a6076c add test cases, checker rules and testbench
monitors (the first-cycle port monitor of every domain reset, the case of a
full outage with a trigger waiting) without changing the RTL, constraints
or flow. `make coverage netlist-smoke fourstate` was run again on the clean
checkout of 98f6fd7 after its CI run, in 31 minutes:

```
coverage: PASS, 98.65% of 3250 RTL lines, limit 90.0%      (73 of 73 case runs pass)
fourstate: PASS, no unknown output in 900 us after reset   (both variants)
cell_check: PASS, 8000 cycles, every output matches
5 passed, 0 failed                                         (netlist, 128 and 256 beams)
```

The place and route, crossing check, long drift and full SDRAM runs were not
repeated at 98f6fd7, because their inputs other than the testbench did not
change.
