# Release 1.1 runs at commit e9e7708

`make -j12 release` ran on a clean checkout of e9e7708 (Yosys 0.69,
nextpnr-ecp5 0.11.1, Verilator 5.046, Icarus 13.0) in 38 minutes of wall
time and passed every target. e9e7708 is release 1.1 (VERSION 0x00010001):
release 1.0 with two shell faults mended, locked from the RTL of 5fc698b
(`runs/floorplan/`). The place and route is recorded in `runs/pnr/e9e7708/`,
the rate records in `rates_128.txt` and `rates_256.txt`, and the routed pin
paths of every run in `io_paths_summary.txt`.

## Faults mended

An output whose newest frame was cut by a reset of its source was sent as
clean data. A reset that empties the link FIFO (RESET bit 1, a link PLL
unlock, a missing link clock) or the replay FIFO (`rst_sdram`) completes the
frame being read with zero words, and only the next header carries the loss
bit. Ping timing decided the period of that frame at the next header from the
state before the bit was merged, so the output formed from the cut frame left
unflagged with wrong records. The loss bit of a header now also counts
against the frame before it (specification, section 5.3).

A frame that arrived before the receive parser's first settings transfer
after configuration was judged against an unknown copy of the MAC, IP and
ports. In a four-state run this made control outputs unknown. The parser now
hunts for a start byte only once it has taken a settings transfer outside its
reset, so such a frame is dropped whole (Interface Specification, section
2.3).

| Check | Release 1.0 RTL (60df00a) | Release 1.1 (e9e7708) |
|---|---|---|
| `reset_link_cut`, 256 beams | FAIL: status range 8 outside 7..7, packet of type 1 at range 6 differs from the model | ok, flagged at range 7 |
| `reset_link_cut`, 128 beams | FAIL: status range 8 outside 7..7, packet of type 1 at range 4 differs | ok, flagged at range 7 |
| `sdram_reset_cut`, 256 beams | FAIL: replay ends with type 2 at range 8 where range 7 is required, packet 11 differs | ok, record 80 cut, status at range 7 |
| `sdram_reset_cut`, 128 beams | FAIL: the same, packet 7 differs | ok, record 80 cut, status at range 7 |
| four-state run, each variant | FAIL: parser record strobes unknown at 3.156 and 3.164 us | PASS, power-up request dropped whole, the others answered |

The cases aim a RESET write so that the reset lands in the last quarter of
conditioning's read of the newest frame of output 7, the last output of a
packet in both variants. In the release runs the link cut began at word 110
(256 beams) and 112 (128 beams) of frame 115, and the replay cut at word 113
of record 80. Each case fails unless its cut lands in words 97 to 128 of that
frame.

| Target | Result |
|---|---|
| `floorplan-check` | the shell netlist matches the committed lock in both variants |
| `release-pnr` | 8 of 8 locked runs meet every clock, hold included, and pack (`runs/pnr/e9e7708/`) |
| `release-crossings` | 154 groups, 1,132 endpoints, 0 faults on each of the eight runs, self-test 4 of 4 |
| `release-io-paths` | 10 interfaces, 87 of 94 pins with a path (the seven others are the negative legs of the LVDS pairs), 0 faults on each of the eight runs |
| `coverage` | 113 runs (58 cases in their variants) pass the model check; 3,440 of 3,485 RTL lines, 98.71 %, against 90 % |
| `fourstate` | both variants: every listed control output free of X and Z for 1,300 us after reset release; the request sent as status[0] rose dropped whole, the RESET write of bit 3 and the request in the first RXC cycle after `rst_eth_rx` answered; beam packets of type 0 and type 1 sent (4 and 3 frames with 128 beams, 8 and 7 with 256) |
| `netlist-smoke` | cell check passes; the synthesized netlist passes `clean.json` against the model, 128 beams 5 of 5, 256 beams 5 of 5 |
| `rates` | both variants pass, every figure met (below) |
| `long-drift` | 256,000 frames (2.0 s) each, 128 beams, every oscillator moved: the loss check passes with 63,975 packets and no gap, and the model check 65 of 65 in each run |
| `sdram-long` | the whole SDRAM captured at the frame rate and replayed, 128 beams: 21 checks pass, capture and replay rates met (below) |

The four-state run counts frames of type 1 when their last byte leaves, and
one was still on the wire at the end of each run (668 and 397 bytes), so it
shows one type 1 frame fewer than release 1.0 did.

## Rates

The rate runs are those of release 1.0, and every figure is the same:
524.288 Mb/s of link frames, 16.384 M beam samples and 2.097 G complex
multiply-accumulates a second with 256 beams, 262.144 Mb/s of records of each
type, 567.5 Mb/s on the wire with both, and a worst beam sample latency of
75.3 us (256 beams) and 104.3 us (128 beams) against 1 ms. Over the 113
coverage runs the worst beam sample latency is 83.5 us with 256 beams
(`arp_ping`) and 112.8 us with 128 beams (`register_status`). Each rate run
took about 13 minutes beside the rest of the release.

## Full SDRAM capture and replay

```
Full SDRAM capture and replay: 129055 records of 130 words, frames 40 to 129094
Testbench: 2019348.2 us simulated in 2055.9 s (34.3 min), 125.7 frames/s, 0.982 ms of simulated time per second
Replay: 1000 packets exact over 10 replayed pings

Job      Commands        From            To              Device       Samples      Requirement  Result
capture  16777150 WRITE  320.530 us      1008556.190 us  66.560 MB/s  65.536 MB/s  65.536 MB/s  met
replay   16777150 READ   1009376.800 us  2017592.110 us  66.562 MB/s  65.538 MB/s  65.536 MB/s  met
```

## Long drift

`drift_fast` runs the link 100 ppm fast against `clk_proc`, `drift_slow` 100
ppm slow, with the Ethernet and SDRAM oscillator and RXC moved as in release
1.0. Each simulated 2.0 s in about 2,180 s, and the worst beam sample latency
was 104.3 and 104.4 us.

## CI

CI (`.ci/run` with an empty HOME) passed on a clean checkout of e9e7708 in
831 s while this release ran beside it.

## Protocol models

The Murphi models are unchanged since release 1.0. `make model` ran on a
clean checkout of e9e7708 after the release, with rumur installed from the
Debian package, and passed in 563 s: the SDRAM message model (4,943,261
states), the pipeline model at CAS latency 2 and 3 (1,757,848 and 1,866,212
states) and the register-access model (3,573,035 states) all pass, and all
17 planted faults of the three models are caught.
