# Locked shell placement in both variants

## Lock regenerated for release 1.2 at 05364e1

Release 1.2 holds every register that is kept through a domain reset while
that reset is asserted (link training, the RGMII receive delay stepper, the
whole-record count and its `clk_proc` copy, and the RESET stretch counters),
and VERSION reads 0x00010002. The shell netlist no longer matched the lock of
5fc698b.

A first lock, from the RTL of e6e6030 (seed 1, 26,217 shell cells, clk_proc
80.42 MHz), was replaced before use: its job engine missed 133 MHz out of
context (`runs/ooc/`), and 05364e1 changed the engine. On the RTL of 05364e1
lock seeds 1 to 3 were run side by side. Fmax in MHz of the lock runs (256
beams, shell free in its region, 0 hold violations reported in each):

| Lock run | clk_proc | rgmii_rxc | clk_eth_tx | clk_link | clk_sdram | Least margin |
|---|---|---|---|---|---|---|
| seed 1 | 75.05 | 138.35 | 162.71 | 105.97 | 111.11 | clk_proc, 1.8 % |
| seed 2 | 86.90 | 148.35 | 155.88 | 106.97 | 106.18 | clk_sdram, 6.2 % |
| seed 3 | 81.59 | 140.57 | 160.49 | 106.93 | 107.77 | clk_sdram, 7.8 % |
| lock of 5fc698b, seed 1 | 85.68 | 148.30 | 145.03 | 103.81 | 106.78 | clk_sdram, 6.8 % |

All eight locked runs around the seed-1 lock met every clock (`make -j8
release-pnr` in the working tree), but with clk_proc at 75.09 to 77.48 MHz,
0.24 to 0.56 ns of slack. clk_proc is the clock of the core, which every
locked run places anew, and it set the least slack of releases 1.0 and 1.1
(README, known issue 4). Seed 2 leaves it the most margin (17.9 %) and keeps
clk_sdram at 6.2 %, near the 6.8 % of the lock of release 1.1, so it is the
committed lock (26,178 shell cells). `LOCK_SEED` now defaults to 2. In the
eight release runs around it clk_proc reached 84.00 to 88.15 MHz, and
clk_sdram fell to 102.62 to 108.53 MHz, below its 106.18 MHz in the lock run
on three of them (`runs/pnr/543420b/`), so the choice moved the least
margin from clk_proc to clk_sdram.

| Locked run around the seed-1 lock | clk_proc | rgmii_rxc | clk_eth_tx | clk_link | clk_sdram |
|---|---|---|---|---|---|
| 128 beams, seeds 1 to 4 | 75.09 to 76.51 | 137.85 to 141.32 | 163.00 to 171.03 | 104.91 to 106.83 | 111.11 to 114.73 |
| 256 beams, seeds 1 to 4 | 76.51 to 77.48 | 134.61 to 142.29 | 162.65 to 171.17 | 106.47 to 107.03 | 111.58 to 114.34 |

The limiting paths of the committed lock run, from `tools/critical_paths.py`:

```
$glbnet$clk_proc                    11.51 ns  7 LUT levels
    from u_shell.u_beam_output.u_buffer.u_reset.a_peer_request_TRELLIS_FF_Q.Q
    to   u_shell.u_register_access.entry_sequence_TRELLIS_FF_Q_34.CE
$glbnet$rgmii_rxc$TRELLIS_IO_IN      6.74 ns  7 LUT levels
    from u_shell.u_eth_receive.u_parser.type_arp_TRELLIS_FF_Q.Q
    to   u_shell.u_eth_receive.u_parser.answer_data_TRELLIS_FF_Q_7.DI
$glbnet$u_shell.clk_eth_tx           6.41 ns  5 LUT levels
    from u_shell.u_beam_output.u_transmit.ahead_TRELLIS_FF_Q.Q
    to   u_shell.u_beam_output.u_transmit.candidate_TRELLIS_FF_Q_22.DI
$glbnet$u_shell.clk_link             9.35 ns  11 LUT levels
    from u_shell.u_link_rx.u_training.scan_lane_TRELLIS_FF_Q_DI_LUT4_C_Z_TRELLIS_FF_DI_1.Q
    to   u_shell.u_link_rx.u_training.offset_low_TRELLIS_FF_Q_4.CE
$glbnet$u_shell.clk_sdram            9.42 ns  6 LUT levels
    from u_shell.u_sdram_store.u_controller.refresh_due_TRELLIS_FF_Q.Q
    to   sdram_we_n$tr_io$IOL.TXDATA0
```

The seed-1 lock run was limited on clk_proc by the ready path from
conditioning into the link receiver's padding flag (13.32 ns, 10 LUT levels,
10.78 ns of it routing across the shell region). The summaries and placement
pictures of the first lock and of the committed one are
`summary_lock_256_seed1_e6e6030.txt`, `placement_lock_256_seed1_e6e6030.png`,
`summary_lock_256_seed2_05364e1.txt` and
`placement_lock_256_seed2_05364e1.png`.

## Lock regenerated for release 1.1 at 5fc698b

Release 1.1 changes two shell units. Ping timing takes the loss bit of a
header against the frame before it, so an output formed from a frame that a
reset completed with zero words is flagged, and the receive parser hunts for
a start byte only once it has taken its first settings transfer. VERSION
reads 0x00010001. The shell netlist no longer matched the lock of e214650,
so `make shell-lock` ran again. A first lock, from the RTL of c5bdb5e, was
replaced before use because the VERSION constant of 5fc698b changed the
register file after it. The lock of 5fc698b met every clock on seed 1 and
holds 26,189 shell cells. Fmax in MHz:

| Run | clk_proc | rgmii_rxc | clk_eth_tx | clk_link | clk_sdram | Hold |
|---|---|---|---|---|---|---|
| lock source, 256 beams, seed 1, 5fc698b | 85.68 | 148.30 | 145.03 | 103.81 | 106.78 | 0 violations reported |
| lock of e214650, same run | 79.23 | 155.35 | 150.78 | 109.78 | 109.90 | 0 violations reported |

The two changes add one term each, and the shell grew by 13 cells. The gain
of clk_proc comes from the new placement, not from the RTL. The limiting
path of clk_proc no longer runs from `rst_proc` to the link receiver's
padding flag but from the SDRAM return FIFO to the store client, with 5
LUT levels. The limiting paths of the run, from `tools/critical_paths.py`:

```
$glbnet$clk_proc                    11.67 ns  5 LUT levels
    from u_shell.u_sdram_store.u_return_fifo.memory.0.0.DOB15
    to   u_shell.u_sdram_store.u_client.start_words_TRELLIS_FF_Q_1.LSR
$glbnet$rgmii_rxc$TRELLIS_IO_IN      6.74 ns  10 LUT levels
    from u_shell.u_eth_receive.u_requests.wr_free_TRELLIS_FF_Q_10.Q
    to   u_shell.u_eth_receive.u_requests.u_memory.g_lane[0].u_ram.WEA
$glbnet$u_shell.clk_eth_tx           6.89 ns  6 LUT levels
    from u_shell.u_beam_output.u_buffer.write_gray_sync_TRELLIS_FF_Q_4.Q
    to   u_shell.u_beam_output.u_transmit.head_stage_TRELLIS_FF_Q_1.CE
$glbnet$u_shell.clk_link             9.63 ns  12 LUT levels
    from u_shell.u_link_rx.u_training.centre[3]_TRELLIS_FF_Q.Q
    to   u_shell.u_link_rx.u_training.offset_low_TRELLIS_FF_Q_4.CE
$glbnet$u_shell.clk_sdram            9.36 ns  8 LUT levels
    from u_shell.u_sdram_store.u_engine.record_word_TRELLIS_FF_Q_3.Q
    to   u_shell.u_sdram_store.u_command_fifo.memory.0.0.ADB9
```

The first locked runs around it, seed 1 of each variant with
`make floorplan-pnr`, met every clock with 0 hold violations: clk_proc
83.90 MHz (256 beams) and 84.55 MHz (128 beams). The summary and the
placement picture of the lock run are `summary_lock_256_seed1_5fc698b.txt`
and `placement_lock_256_seed1_5fc698b.png`. The locked place and route of
both variants on four seeds each is recorded in `runs/pnr/e9e7708/`.

## Lock regenerated for release 1.0 at e214650

The shell completion (PHY management on MDIO, register replies with a
four-session repeat store and RESET writes answered before their reset,
frames counted after their FCS, host write records written whole, the
training repeat) changed the shell, so the lock of 3aa5820 no longer matched
it. The first lock run, at e2038e8, stopped in synthesis of the joined
netlist, because the top passed the new PHY management parameters to a
shell netlist that is built without them. The join now unsets them on the
shell instance (`flow/combine.ys`), since the shell is built once with their
defaults. The second run, on the RTL of 7a6184a (unchanged at e214650),
met every clock on seed 1, and its placement was written as the lock
(`make shell-lock`, 26,176 shell cells, 1,870 more than at 3aa5820). It is
also the free place and route of 256 beams on seed 1 that was run before
the lock was made. Fmax in MHz:

| Run | clk_proc | rgmii_rxc | clk_eth_tx | clk_link | clk_sdram | Hold |
|---|---|---|---|---|---|---|
| lock source, 256 beams, seed 1 | 79.23 | 155.35 | 150.78 | 109.78 | 109.90 | 0 violations reported |

clk_proc lost 7 MHz against the lock of 3aa5820 (86.21 MHz). Its limiting
path is again the fan-out of `rst_proc`, now to the link receiver's padding
flag across the band, with 7 LUT levels. The limiting paths of the run, from
`tools/critical_paths.py`:

```
$glbnet$clk_proc                    12.62 ns  7 LUT levels
    from u_shell.rst_proc_TRELLIS_FF_Q.Q
    to   u_shell.u_link_rx.padding_TRELLIS_FF_Q.DI
$glbnet$rgmii_rxc$TRELLIS_IO_IN      6.44 ns  5 LUT levels
    from u_shell.u_eth_receive.u_answers.wr_end_TRELLIS_FF_Q.Q
    to   u_shell.u_eth_receive.u_answers.wr_toggle_TRELLIS_FF_Q.CE
$glbnet$u_shell.clk_eth_tx           6.63 ns  6 LUT levels
    from u_shell.u_beam_output.u_buffer.read_gray_TRELLIS_FF_Q_4.Q
    to   u_shell.u_beam_output.u_transmit.head_stage_TRELLIS_FF_Q_1.CE
$glbnet$u_shell.clk_link             9.11 ns  11 LUT levels
    from u_shell.u_link_rx.u_training.scan_lane_TRELLIS_FF_Q_DI_LUT4_C_Z_TRELLIS_FF_DI_1.Q
    to   u_shell.u_link_rx.u_training.offset_low_TRELLIS_FF_Q_4.CE
$glbnet$u_shell.clk_sdram            9.10 ns  9 LUT levels
    from u_shell.u_sdram_store.u_controller.entry_valid_TRELLIS_FF_Q.Q
    to   u_shell.u_sdram_store.request_write_TRELLIS_FF_Q.DI
```

The summary and the placement picture are
`summary_lock_256_seed1_e214650.txt` and
`placement_lock_256_seed1_e214650.png`. The locked place and route of both
variants on four seeds each is recorded in `runs/pnr/c45d598/`.

## Lock regenerated at 3aa5820

The SDRAM store, eye training, the readout share and the domain resets
changed the shell, so the lock of 55a4c03 no longer matched it. Three tries
were needed before a lock run met every clock.

The first try, at b206493, stopped in nextpnr's packer with a vector index
of -1 right after the global promotion, for both seeds run. `tools/ff_inputs.py`
had moved the data input of the SDRAM pin registers from DI to M, and an
I/O register packed into IOLOGIC takes its data on DI only. The script now
leaves flip-flops marked `syn_useioff` alone (cd48b71), and the joined
netlists packed.

The second try, at 2b2ecd1, ran lock seeds 1 and 2 side by side. Each missed one clock,
on a path that the next commits removed at its cause.

| Seed | clk_proc | rgmii_rxc | clk_eth_tx | clk_link | clk_sdram | Limiting path of the missed clock |
|---|---|---|---|---|---|---|
| 1 | 88.93 | 141.06 | 156.94 | 116.80 | 90.88 missed | `rst_sdram` across the die through the FIFO hold, the engine and the controller's queue push into `queue_key`, 8 LUT levels, 8.88 ns of routing |
| 2 | 82.73 | 124.19 missed | 162.05 | 110.75 | 111.45 | CRC register through the frame-end compare and the frame kind into `frame_host`, 7 LUT levels |

The engine now sees `rst_sdram` and the FIFO holds through a registered
hold, and a request register sits ahead of the controller's queue
(d8931bb). The receive parser registers the frame kinds well before the FCS
and joins them with the registered FCS check at the commit (e792cb6 to
4b5ae0e). The reasons why both keep the reset and pipeline rules are in the
SDRAM Capture and Replay specification, sections 5.3 and 6.1, and in the
unit records of `runs/ooc/`.

The third try, at 564ec50 (the RTL of 3aa5820), ran lock seeds 1 to 3 side by
side. Seed 1 met every clock, and its placement was written as the lock
(`make shell-lock`, 24,306 shell cells), so seeds 2 and 3 were stopped
before routing. Fmax in MHz:

| Run | clk_proc | rgmii_rxc | clk_eth_tx | clk_link | clk_sdram | Hold |
|---|---|---|---|---|---|---|
| lock source, 256 beams, seed 1 | 86.21 | 149.28 | 158.60 | 113.20 | 116.99 | 0 violations reported |

The limiting paths of that run, from `tools/critical_paths.py`:

```
$glbnet$clk_proc                    11.60 ns  7 LUT levels
    from u_shell.rst_proc_TRELLIS_FF_Q.Q
    to   u_shell.u_sdram_store.u_client.records_TRELLIS_FF_Q_12.CE
$glbnet$rgmii_rxc$TRELLIS_IO_IN      6.70 ns  7 LUT levels
    from u_shell.u_eth_receive.u_parser.arp_source_TRELLIS_FF_Q.Q
    to   u_shell.u_eth_receive.u_parser.answer_data_TRELLIS_FF_Q.DI
$glbnet$u_shell.clk_eth_tx           6.30 ns  6 LUT levels
    from u_shell.u_eth_receive.u_answers.rd_pointer_TRELLIS_FF_Q_4.Q
    to   u_shell.u_beam_output.u_transmit.answer_address_TRELLIS_FF_Q_2.CE
$glbnet$u_shell.clk_link             8.83 ns  8 LUT levels
    from u_shell.u_link_rx.u_training.eye_map_TRELLIS_FF_Q_4.Q
    to   u_shell.u_link_rx.u_training.run_TRELLIS_FF_Q_5.LSR
$glbnet$u_shell.clk_sdram            8.55 ns  5 LUT levels
    from u_shell.u_sdram_store.u_controller.refresh_due_TRELLIS_FF_Q.Q
    to   sdram_we_n$tr_io$IOL.TXDATA0
```

The locked place and route of both variants on four seeds each is recorded
in `runs/pnr/3aa5820/`.

## Lock regenerated at 55a4c03


Register access, the Ethernet receive path and the outage timeout changed the
shell after the first lock, so `make floorplan-check` failed on the new shell
as intended. The lock was regenerated from the RTL of 55a4c03 with
`make shell-lock` (256 beams, seed 1, shell free in its region: clk_proc
101.01, rgmii_rxc 137.17, clk_eth_tx 147.36, clk_link 116.06 MHz, all met).
`make floorplan-check` then passed for both variants, with 14,508 shell cells
of the two joined netlists equal by name, type and parameters. Both variants
were placed and routed with the new lock on seeds 1 and 2
(`make floorplan-pnr BEAMS=<128|256> SEED=<1|2>`, four nextpnr side by side).
Every run met every timed clock, reported no hold violation, kept all 16,318
locked shell cells at their BELs and every other cell in its region, and
packed a bitstream. Seeds 3 and 4 were not run with this lock.

| BEAMS | Seed | clk_proc | clk_link | clk_eth_tx | rgmii_rxc | LUT4 | EBR |
|---|---|---|---|---|---|---|---|
| 256 | 1 | 99.84 | 117.11 | 141.24 | 142.78 | 16,747 | 80 |
| 256 | 2 | 102.26 | 116.31 | 147.36 | 133.82 | 16,747 | 80 |
| 128 | 1 | 97.44 | 117.11 | 147.38 | 137.76 | 12,818 | 64 |
| 128 | 2 | 100.49 | 117.11 | 147.36 | 141.62 | 12,818 | 64 |

Region use of 256 beams, seed 1, from the check:

```
shell   LUT4      8244   29088      28.3 %
shell   FF        7901   29088      27.2 %
shell   EBR       30     52         57.7 %
shell   MULT18    12     52         23.1 %
core    LUT4      8501   54552      15.6 %  9352
core    FF        21965  54552      40.3 %  24162
core    EBR       50     156        32.1 %  56
core    MULT18    98     104        94.2 %  98
```

`placement_256_seed1.png`, `placement_128_seed1.png` and the two
`summary_*_seed1.txt` beside this file are from these runs; the files ending
in `_ecff395` are from the first lock, described below.

## First lock, at ecff395


The shell was placed once in its region from the 256-beam variant, locked,
and both variants were then placed and routed around it on four seeds each.
The RTL was that of commit ecff395, which is the RTL of cbf4ccc, with the
floorplan flow of `doc/floorplan.rst` added. Tools were Yosys 0.69 and
nextpnr-ecp5 0.11.1 (`--placer static`, LFE5U-85F, CABGA554, speed grade 7),
with no allow-fail or allow-unconstrained option.

Commands, in this order:

```
make floorplan-synth
make shell-lock                                  # BEAMS=256, LOCK_SEED=1
make floorplan-check
make floorplan-pnr BEAMS=<128|256> SEED=<1..4>   # four nextpnr side by side
```

For the before-and-after comparison the same joined netlists were also placed
freely, with the `make pnr` options and no `--pre-place` script.

## Results

Every locked run met every timed clock, reported no hold violation, had all
9,932 shell cells at their locked BELs and every other placed cell in its
region (`tools/shell_lock.py check`), and packed a bitstream. Fmax in MHz
against 73.73 MHz (clk_proc, clk_link) and 125 MHz (clk_eth_tx):

| BEAMS | Seed | clk_proc | clk_link | clk_eth_tx | Hold |
|---|---|---|---|---|---|
| 256 | 1 | 104.87 | 117.72 | 183.86 | 0 violations reported |
| 256 | 2 | 105.44 | 122.67 | 184.03 | 0 violations reported |
| 256 | 3 | 105.06 | 123.79 | 184.26 | 0 violations reported |
| 256 | 4 | 104.87 | 119.66 | 184.81 | 0 violations reported |
| 128 | 1 | 105.16 | 123.82 | 184.09 | 0 violations reported |
| 128 | 2 | 104.87 | 123.79 | 184.81 | 0 violations reported |
| 128 | 3 | 105.44 | 122.82 | 185.19 | 0 violations reported |
| 128 | 4 | 101.49 | 123.79 | 184.13 | 0 violations reported |

The 256-beam variant uses 13,493 LUT4, 26,738 FF, 76 EBR and 110 MULT18X18D,
and the 128-beam variant 9,564 LUT4, 16,349 FF, 60 EBR and 62 MULT18X18D.
These are more than at cbf4ccc (12,987 LUT4 for 256 beams) because the core is
synthesized alone, so its register inputs are ports and its memory write paths
stay in the netlist. The use of each region is in `doc/floorplan.rst`,
section 3.2. From the check of 256 beams, seed 1:

```
Region  Resource  Used   Available  Use     Core need
shell   LUT4      4990   29088      17.2 %
shell   FF        4773   29088      16.4 %
shell   EBR       26     52         50.0 %
shell   MULT18    12     52         23.1 %
core    LUT4      8501   54552      15.6 %  9352
core    FF        21965  54552      40.3 %  24162
core    EBR       50     156        32.1 %  56
core    MULT18    98     104        94.2 %  98
shell_lock: 9932 shell cells at their locked BELs, every placed cell in its region
```

The worst clk_proc path of 256 beams, seed 1, lies in the locked shell. It
starts at the conditioning history memory, a DP16KD read without its output
register (5.05 ns from clock to data), and has 5.67 ns of logic and 3.87 ns of
routing. The clk_link and clk_eth_tx paths are all in the locked shell as
well. Over the eight runs clk_eth_tx stays between 183.86 and 185.19 MHz, and
clk_link, whose worst path changes with the routing, between 117.72 and
123.82 MHz.

The table below compares seed 1 of the free placement, the lock source and
the locked runs, all from the same netlists.

| Run | clk_proc | clk_link | clk_eth_tx |
|---|---|---|---|
| 256 beams, free | 98.03 | 115.47 | 146.69 |
| 256 beams, regions, shell free (lock source) | 105.67 | 123.79 | 184.57 |
| 256 beams, locked | 104.87 | 117.72 | 183.86 |
| 128 beams, free | 107.16 | 127.15 | 179.53 |
| 128 beams, locked | 105.16 | 123.82 | 184.09 |

`placement_256_seed1_ecff395.png` and `placement_128_seed1_ecff395.png` show the locked runs
with the colours of `runs/pnr/cbf4ccc/README.md`. The shell (orange, blue,
green, violet) is the same picture in both, in the band above row 32, and the
core (red) fills the region below. `summary_256_seed1_ecff395.txt` and
`summary_128_seed1_ecff395.txt` are the full summaries.

## Checks seen to fail

Each check was run once on a bad input and failed. `make floorplan-check
BEAMS=128` with a lock missing one line, and with the `fe_trigger` pad moved
from PIOC to PIOD, stopped before placement with exit status 2:

```
u_shell.u_ping_timing.armed_LUT4_B is missing from the lock
fe_trigger$tr_io is bound to X0/Y38/PIOC, locked at X0/Y38/PIOD
```

`tools/shell_lock.py check` on the routed 128-beam run, seed 1, with one LUT
moved in the lock to the next slice, and on the free 256-beam run without a
lock, exited with status 1:

```
u_shell.u_ping_timing.armed_LUT4_B is a TRELLIS_COMB at X99/Y21/SLICED.K0 with input -, locked as a TRELLIS_COMB at X99/Y21/SLICEC.K0 with input -
core cell u_core.array.unit[0].mac.real_hold_CCU2C_B0$CCU2_COMB1+2 is placed at X91/Y31/SLICEC.K1 in region shell
```

`tools/shell_lock.py compare` of this 256-beam netlist against one built from
a different shell listed the cells found in only one of them and exited with
status 1. `make floorplan-pnr` runs `tools/shell_lock.py check` after every
routed run, and `--self-test` repeats the lock comparison with one cell
dropped and one moved.

## What failed on the way

**Locked 128-beam run did not route.** The first lock gave `ERROR: Routing
design failed` after `Failed to find a route for arc 9 of net
u_shell.u_ping_timing.pulse_count_TRELLIS_FF_Q_1_DI_LUT4_Z_1_D[0]`. nextpnr
packs a flip-flop with the LUT driving its DI input, and when one LUT drives
several flip-flops the first one visited wins. The visiting order depends on
the whole design, and 72 of the 4,773 shell flip-flops were packed differently
in the two variants, so a flip-flop locked as unpaired had to take the
dedicated input of a LUT in another slice. `tools/ff_inputs.py` now moves the
data input to M for every shell flip-flop that could compete. After it, the
packed shell flip-flops of both variants matched one for one.

**Locked 256-beam run moved two shell flip-flops.** The same run routed and
met timing, but the post-route check failed:

```
u_shell.u_link_rx.u_fifo.u_reset.a_request_TRELLIS_FF_Q TRELLIS_FF is placed at X81/Y28/SLICEA.FF1, locked as TRELLIS_FF at X81/Y28/SLICEA.FF0
u_shell.u_ping_timing.armed_TRELLIS_FF_Q TRELLIS_FF is placed at X90/Y28/SLICEA.FF1, locked as TRELLIS_FF at X88/Y26/SLICEA.FF0
```

Both have a constant data input and had been packed with nextpnr's constant
driver, which has no region and no lock, and the placer moved them with it.
Constant inputs, and then inputs driven from the core (whose layout outputs are
constants of different value in each variant), now use M. `flow/pre_place.py`
also rejects any flip-flop packed across the shell boundary.

**Lock source on the uncommitted Ethernet receive path.** A first lock run
was made on a working tree that also held the Ethernet receive and register
access RTL, not yet committed. It missed rgmii_rxc at 106.19 MHz against
125 MHz, and a free placement of the same netlist missed it too (108.01 MHz)
on a frame ring comparator of about 5.7 ns, so the cause is logic depth and
not the floorplan. The lock was written from the committed RTL instead, and
must be written again with `make shell-lock` when that shell lands.

**HeAP placer with regions.** On that same working-tree netlist the default
HeAP placer with the regions reached 87.21 MHz on clk_proc against 97.94 MHz
for the static placer, so the flow keeps `--placer static`.

**Joining the netlists.** `hierarchy` refused the core netlist because the
instance passes `BEAMS` to a module without parameters
(`setparam -unset BEAMS` before it), the technology cells were unknown to
`hierarchy -check` (the Yosys cell library is read as `-lib`), and
`write_json` stopped at library modules with processes (only `parmacety_top`
is written).

## What was not checked

- clk_ref, clk_sdram and clk_eth_rx have no timed register-to-register paths,
  and "0 violations reported" is the only hold figure, as at cbf4ccc.
- The clock crossings and I/O budgets of `doc/timing.rst` were not run on
  these routed netlists.
- The joined netlist is not simulated. It is built from the same RTL, and its
  flip-flops on M are correct for nextpnr but not for the Yosys simulation
  model of `TRELLIS_FF`.
- The lock matches the committed shell only. Any later shell change makes
  `make floorplan-check` fail until `make shell-lock` is run again.
