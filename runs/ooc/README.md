# Out-of-context unit timing

Each unit was placed and routed alone with `nextpnr-ecp5 --out-of-context`
(LFE5U-85F, CABGA554, speed grade 7, --placer static) after
`synth_ecp5 -nowidelut`, against a target a third above its clock: 98 MHz for
clk_proc and clk_link units, 166 MHz for 125 MHz units. The figures were taken
while each unit was written, from the working tree of that time, so they
belong to the commit that first added the unit (named below); later changes
of the same unit were not re-timed alone unless a row says so.

| Unit | Commit | Clock | Target | Fmax (seeds) | LUT4 | EBR | MULT18 |
|---|---|---|---|---|---|---|---|
| beam_core, BEAMS=256 | 89bdedf | clk_proc | 98 MHz | 148.10, 143.62 (1, 2) | 8,500 | 50 | 98 |
| beam_core, BEAMS=128 | 89bdedf | clk_proc | 98 MHz | 147.28, 147.91 (1, 2) | 4,568 | 34 | 50 |
| beam_core, BEAMS=256, before the bearing phase | 29d3fd0 | clk_proc | 98 MHz | 122.53, 143.82 (1, 2) | 8,504 | 50 | 98 |
| beam_core, BEAMS=256, bearing phase | c24c1be | clk_proc | 98 MHz | 145.03, 113.91 (1, 2) | 11,206 | 50 | 98 |
| beam_core, BEAMS=128, bearing phase | c24c1be | clk_proc | 98 MHz | 148.61, 143.95 (1, 2) | 6,512 | 34 | 50 |
| detection, BEAMS=256, bearing phase | c24c1be | clk_proc | 98 MHz | 158.30, 161.34 (1, 2) | 1,525 | 1 | 2 |
| bearing_angle | c24c1be | clk_proc | 98 MHz | 225.68, 239.18 (1, 2) | 1,022 | 0 | 0 |
| beam_core, BEAMS=256, normalization scaling both ways | 8150a4f | clk_proc | 98 MHz | 124.88, 129.12 (1, 2) | 11,252 | 50 | 98 |
| detection, BEAMS=256, normalization scaling both ways | 8150a4f | clk_proc | 98 MHz | 159.92, 153.66 (1, 2) | 1,570 | 1 | 2 |
| bearing_angle, normalization scaling both ways | 8150a4f | clk_proc | 98 MHz | 200.08, 198.93 (1, 2) | 1,072 | 0 | 0 |
| conditioning | 6600ac5 | clk_proc | 98 MHz | 123.21 (1) | 1,743 | 16 | 12 |
| ping_timing | 6600ac5 | clk_proc | 98 MHz | 129.77 (1) | 443 | 0 | 0 |
| ping_timing, outage timeout | 09a9770 | clk_proc | 98 MHz | 132.03 (1) | 507 | 0 | 0 |
| ping_timing, header loss against the frame before it (release 1.1) | e9e7708 | clk_proc | 98 MHz | 130.31, 134.01 (1, 2) | 562 | 0 | 0 |
| link_rx | ce1f866 | clk_link / clk_proc | 98 MHz | 129.55 / 159.16 (1); 129.37 / 155.59 (2) | 1,434 | 2 | 0 |
| link_rx, eye training | b2cfe96 | clk_link / clk_proc | 98 MHz | 114.31 / 142.51 (1); 111.28 / 145.50 (2) | 2,870 | 2 | 0 |
| link_rx, training repeated after a failed one | 9d32b30 | clk_link / clk_proc | 98 MHz | 112.85 / 145.90 (1); 117.88 / 144.65 (2) | 2,880 | 2 | 0 |
| link_rx, repeat after the lost lock and at start-up, first point time-out | 600272c | clk_link / clk_proc | 98 MHz | 118.74 / 145.86 (1); 111.93 / 160.13 (2) | 2,885 | 2 | 0 |
| link_rx, training and receive delay steps held under reset (release 1.2) | e6e6030 | clk_link / clk_proc | 98 MHz | 115.27 / 154.73 (1); 115.34 / 147.75 (2) | 2,844 | 2 | 0 |
| beam_output | 7525c36 | clk_proc / clk_eth_tx | 98 / 166 MHz | 109.95 / 190.48 (1); 112.52 / 177.78 (2); 114.71 / 187.13 (3) | 1,738 | 8 | 0 |
| beam_output, with replies | 6615d0e | clk_proc / clk_eth_tx | 98 / 166 MHz | 113.0 / 166.83 (1) | 2,301 | 9 | 0 |
| beam_output, readout share | b11bba9 | clk_proc / clk_eth_tx | 98 / 166 MHz | 100.76 / 169.72 (1); 110.68 / 171.79 (2); 112.26 / 162.42 (3) | 2,542 | 10 | 0 |
| beam_output, eight reply slots and returns after the FCS | 0a01e8f | clk_proc / clk_eth_tx | 98 / 166 MHz | 108.50 / 161.06 (1); 114.42 / 167.00 (2); 110.85 / 163.00 (3) | 2,635 | 13 | 0 |
| beam_output, the same with the header fields loaded with the frame and a one-hot header group | 88dc6fb | clk_proc / clk_eth_tx | 98 / 166 MHz | 112.52 / 176.65 (1); 114.35 / 183.15 (2); 106.35 / 182.45 (3) | 2,647 | 13 | 0 |
| eth_receive | 6615d0e | rx / proc / tx | 166 / 98 / 166 MHz | 171.5 / 209.2 / 212.2 (1) | 1,247 | 3 | 0 |
| eth_receive, host write ring | 3680e01 | rx / proc / tx | 166 / 166 / 166 MHz | 179.08 / 200.76 / 226.24 (1) | 1,477 | 5 | 0 |
| eth_receive, before the ring read hold | 94d4f10 | rx / proc / tx | 166 / 166 / 166 MHz | 179.08 / 200.76 / 226.24 (1); 175.69 / 216.97 / 216.17 (2); 176.58 / 227.01 / 240.91 (3) | 1,477 | 5 | 0 |
| eth_receive, ring read hold and parser enables | e95891c | rx / proc / tx | 166 / 166 / 166 MHz | 173.25 / 204.04 / 242.37 (1); 174.19 / 199.48 / 235.29 (2); 175.93 / 239.92 / 263.57 (3) | 1,456 | 5 | 0 |
| eth_receive, before the frame kinds | 2b2ecd1 | rx / proc / tx | 166 / 166 / 166 MHz | 173.25 / 204.04 / 242.37 (1); 174.19 / 199.48 / 235.29 (2); 173.76 / 230.41 / 236.07 (3) | 1,456 | 5 | 0 |
| eth_receive, frame kinds and sum word | 4b5ae0e | rx / proc / tx | 166 / 166 / 166 MHz | 174.34 / 224.82 / 246.24 (1); 172.59 / 213.49 / 242.78 (2); 184.74 / 219.20 / 262.33 (3) | 1,480 | 5 | 0 |
| receive_parser, before | 94d4f10 | clk_eth_rx | 166 MHz | 164.34, 177.53, 171.35 (1, 2, 3) | 954 | 0 | 0 |
| receive_parser, parser enables | e95891c | clk_eth_rx | 166 MHz | 186.88, 185.84, 195.85 (1, 2, 3) | 950 | 0 | 0 |
| receive_parser, frame kinds and sum word | 4b5ae0e | clk_eth_rx | 166 MHz | 190.48, 195.31, 202.27 (1, 2, 3) | 964 | 0 | 0 |
| receive_parser, frames only after the first settings copy (release 1.1) | e9e7708 | clk_eth_rx | 166 MHz | 189.65, 191.61 (1, 2) | 966 | 0 | 0 |
| register_access | 6615d0e | clk_proc | 98 MHz | 139.0 (1) | 481 | 0 | 0 |
| register_access, four-session repeat store, entries by variable index | 0a01e8f | clk_proc | 98 MHz | 120.09 (1) | 1,314 | 0 | 0 |
| register_access, four-session repeat store and RESET wait | 88dc6fb | clk_proc | 98 MHz | 161.52, 145.14 (1, 2) | 806 | 0 | 0 |
| register_file | ee5d006 | clk_proc | 98 MHz | 190.6 (1) | 701 | 0 | 0 |
| phy_management | db405eb | clk_proc | 98 MHz | 179.50, 166.92 (1, 2) | 249 | 0 | 0 |
| phy_management, frame abandoned at a PHY reset, absent PHY | 916f004 | clk_proc | 98 MHz | 179.53, 183.52 (1, 2) | 258 | 0 | 0 |
| register_file, RESET bits held until applied | 88dc6fb | clk_proc | 98 MHz | 196.16, 194.17 (1, 2) | 837 | 0 | 0 |
| sdram_client | d46bfa4 | clk_proc | 98 MHz | 119.95, 128.50 (1, 2) | 1,212 | 0 | 0 |
| sdram_client, whole records and SDRAM_LAST_WHOLE | 4f142db | clk_proc | 98 MHz | 132.33, 129.80 (1, 2) | 1,248 | 0 | 0 |
| sdram_client, last whole record taken outside rst_proc (release 1.2) | e6e6030 | clk_proc | 98 MHz | 126.73, 128.85 (1, 2) | 1,250 | 0 | 0 |
| sdram_controller and sdram_engine, CL 3 | f630c7e | clk_sdram | 133 MHz | 142.73, 142.37, 142.45 (1, 2, 3) | 915 | 0 | 0 |
| sdram_controller and sdram_engine, CL 2 | f630c7e | clk_sdram | 133 MHz | 134.14, 141.52, 145.26 (1, 2, 3) | 917 | 0 | 0 |
| sdram_engine, sdram_controller and both FIFOs, CL 3 | 5294887 | clk_sdram / clk_proc | 133 / 133 MHz | 93.41 / 153.40 (1) | 1,202 | 2 | 0 |
| the same, command prefetch | 7c02327 | clk_sdram / clk_proc | 133 / 133 MHz | 129.00 / 161.73 (1); 128.62 / 141.90 (2) | 1,261 | 2 | 0 |
| the same, free count registered | 4d9edb1 | clk_sdram / clk_proc | 133 / 133 MHz | 130.26 / 148.94 (1); 128.44 / 147.89 (2) | 1,224 | 2 | 0 |
| the same, CL 2 | 4d9edb1 | clk_sdram / clk_proc | 133 / 133 MHz | 140.67 / 161.89 (1) | 1,235 | 2 | 0 |
| sdram_engine, sdram_controller and both FIFOs, whole-record count from event registers (release 1.2) | 05364e1 | clk_sdram / clk_proc | 133 / 133 MHz | 142.25 / 144.15 (1); 138.35 / 171.41 (2) | 1,319 | 2 | 0 |
| the same, before the engine hold register | 2b2ecd1 | clk_sdram / clk_proc | 133 / 133 MHz | 138.89 / 172.09 (1); 135.87 / 153.61 (2) | 1,242 | 2 | 0 |
| the same, engine hold register and controller request register | d8931bb | clk_sdram / clk_proc | 133 / 133 MHz | 139.12 / 156.08 (1); 136.26 / 134.08 (2) | 1,225 | 2 | 0 |
| the same, whole records (wait from the request handshake) | 4f142db | clk_sdram / clk_proc | 133 / 133 MHz | 116.82 / 147.91 (1); 123.14 / 151.01 (2) | 1,316 | 2 | 0 |
| the same, whole records (wait from registers) | aea0b3e | clk_sdram / clk_proc | 133 / 133 MHz | 142.17 / 162.97 (1); 139.30 / 159.44 (2) | 1,318 | 2 | 0 |
| the same, record opened a cycle before its first word | e395617 | clk_sdram / clk_proc | 133 / 133 MHz | 142.71 / 154.85 (1); 141.34 / 169.12 (2) | 1,318 | 2 | 0 |

## What changed on the way

The first beam core reached 101.2 MHz with 9,835 LUT4. Its worst path was a
multiplier output routed about 95 columns to its register. A register after
each multiplier gave 124.5 to 132.9 MHz over seeds 1 to 3, `no_rw_check` on
the memories removed 43 LUT4 of read-during-write bypass per unit and a
duplicated weight and gain memory (8,500 LUT4), and a register before each
multiplier gave 148 MHz. The worst path is now the DSP cell itself (3.5 ns)
plus two short routes.

The link receiver's frame-FIFO room check was its critical path at
100.7 MHz; registering it gave 129.6 MHz.

The first SDRAM store client reached 92.3 MHz. Its worst path ran from the
word-2 count of a host write packet through the record-count adder to the
SDRAM_MISSED enable. Registering the host write verdict and the FIFO room
and fill checks gave 107.3 MHz (seed 1), and registering the range check of
SDRAM_START and SDRAM_COUNT gave 128.1 MHz (af18e1c). Taking the pop of the
cycle into the registered record check cost 8 MHz on seed 1 (119.95 MHz).

The repeat store of four sessions first wrote its entries through part
selects indexed by the target entry. Yosys built a multiplexer in front of
every entry bit, and register_access took 1,314 LUT4 at 120.09 MHz (seed 1).
Writing each entry under its own enable left the entry registers on their
clock enables, 806 LUT4 at 161.52 MHz. The units of the Ethernet transmit
side were placed with `--freq 166` for both clocks, and clk_proc is judged
against 98 MHz.

The eight reply slots and the later frame returns moved the placement of
beam_output, and clk_eth_tx fell to 161.06 and 163.00 MHz on seeds 1 and 3,
limited by the header byte choice, 1.7 ns of logic and 4.5 ns of routing
from the index counter or the lookahead to the header byte register. Bytes
50 to 59 of the header are now loaded with the frame, so the beam and reply
fields no longer meet in the header function, and the group of the index is
kept one-hot beside the counter, so the group choice is an AND-OR of the
nine candidates. A register holding index[6:3] in binary was merged with the
counter by Yosys and changed nothing. With both changes clk_eth_tx reaches
176.65 to 183.15 MHz on all three seeds.

Eye training, the delay and phase registers and their two handshakes took
the link receiver from 1,434 to 3,212 LUT4, and clk_link fell to 100.45 MHz
at seed 1. The worst path computed the taps of all five lanes in one cycle
from the lane centres. Searching and centring the lanes one after another,
with the tap arithmetic split over two cycles, saved about 200 LUT4, but the
part-select `centre[5*lane +: 5]` with a variable lane was built as a
MULT18X18D and the clock fell to 64.60 MHz. An array of lane centres removed
the multiplier, and the unit now meets 114.31 MHz with 2,870 LUT4. That is
over the 1,800 LUT4 that the resource budget gives the link receiver.

A training that succeeds after a failed one is now discarded and run again
(9d32b30). The change adds one flag and a branch at the end of the centre
step, 10 LUT4. The runs used `make ooc UNIT=link_rx FREQ=98 SEED=<1, 2>` with
the files of `rtl/common` and `rtl/link`, on 9d32b30 and on an exported copy
of its parent a9837f5, whose figures equal those of b2cfe96.

| Run | clk_link, seed 1 | clk_link, seed 2 | clk_proc, seeds 1, 2 | LUT4 |
|---|---|---|---|---|
| before (a9837f5) | 114.31 MHz | 111.28 MHz | 142.51, 145.50 MHz | 2,870 |
| after (9d32b30) | 112.85 MHz | 117.88 MHz | 145.90, 144.65 MHz | 2,880 |

The moves of clk_link lie within the spread between seeds.

The beam output unit read its slot memory without the block RAM output
register (5.05 ns clock to data); the memory is now DP16KD with REGMODE_B
OUTREG (0.84 ns). The same cause made the first full run miss clk_eth_tx
(`runs/pnr/cbf4ccc/`).

The SDRAM controller and job engine were timed through the wrapper
`tb/unit/sdram_ctrl/sdram_ooc.v`, in which fabric registers stand in for the
I/O registers, because an out-of-context run has no pins to take them into
IOLOGIC. The target is a third above the 100 MHz of clk_sdram. The first
version reached 82.8 MHz, because the initialization decode ran through the
command choice into the lookup class. The steps that followed are listed
below (CL 3, seed 1 unless stated).

| Change | Fmax |
|---|---|
| first version | 82.84 MHz |
| pipeline taken off the initialization decode, row compares made ahead of the command | 118.36 MHz |
| engine read room registered (it now holds one more word of the return FIFO free) | 125.88 MHz |
| row and bank of the queue head in registers, initialization commands registered | 123.23 MHz |
| thermometer-coded timers | 138.45 MHz, seed 2 124.92 MHz |
| one signal per command, pins as AND-OR of them (7f3c524) | 139.43 to 146.07 MHz, CL 2 seed 1 130.75 MHz |
| queue push slot decoded ahead of the pop (f630c7e) | the table above |

Apart from the engine's read room, each of these left the READ, WRITE and
REFRESH counts of the bring-up runs unchanged. The controller also holds 19
TRELLIS_DPR16X4 cells (request queue and return FIFO), which the LUT4
column does not count.

The first full place and route of the design (commit 7177020, seed 1) missed
clk_sdram at 93.38 MHz (256 beams) and 93.19 MHz (128 beams), although the
controller and job engine alone had met 142 MHz. The unit run had no block
RAM in front of the engine. In the full design the command FIFO's DP16KD,
read without its output register (4.85 to 5.05 ns clock to data), fed the
engine's decode directly, through five LUT levels into the job state
(256 beams) or through the request handshake into the controller's queue
(128 beams). The wrapper `tb/unit/sdram_ctrl/sdram_fifo_ooc.v` puts both
crossing FIFOs around the engine and controller, and it shows the same path
out of context (93.41 MHz). Both clocks were constrained to 133 MHz with
`make ooc UNIT=sdram_fifo_ooc FREQ=133`, files as in the wrapper, and
`TIMING_ALLOW_FAIL=1` to read the paths of a missed target.

The engine now takes the FIFO head into a command register with a spare
register behind it, and decodes only the command register. The FIFO pop
depends on the spare alone. This gave 129.00 MHz, and the worst path became
the read room compare, which ran from the return FIFO's pointers through the
subtractions of its free count and the compare. Registering the free count
costs one more word of the return FIFO held free (reads in flight plus four),
and gave 130.26 and 128.44 MHz on seeds 1 and 2. The worst paths are now

| Seed | From | To | Delay | Routing |
|---|---|---|---|---|
| 1 | command FIFO reset hold | controller queue key, through the engine's request and the queue push | 7.68 ns | 5.76 ns |
| 2 | controller issue register | controller lookup class, through the WRITE turnaround and lookup load | 7.79 ns | 5.87 ns |

Both are mostly routing, and neither passes a block RAM. They leave
2.2 ns of the 10 ns clk_sdram period, but miss the 133 MHz target by
0.16 and 0.26 ns. At CAS latency 2 (seed 1) the target is met at
140.67 MHz, and the worst path is the return FIFO write side. It runs from
the FIFO's read pointer as seen in clk_sdram, through the subtraction of its
full flag, the engine's return handshake and the controller's return pop,
into the reads in flight (7.11 ns). The controller's request queue RAM was
the worst path of none of these runs. nextpnr reports only the worst path
of each clock, so the margin of the other paths was not measured. The
bring-up bench passed at both CAS latencies after each change.

The first locked-shell place and route of the full design (256 beams, seed 1)
missed clk_sdram at 90.88 MHz. Its worst path ran from `rst_sdram` across
the die into the return FIFO's combinational hold, through the engine's
crossing reset and read request into the controller's queue push, count and
row keys (8 LUT levels). Out of context, `rst_sdram` is a port with no route,
so seed 2 at 2b2ecd1 showed the same path only from the command FIFO's
reset handshake, through `down_in_reset` into `queue_key` (7.36 ns, 5.44 ns
of routing). Seed 1 ended on the controller's own pop into `queue_count`
(7.20 ns, 5.28 ns of routing). Two changes cut it. The engine now runs on a copy of `rst_sdram`
one cycle late and takes both FIFO holds through a register, and the
controller takes each request into a register ahead of its queue, so the
queue push, count and keys start at flip-flops. The request register and
the two engine registers add 60 flip-flops (787 to 847 TRELLIS_FF), and the
LUT4 count fell by 17.

Both commits were timed with the commands of `make ooc UNIT=sdram_fifo_ooc
FREQ=133 TIMING_ALLOW_FAIL=1 SEED=<1, 2>` and the seven files of the wrapper
(`sdram_fifo_ooc.v`, `sdram_ooc.v`, `async_fifo.v`, `reset_handshake.v`,
`sync_bit.v`, `sdram_engine.v`, `sdram_controller.v`), each on an exported
copy of its commit. The worst clk_sdram paths after the change are listed
below.

| Seed | From | To | Delay | Routing |
|---|---|---|---|---|
| 1 | engine reads in flight | engine read room, through the compare carry chain | 7.19 ns | 4.73 ns |
| 2 | command FIFO block RAM | engine spare register | 7.34 ns | 2.09 ns |

A Yosys cone selection after `proc; flatten` of the wrapper (the
combinational fan-in of the D inputs of `queue_count` and `queue_key`,
stopped at flip-flops and memories) holds `rst_sdram`, both FIFO holds and
the engine's crossing reset at 2b2ecd1, and none of them at d8931bb. The
clk_proc figure of seed 2 fell to 134.08 MHz on the return FIFO read side,
which neither change touched. The full-device lock run was not repeated.

## Whole records

A write record cut by `rst_proc` is now written whole or not at all (SDRAM
Capture and Replay specification, section 4.5). The engine waits before each
record until all of its words are in the command FIFO, holds the FIFO's reset
while a record is open, and counts whole records. Both seeds were run with
`make ooc UNIT=sdram_fifo_ooc FREQ=133 TIMING_ALLOW_FAIL=1 SEED=<1, 2>` and
the seven files of the wrapper, and the client with `make ooc
UNIT=sdram_client FREQ=98 SEED=<1, 2>` and its own file.

The first version (4f142db) missed 133 MHz on clk_sdram on both seeds. Its
worst path ran from the record word count through the request handshake, the
job decode of the command register and the start of a write job into the
set and reset input of the wait register (seed 1, 2.69 ns of logic and
5.87 ns of routing).

```
Info:    routing  0.89  6.41 Net u_sdram.u_engine.read_room_LUT4_C_D_LUT4_D_Z_LUT4_D_Z[1] (65,42) -> (67,45)
Info:      logic  0.21  6.61 Source u_sdram.u_engine.write_start_LUT4_Z.F
Info:    routing  0.79  8.20 Net u_sdram.u_engine.settle_TRELLIS_FF_Q_1_LSR (67,45) -> (70,43)
Info: 2.69 ns logic, 5.87 ns routing
```

The wait now counts the cycles in which the engine stands at the start of a
record, and the job bit follows the entry into a write job one cycle late,
both from registers (aea0b3e). The results are listed below.

| Run | clk_sdram, seed 1 | clk_sdram, seed 2 | clk_proc, seeds 1, 2 | LUT4 |
|---|---|---|---|---|
| before (d8931bb) | 139.12 MHz | 136.26 MHz | 156.08, 134.08 MHz | 1,225 |
| first version (4f142db) | 116.82 MHz | 123.14 MHz | 147.91, 151.01 MHz | 1,316 |
| wait from registers (aea0b3e) | 142.17 MHz | 139.30 MHz | 162.97, 159.44 MHz | 1,318 |

The client grew by 36 LUT4 to 1,248 and reaches 132.33 and 129.80 MHz
against 98 MHz. The whole-record count crossing of `sdram_store` lies in
neither wrapper and was not timed alone. The full device was not placed and
routed with the change.

## Link training repeat and record opening

Link training now also repeats the first training after configuration and
one started by the lost-lock timer, and the first point of a scan waits four
frame periods for its verdicts (600272c). The link receiver was timed with
`make ooc UNIT=link_rx FREQ=98 SEED=<1, 2>` and the files of `rtl/common` and
`rtl/link`, on 600272c and on an exported copy of 2876861.

| Run | clk_link, seed 1 | clk_link, seed 2 | clk_proc, seeds 1, 2 | LUT4 |
|---|---|---|---|---|
| before (2876861) | 120.09 MHz | 110.57 MHz | 159.67, 154.68 MHz | 2,882 |
| after (600272c) | 118.74 MHz | 111.93 MHz | 145.86, 160.13 MHz | 2,885 |

The moves lie within the spread between seeds.

The job engine now opens a write record in the cycle before its first word,
and only in a cycle without a FIFO hold (SDRAM Capture and Replay
specification, section 5.3). It was timed with `make ooc UNIT=sdram_fifo_ooc
FREQ=133 TIMING_ALLOW_FAIL=1 SEED=<1, 2>` and the seven files of the wrapper.
The engine files of 2876861 equal those of aea0b3e, so the row of aea0b3e is
the figure before. The first version (14c7e1c) kept the open record in a
register that the last word's request handshake cleared. Its worst path ran
from the command register's kind bits through the engine's request, the
controller's request and the handshake into the reset input of that
register (seed 2, 2.27 ns of logic and 5.23 ns of routing).

```
Info:      logic  0.21  5.69 Source u_sdram.u_engine.record_taken_LUT4_Z.F
Info:    routing  0.73  6.43 Net down_busy_TRELLIS_FF_Q_LSR_LUT4_Z_C[1] (55,45) -> (55,49)
Info:      logic  0.21  6.63 Source down_busy_TRELLIS_FF_Q_LSR_LUT4_Z.F
Info:    routing  0.51  7.14 Net down_busy_TRELLIS_FF_Q_LSR (55,49) -> (55,50)
Info: 2.27 ns logic, 5.23 ns routing
```

In e395617 the open record is decoded from the word count again, and a flag
holds it open only from the cycle before the first word until the count
leaves zero. The results are listed below.

| Run | clk_sdram, seed 1 | clk_sdram, seed 2 | clk_proc, seeds 1, 2 | LUT4 |
|---|---|---|---|---|
| before (aea0b3e) | 142.17 MHz | 139.30 MHz | 162.97, 159.44 MHz | 1,318 |
| first version (14c7e1c) | 136.09 MHz | 133.33 MHz | 157.53, 157.26 MHz | 1,314 |
| flag before the first word (e395617) | 142.71 MHz | 141.34 MHz | 154.85, 169.12 MHz | 1,318 |

The full device was not placed and routed with either change.

## Split-aperture bearing

The bearing phase adds a half-aperture hold and a second chain register to
every multiply-accumulate unit and a pipelined CORDIC (`bearing_angle`) to
detection. The runs used `make ooc UNIT=<unit> FILES=<files> FREQ=98
PARAMS="BEAMS=<n>" SEED=<1, 2>` with `OOC_DIR` set per seed, so that two
seeds could run at once. The beam core was given all of `rtl/core`, detection
its own file and `bearing_angle.v`. The core before the change was timed on an
exported copy of 29d3fd0.

At 29d3fd0 the worst path of the 256-beam core was already the gain
multiplier of detection on both seeds (122.53 MHz on seed 1, `gain` routed
47 columns to the DSP in 3.13 ns), so the 148 MHz of 89bdedf no longer held.
With the bearing phase (60ccafc) seed 2 placed that DSP 56 columns from
`gain` and 43 from `product_low` and reached 99.30 MHz, 0.13 ns above the
target.

```
Info:    routing  3.35  3.81 Net detect.gain[0] (74,56) -> (18,58)
Info:      logic  3.50  7.31 Source detect.product_full_MULT18X18D_P9.P17
Info:    routing  2.76  10.07 Net detect.product_full[17] (18,58) -> (61,57)
Info: 3.96 ns logic, 6.11 ns routing
```

Both gain multipliers now have a register on each side, as the units' own
multipliers do. The magnitude takes two cycles more, which keeps its writes
to the reorder memory on the other cycle parity from the phase writes (the
testbench stops on a collision). The worst paths of the core are now unit
multipliers (DSP of unit 3 placed 28 columns from its registers on seed 2,
2.31 and 2.52 ns of routing), which the change did not touch. The 128-beam
core on seed 2 ends on the reorder read start (`period_done` through
`reading` into the `read_index` enable, five LUT4, 5.45 ns of routing).

The first CORDIC built an adder, a subtractor and a multiplexer for every
step variable, 1,633 LUT4 alone and 2,387 in the placed detection unit
(8af6573, 162.79 and 159.26 MHz). One adder per variable, with the operand
inverted and a carry in for a subtraction, the step angle chosen before its
adder, and the normalizing shift as a ladder of 8, 4, 2 and 1 with the turn
folded into its last step brought the angle unit to 888 LUT4 in Yosys
(60ccafc).

| Run | Seed 1 | Seed 2 | LUT4 |
|---|---|---|---|
| beam_core 256, before the bearing phase (29d3fd0) | 122.53 MHz | 143.82 MHz | 8,504 |
| beam_core 256, bearing phase (60ccafc) | 115.10 MHz | 99.30 MHz | 11,211 |
| beam_core 256, gain multiplier registers (c24c1be) | 145.03 MHz | 113.91 MHz | 11,206 |
| detection 256, first CORDIC (8af6573) | 162.79 MHz | 159.26 MHz | 2,387 |
| detection 256, one adder per variable (60ccafc) | 160.21 MHz | 163.11 MHz | 1,524 |
| detection 256, gain multiplier registers (c24c1be) | 158.30 MHz | 161.34 MHz | 1,525 |

The angle unit was never the worst path of the detection or core runs.
Alone it reaches 225.68 and 239.18 MHz, and its worst paths are one step
adder each (z of step 2, y of step 4). Seed 3 was not run out of context.
The full device with the bearing phase was placed and routed later, at
7a6076c, on four seeds per variant (`runs/pnr/7a6076c/`).

### Normalization scaling both ways

The first normalization of the angle unit only scaled large vectors down, so
a vector of a few LSBs entered the rotation steps with a few significant bits
(theta(0, 1) was 9.85 degrees off), and (-1, 0), (0, -1) and (-1, -1) were
taken as the zero vector. The specification now scales small vectors up to a
bit length of 12 and gives angle 0 to the zero vector alone. The unit takes
the 13-bit window at bit `L` of each part with 12 zero bits appended, so one
arithmetic right shift of 0 to 24 places serves both directions. It is built
as steps of 16 and 8 in the third cycle and of 4, 2 and 1 in the fourth, and
the latency stays at 17 cycles (8150a4f). The runs used the commands above on
a clean tree of 8150a4f.

| Run | Seed 1 | Seed 2 | LUT4 |
|---|---|---|---|
| bearing_angle, before (c24c1be) | 225.68 MHz | 239.18 MHz | 1,022 |
| bearing_angle, scaling both ways (8150a4f) | 200.08 MHz | 198.93 MHz | 1,072 |
| detection 256, before (c24c1be) | 158.30 MHz | 161.34 MHz | 1,525 |
| detection 256, scaling both ways (8150a4f) | 159.92 MHz | 153.66 MHz | 1,570 |
| beam_core 256, before (c24c1be) | 145.03 MHz | 113.91 MHz | 11,206 |
| beam_core 256, scaling both ways (8150a4f) | 124.88 MHz | 129.12 MHz | 11,252 |

In Yosys the angle unit grew from 888 to 938 LUT4 (388 to 438 LUT4 cells,
250 CCU2C on both), and its registers from 678 to 688. Alone, its worst path
is now the bit length, from `spread` through five LUT4 levels into the set
and reset input of `shift` (5.00 ns, 3.14 ns of it routing). It was the worst
path of neither the detection nor the core runs. Detection ends on the
reorder memory read into `beam_data` (seed 1, 5.05 ns clock to data of the
block RAM) and on the high gain multiplier (seed 2, `factor_gain` routed 15
columns to the DSP). The core ends on the DSP of unit 29 routed 46 columns to
its register (seed 1) and on the detection gain multiplier with `factor_gain`
routed 35 columns (seed 2). Neither path passes the angle unit, so the shift
of the core figures against c24c1be comes from placement.

The growth of the beam and detection units was read with
`make unit-resources` (Yosys, hierarchy kept, LUT4 with two per CCU2C),
against an exported copy of 29d3fd0 for the base. It is listed below against
the 3,130 LUT4 of the specification's resource budget.

| Variant | Units, 29d3fd0 | Units, 8150a4f | Detection, 29d3fd0 | Detection, c24c1be | Detection, 8150a4f | Growth, c24c1be | Growth, 8150a4f |
|---|---|---|---|---|---|---|---|
| 128 beams | 3,504 | 4,272 | 315 | 1,336 | 1,386 | 1,789 | 1,839 |
| 256 beams | 7,040 | 8,576 | 321 | 1,343 | 1,393 | 2,558 | 2,608 |

The 256-beam growth is 522 LUT4 below the budget. The units did not change
between c24c1be and 8150a4f. The 128-beam core and detection were not
re-timed out of context after the change. The full device was placed and
routed with the same RTL at 7a6076c (`runs/pnr/7a6076c/`).

## Not checked

The host write ring adds two block RAMs (1,024 x 32 bits as two x18 lanes)
and 230 LUT4 to the Ethernet receive unit. That run used one target of
166 MHz for all three clocks and `--timing-allow-fail`, and it met all three.

The beam_output figure with replies passes 166 MHz by 0.83 MHz only, and the
unit runs of 6615d0e used `--timing-allow-fail` to read their critical paths
(the figures are nextpnr's Fmax, all at or above target). Units that were

The readout share was timed with `make ooc UNIT=beam_output FREQ=166
TIMING_ALLOW_FAIL=1 SEED=<1..3>` and the eight files of the Ethernet unit
testbench, so both clocks were constrained to 166 MHz and the clk_proc figure
is read against 98 MHz. It first gave 168.61 MHz on seed 1 and 154.44 MHz on seed 2
for clk_eth_tx (89e38a3). The seed 2 path ran from the echo-answer field flag
through the byte kind compare of the transmitter. Registering that flag a byte
ahead gave 160.88, 175.38 and 169.81 MHz on seeds 1 to 3 (d2b3060), and the
seed 1 path then ran from the registered readout choice through the
frame-parameter multiplexer into the set and reset inputs of the UDP length.
The reply, answer and readout parameters are now chosen a cycle earlier into
one set, and the queue and pending flags are registered for the choice
(b11bba9). Seeds 1 and 2 then meet 166 MHz, and seed 3 misses it by 0.13 ns on
the header byte multiplexer (`ahead` to `candidate`, 1.50 ns of logic and
4.66 ns of routing), which the readout did not change.

The Ethernet receive unit was timed again with `make ooc UNIT=eth_receive
FREQ=166 TIMING_ALLOW_FAIL=1 SEED=<1..3>` and its seven files (those of the
`ethrx-lint` target), once at 94d4f10 and once at e95891c, and the receive
parser alone the same way. At e95891c the read side of every record ring takes
its hold from a register on a local reset copy, the ARP field mismatch is
registered a byte ahead of `arp_ok`, and the answer constants are loaded on
every byte. An intermediate tree with only the first two changes (b44d136)
missed 166 MHz on seed 3 by 0.003 ns, on the parser's place decode into the
set and reset inputs of `ip_constant`, which the third change removed. The
unit's `clk_eth_rx` figure is now set by the write side of the request and
host write rings (`wr_spoil` into the block RAM write enable, seeds 2 and 3)
and by the answer byte multiplexer (seed 1), which these changes did not
touch, and the parser alone is set by its length checks and source choice.

Out of context, `rst_eth_tx` is a port with no route, so these runs cannot
show the full-device path through the answer ring's hold. A Yosys cone
selection after `proc; flatten` (the combinational fan-in of
`answer_available`, stopped at flip-flops and memories) holds `rst_eth_tx`
at 94d4f10 and does not at e95891c.

The `make shell-lock` run of 256 beams with `LOCK_SEED=2` (at 2b2ecd1) missed `rgmii_rxc` at
124.19 MHz. Its worst path ran in one cycle from the CRC register through
the FCS compare, the MAC, protocol and port flags into `frame_host` (eight
LUT4, 2.12 ns of logic and 5.93 ns of routing). Out of context the same
path was never the worst one, so the unit figures above do not show it.
The parser now registers each frame kind (request, host write, malformed
host write, echo, ARP) on every cycle from its field flags, which are
settled by byte 54 of a frame that is at least 64 bytes long. The frame end
registers the FCS verdict in `frame_checked` and the kinds with
`long_enough` apart, and the two meet only in the commit, seven cycles
later. Two more paths of the same unit were shortened on the way. The UDP
and IPv4 header sizes are subtracted at byte 40, so the record length check
at byte 52 is a compare only, and the one's complement sum word no longer
depends on the terms that choose the sum step. The commit, counter and
record timing is unchanged.

The LUT4 levels below were counted with `tools/lut_depth.py` in the shell
netlist (all sources but the beam core, `flow/synth.ys`) at each commit.
The unit runs in the table above were `make ooc` with the same files and
options as at e95891c, at 2b2ecd1 and at 4b5ae0e.

| Flip-flop | 2b2ecd1 | 894e6a2 | 4b5ae0e |
|---|---|---|---|
| `frame_host`, `frame_malformed` | 8 | 1 | 1 |
| `frame_request` | 7 | 1 | 1 |
| `frame_answer` | 6 | 1 | 1 |
| `frame_checked` (new) | | 4 | 4 |
| `frame_bad_now` | 4 | 5 | 5 |
| `lengths_ok` | 5 | 4 | 4 |
| `sum_word` | 7 | 7 | 3 |
| `readout_ok` | 5 | 4 | 7 |
| `ip_ok` | 5 | 5 | 7 |
| deepest of the receive unit | 8 (`frame_malformed`) | 7 (`sum_word`) | 7 (`readout_ok`, `ip_ok`) |

The sum word change (4b5ae0e) took `sum_word` from 7 to 3 levels, but the
field flags `readout_ok` and `ip_ok` came out three and two levels deeper
in the same netlist, although their own logic was not touched. The deepest
flip-flop of the unit stays at 7 levels either way, and the worst
full-device path of `rgmii_rxc` can move to these flags. The new result has not
been placed and routed in the full device.

With `frame_checked` left out of the commit, the basic case of the receive
unit testbench failed 4 of its 28 checks (frames with a bad FCS or a
receive error were answered), so that testbench covers the split FCS
verdict.

## Not checked

The beam_output figure with replies passes 166 MHz by 0.83 MHz only, the
readout share misses it on seed 3 (162.42 MHz), and the unit runs of 6615d0e
and of the readout share used `--timing-allow-fail` to read their critical paths
(the figures are nextpnr's Fmax). Units that were
later changed only in ports or wiring were not re-timed alone.

## PHY management

`make ooc UNIT=phy_management FILES="rtl/top/phy_management.v
rtl/common/sync_bit.v" FREQ=98 SEED=<1, 2>` timed the unit with its default
parameters (PHY ready time 2^23 cycles, poll interval 2^16) and the committed
start-up table, which Yosys builds as logic. Both seeds meet 98 MHz with
wide margin, 179.50 and 166.92 MHz. The limiting paths are about three
quarters routing and start at the bit phase counter, which decodes the frame
end: on seed 1 into the reset of the start-up table index (5.57 ns), and on
seed 2 into the enable of PHY_LINK_CHANGES (5.99 ns). The pin
registers in `io_cells` are not part of this run.

The same command timed 916f004, in which a PHY reset abandons the frame in
progress and a poll of register 1 reading 0xFFFF counts as no PHY. The unit
grew by 9 LUT4 to 258, and 202 flip-flops, and met 179.53 and 183.52 MHz on
seeds 1 and 2, hold included (0 violations). Both limiting paths now run
from the bit phase counter through the frame end decode, which includes the
synchronized PHY reset, into the enable of PHY_LINK_CHANGES, 5.57 ns with 9
LUT levels on seed 1 and 5.45 ns on seed 2. The absent-PHY compare of the
read data enters that enable beside the path.

## Registers held through resets

Release 1.2 holds every update of a register that is kept through a domain
reset while that reset is asserted (`runs/fourstate_netlist/`). The link
receiver was timed with `make ooc UNIT=link_rx FREQ=98 SEED=<1, 2>` and the
files of `rtl/common` and `rtl/link`, the client with `make ooc
UNIT=sdram_client FREQ=98 SEED=<1, 2>` and its own file, and the job engine
with `make ooc UNIT=sdram_fifo_ooc FREQ=133 TIMING_ALLOW_FAIL=1 SEED=<1, 2>`,
the two wrapper files, `rtl/common` and the three SDRAM files below the
store. The clock and reset block holds PLLs and was not timed alone.

The first version (e6e6030) held the whole-record job bit and count while
`rst_sdram` was asserted. That put the reset into the enables of the count
and missed 133 MHz on clk_sdram on both seeds, with 37 LUT4 more. The worst
path ran from the record word count through the FIFO pop into the command
FIFO's read address (seed 1, 8.49 ns, 7 LUT levels), a path whose logic
the change does not alter. The loss therefore comes from the mapping and
the placement, which were not analysed further. In 05364e1 the count follows two event registers, which
start at 0 and take no event while `rst_sdram` is asserted.

| Run | clk_sdram, seed 1 | clk_sdram, seed 2 | clk_proc, seeds 1, 2 | LUT4 |
|---|---|---|---|---|
| before (2810d7e) | 142.71 MHz | 141.34 MHz | 154.85, 169.12 MHz | 1,318 |
| update held under `rst_sdram` (e6e6030) | 117.83 MHz | 125.98 MHz | 148.65, 157.18 MHz | 1,355 |
| count from event registers (05364e1) | 142.25 MHz | 138.35 MHz | 144.15, 171.41 MHz | 1,319 |

The link receiver reaches 115.27 and 115.34 MHz on `clk_link` (118.74 and
111.93 MHz at 600272c, the last run of that unit alone) and the client
126.73 and 128.85 MHz (132.33 and 129.80 MHz at 4f142db). Neither was run
alone on 2810d7e.
