..
   ===========================================================================
   design_review.rst : architecture review findings and their fixes
   ===========================================================================

####################################
parmacety-mbs Design Review Findings
####################################

1. Review
=========

The architecture was reviewed twice before design work, by working concrete
cases through it: rates, buffer depths, clock crossings, resources and pins.
Only faults shown with a failing case were kept. The first review gave
DR-01 to DR-13, the second R2-1 to R2-5, and the architecture was fixed
before the specification was written. The split-aperture bearing of the
specification, section 7.7, was reviewed the same way from the requirements
and the first text of that section alone while its RTL was being written,
and gave BR-01 to BR-07.
The specification was amended for each, and the RTL, which had followed the
first text, was changed to the amended one. The completion of the shell
before its final lock (PHY management, register replies, packet counting,
cut host write records and link faults with the forwarded clock running) was
reviewed from the requirements, the plan and the built design's
specification and interface documents before its RTL was written, and gave
SC-01 to SC-05. Cases found later by the SDRAM protocol
models are listed in the SDRAM Capture and Replay specification, section 7.5.

2. Findings
===========

The findings are listed below. A test named as a case belongs to the
top-level testbench (``make sim``) unless another testbench is named. The
Ethernet unit cases run in ``make eth-unit``, the receive unit cases in
``make ethrx-unit``, the conditioning unit testbench in ``make cond-unit``,
the beam core unit testbench in ``make core-unit``, the bearing angle unit
testbench in ``make bearing-unit`` and the store client unit testbench in
``make sdram-client-unit``.

.. list-table::
   :header-rows: 1
   :widths: 7 8 33 30 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-01
     - high
     - A weight load of 33 requests straddles a ping start. The banks swap
       half-written, and the shared zone-edge and gain tables pair new values
       with old weights, so focus is lost by more than 1 dB with no flag.
     - Zone edges and gain table are banked with the weights. The swap waits
       for the commit bit and happens when the next ping's first period
       reaches the beam stage. Writes to the active bank are rejected, and
       each packet header names its bank (specification, section 7.2,
       Interface Specification, sections 3.2 and 6.1).
     - Beam core unit testbench, random weight, gain and zone-edge writes
       and commits around ping starts, every period checked against its
       bank. Case ``weight_load``, a whole bank of 4,624 writes in 37
       requests loaded over several ping starts, committed and swapped
       back, every ping checked against the bank named in its header.
   * - DR-02
     - high
     - The loss detector holds ``clk_link`` in reset, where the sync, CRC and
       counter checks live. After a 50 us clock stop no good frame can be
       seen, so the reset never releases without a register write.
     - Only a missing clock, an unlocked link PLL or a RESET write resets
       ``clk_link``. Data errors restart alignment and flag pings
       (specification, sections 3.3 and 11.3).
     - Cases ``crc_clock_stop``, ``link_unlock`` and ``reset_link_register``.
   * - DR-03
     - high
     - A ``clk_proc`` reset clears one side of a Gray FIFO whose pointers
       stand at 300. Three hundred stale register requests execute, the reset
       write among them, and the domain resets in a loop. A toggle handshake
       applies a phase step twice.
     - A reset on either side of a crossing resets both sides through a reset
       handshake, and both ports stay not ready until both sides are out of
       reset (specification, section 11.3).
     - Case ``link_unlock`` for ``clk_link``, cases ``reset_proc`` and
       ``reset_eth``. Cases ``reset_proc_register``, ``reset_link_register``,
       ``reset_eth_tx_register`` and ``reset_eth_rx``, each domain reset alone
       by its RESET bit (and ``clk_eth_rx`` by an RXC stop) in mid-imaging
       with register traffic, a request started at the release of each, and
       every reset in the log tied to its cause. Ethernet unit case ``resets``
       for ``clk_eth_tx`` and ``clk_proc``. Receive unit case ``resets``, each of ``clk_proc``,
       ``clk_eth_tx`` and ``clk_eth_rx`` reset alone in mid-traffic, with a
       request in the first cycle after each. ``make model``, message model
       with the missing handshake as fault 1, for the SDRAM crossing. Store
       client unit testbench, ``rst_sdram`` in mid-replay, inside a replayed
       frame and in mid-capture, and ``rst_proc`` in mid-readout, each
       followed by a new job. Case ``sdram_reset``, ``clk_sdram`` reset alone
       in mid-capture, mid-replay and mid-readout, with a start right after
       each. Cases ``reset_link_cut`` and ``sdram_reset_cut``, a RESET write
       of ``clk_link`` and of ``clk_sdram`` aimed at the last quarter of the
       newest frame of an output that closes a packet, live and in replay,
       with the aim checked and that output flagged. In every case the
       testbench fails a port of a crossing that takes a transfer while its
       hold is high. Cases ``reset_proc``,
       ``reset_proc_register``, ``reset_link_register``, ``reset_eth``,
       ``reset_eth_tx_register``, ``reset_eth_tx_readout`` and
       ``reset_eth_rx`` name the ports offered a transfer in the first cycle
       after a release, and the testbench fails the run when one has no
       offer then or the port does not refuse it as the specification,
       section 11.3, gives. Cases ``reset_proc_commit`` and
       ``reset_eth_tx_commit`` release a reset in the cycle in which a ring
       commits a host frame sent during it. Fail cases
       ``first_cycle_missed`` and ``first_cycle_commit_missed``. Receive unit
       case ``ring_arrival``, a host write record started in the cycle in
       which a ``clk_eth_rx`` reset reaches the ring.
   * - DR-04
     - high
     - Readout or a flood of 128-read requests fills the output buffer during
       imaging. Beam packets are dropped, a 78 KB buffer takes 627 us to
       drain, and host retries run writes such as capture start twice.
     - Beam packets have strict priority. Replies and readout have two
       slots each of their own and answers a ring of their own, and a reply,
       answer or readout packet starts only when no beam packet is queued.
       The three take turns, and after each none starts for as long as it
       lasted, so together they use at most half the link. A full share
       holds register access or the readout stream, and the request ring
       drops what it cannot hold. A repeated request gets the stored reply
       without execution (specification, section 8.1, Interface
       Specification, sections 6.4 and 6.6).
     - Receive unit case ``flood``, 60 periods of 256-beam packets with
       fourteen 128-operation requests and four 1,472-byte echo requests.
       All 30 beam packets are sent, none waits longer than for the frame on
       the wire and one beam packet ahead of it, and replies and answers are
       paced to half the link. Receive unit case ``repeats``, a
       repeat arriving during execution answered from the stored reply.
       Case ``sdram_flood``, a readout of 150 records during 256-beam
       imaging with eight 128-read requests sent back to back, every beam
       packet within its 1 ms limit and every record and reply received.
       Ethernet unit cases ``readout_flood`` (256-beam packets at nine
       tenths of the link with a readout backlog), ``readout_shared``
       (readout, 128-operation replies and ARP answers during imaging),
       ``readout_resets`` (readout cut by ``rst_eth_tx`` and ``rst_proc``)
       and ``readout_format`` (every readout byte). In each, no beam packet
       is lost, no other frame starts while a beam packet has been queued
       for over 1 us, the three shares keep their pause, and no readout
       packet is lost away from a reset.
   * - DR-05
     - high
     - Split aperture adds up to 3,130 LUT4s. On a 256-beam base of the
       estimated 49,800, the later variant needs 52,930, over the 50,000
       limit, on a shell that cannot change.
     - The 256-beam base is budgeted at 46,500 LUT4s, and the bearing phase
       uses no multipliers (specification, section 2.3).
     - ``make pack`` and ``make pnr`` print the LUT4 margin of every build
       against 46,500 and fail above 50,000. ``make unit-resources`` gives
       the growth of the split-aperture change (specification, section 2.3).
   * - DR-06
     - high
     - A 16-bit phase beside each magnitude makes a 256-beam packet at K = 2
       a 2,064-byte UDP payload, over the 1,472 of a 1,500-byte MTU, and the
       fix would change the locked shell.
     - The packet builder takes record width, records per sample and record
       types as constant ports from the core. Phases go in packets of their
       own with the same layout (specification, section 9.2, Interface
       Specification, sections 3.2 and 3.4).
     - The top-level checker and the Ethernet unit testbench reject any IP
       total length above 1,500, in every case of both variants, with type 0
       and type 1 packets sent since the split-aperture change.
   * - DR-07
     - medium
     - An asynchronous 30 Hz sync gives pings of 2,133 or 2,134 periods. A
       fixed stream of K-sample packets puts samples of the next ping under
       the header of the last, at the wrong range.
     - A packet starts at every ping start and carries its sample count, so
       the last packet of a ping can be short (Interface Specification,
       section 3.4).
     - Case ``clean`` (every residue modulo 2 and 4). Ethernet unit cases
       ``beams128`` and ``beams256``.
   * - DR-08
     - medium
     - A capture through a 300 us flex splices frames F and F + 38, and the
       replayed ping is sent clean with its range 22 cm short. A switch
       between live and replay mixes sources in mid-ping, and an SDRAM reset
       stops the frames with no flag.
     - Records hold a frame index and the loss flag. Replay raises a loss
       event on an index gap, a stored flag, an underrun and every change of
       source, an abort included (specification, section 3.4, SDRAM Capture
       and Replay specification, sections 3 and 5.2).
     - ``make model``, message model. Store client unit testbench: a replay
       across the boundary of two captures (index gap), stored loss flags,
       underruns, an abort and ``rst_sdram`` in mid-replay, each checked on
       the frames that reach conditioning. Cases ``sdram_outage`` (T-10),
       ``sdram_gap`` (T-8), ``sdram_switch`` (T-6, live to replay in mid-ping
       and back) and ``sdram_reset`` (T-7, T-9), every replayed packet
       checked against the model of the replayed records.
   * - DR-09
     - medium
     - TXC is already the 90 degree copy. A PHY strapped for internal TX delay
       adds about 2 ns more, so TXD is sampled at its next transition and
       every frame is corrupted.
     - The PHY delays RXC only (RGMII-RXID), and the FPGA supplies the
       90 degree TXC (Interface Specification, section 2.3).
     - In every top-level case the PHY model, which adds no delay, checks
       1 ns setup and hold of TXD and TX_CTL at TXC. The TX budget, not
       built yet.
   * - DR-10
     - medium
     - The spare lower-right PLL has its inputs in bank 3 at row 92. RXC from
       a bank 0 clock pin would cross about 95 rows outside any feedback
       loop, several nanoseconds against a 4 ns bit.
     - RXC enters a bank 0 PCLK pin straight into IDDRX1F cells, with DELAYF
       cells on RXD and RX_CTL. The fourth PLL stays spare.
     - RX budget from the routed clock and data delays on all four seeds, not
       built yet.
   * - DR-11
     - low
     - Outputs fall on every second frame and the marker can land on either
       parity, so one range index differs by 5.9 mm from ping to ping.
     - The decimation phase is aligned to each marker. A parity change
       stretches one period to three frames, and output ``c`` lies at
       ``(c - 7.75) x 11.72 mm`` (specification, section 4.3).
     - Case ``clean`` (markers on both parities).
   * - DR-12
     - low
     - A frame strobe counted by ``clk_proc`` against a link 100 ppm off
       gains or loses 12.8 frames/s, so a 17-frame FIFO overflows in about
       1.3 s and raises false loss events.
     - The frame strobe comes from frame arrival at the link FIFO, or from a
       576-cycle timer during replay (specification, section 2.2).
     - Case ``drift`` (800 frames at up to 100 ppm). ``make long-drift``,
       256,000 frames with the link 100 ppm fast and slow against the
       processing clock and the Ethernet oscillator and RXC at 100 ppm.
   * - DR-13
     - low
     - The architecture gave a 126 x 95 die, a shell band holding every pad of banks
       7 and 2 (which run to row 44), two oscillators feeding three PLLs and
       one latency of 110 us for both variants (132 us at K = 4).
     - Figures taken from the Trellis database. The shell region follows its
       pads down the edges and holds no DSP site of rows 34 and 58. Latency
       is 85 us + (K - 1) x 15.6 us.
     - ``make pins`` checks every LPF site against the bank plan. The
       checker times every beam sample and status packet against 1 ms and
       prints the worst latency of each run (Bit-Exact Model, section 7.2).
       The worst of ``make test`` at a03ca13, with both record types, is
       120.0 us with 128 beams and 137.8 us with 256 beams.
       Case ``outage_silent``, a 1.5 ms outage with no trigger waiting.
       ``make floorplan-check`` and the region check of every locked-shell
       run of ``make release``.
   * - R2-1
     - high
     - An open trigger line (no marker returns) or a lost sample reference
       (the front-end PLL free-runs 1 % slow) passes as good imaging.
     - Marker-missing and frame-interval loss events. Every wait for a
       marker that ends unanswered is reported as a flagged ping
       (specification, sections 3.3 and 5.2).
     - Cases ``trigger_open`` and ``ref_lost`` (link 1 % slow). The
       marker wait ended by time in a full outage, conditioning unit
       testbench and Ethernet unit cases ``outage`` and
       ``outage_two_types``. A ping cut by a silent link, conditioning unit
       testbench, Ethernet unit cases ``cut`` and ``cut_two_types`` and
       case ``outage_silent``. A full outage with one trigger or two
       triggers waiting, case ``outage_trigger``.
   * - R2-2
     - high
     - The locked shell cannot build or label separate packets for the
       bearing phase.
     - Record type and range index travel from the core with each sample in
       the descriptor, and the packet builder keeps one open packet per type
       (specification, sections 6.1 and 9.2, Interface Specification,
       section 3.4).
     - Ethernet unit case ``two_types``.
   * - R2-3
     - medium
     - A restarted host's register write is ignored as a repeat of its old
       sequence number.
     - Each client picks a random session number. A request is a repeat only
       when source address, source port, session and sequence number all
       match (Interface Specification, sections 3.5 and 6.4).
     - Receive unit case ``repeats``. Case ``registers``, a new session with
       the same sequence number executed, and a new client port with the
       same session and sequence executed.
   * - R2-4
     - high
     - Writes between the commit and the bank swap corrupt the committed set.
     - Both banks reject writes from the commit until the swap, and commit
       pending is readable (specification, section 7.2, Interface
       Specification, sections 5.4 and 6.1).
     - Beam core unit testbench, random writes to both banks around commits
       and ping starts, each reply status and BANK_REJECTS read checked.
       Case ``weight_load``, writes to both banks after a commit rejected
       and counted, checked in the replies.
   * - R2-5
     - medium
     - A period stretched to three frames withholds the output of the frame
       before the marker, which is formed before the marker frame arrives.
     - Conditioning holds one frame ahead of the decimator, which adds
       7.8 us of latency (specification, section 4.3).
     - Case ``clean`` (markers on both parities).
   * - BR-01
     - medium
     - The first angle steps scale vectors down only. Small half sums enter
       the CORDIC as tiny integers, and ``-1 >> i`` stays -1, so
       ``theta(0, 1)`` is 9.85 degrees off and ``theta(-2, 1)`` 36.4
       degrees, and ``p`` of ``A' = (-2, 1)`` against ``B' = (0, -1)`` is
       46 degrees off.
     - Vectors shorter than 12 bits are scaled up by a left shift, which
       keeps their angle, so every nonzero input enters with its larger part
       at 2,048 or more (specification, section 7.7, step 1).
     - Model tests ``test_angle_bound_and_range_exhaustive`` (every nonzero
       input within -4,096..4,095), ``test_small_vectors_keep_their_angle``
       and ``test_bound_fails_on_the_old_normalization``. Beam core unit
       testbench, sparse snapshots that give half sums of 0 and -1, every
       type 1 record checked.
       Bearing angle unit testbench (``make bearing-unit``), every 12-bit
       scaled vector and every vector with parts in -256..255 against the
       model, bit-exact.
   * - BR-02
     - medium
     - The zero rule "L = 0" also holds for (-1, 0), (0, -1) and (-1, -1),
       because ``u(-1)`` is 0. A half sum floored to -1 then reads as
       angle 0 or as about pi, depending on the reading.
     - Only a zero input gives angle 0 (specification, section 7.7,
       step 4).
     - Model test ``test_near_zero_vectors``, the bearing angle unit
       testbench (the zero vector and its neighbours against the model) and
       the beam core unit testbench, as for BR-01.
   * - BR-03
     - medium
     - The sign, slope and error bound of ``p`` are given nowhere, so the
       host cannot turn ``p`` into a bearing.
     - The first half is the lower element numbers. The Bit-Exact Model,
       section 6, gives the angle and phase bounds, the slope of -2.78 rad
       per degree and the wrap at the first null.
     - Model tests ``test_bearing_slope``,
       ``test_bearing_wraps_at_the_first_null`` and
       ``test_phase_sweep_of_angle_and_magnitude``.
   * - BR-04
     - low
     - When the first output of a ping is flagged while the ping before it
       has open packets, its status packet may come before or after the
       type 1 packet of the ping before, and no rule says which.
     - The Interface Specification, section 3.4, states the order of each
       record type and that the order of the status packet against the
       type 1 packet of the ping before is free.
     - The checker keeps ping order per record type and lets a status packet
       pass a type 1 packet only of an earlier ping. Case
       ``trigger_open``, both variants.
   * - BR-05
     - low
     - The text said ``x`` and ``y`` stay below 9,540, but (-4,096, -4,096)
       reaches exactly 9,540.
     - "At most 9,540", still 15 bits signed.
     - Model test ``test_angle_bound_and_range_exhaustive`` (peak 9,540).
   * - BR-06
     - low
     - The readout pacing figures disagreed: a 598-byte frame and a
       584-byte pause give 1,182 byte times, against the stated start every
       1,172.
     - The pause is counted from the end of the frame and covers the
       interframe gap (Interface Specification, section 6.6).
     - Ethernet unit case ``readout_format`` (start every 1,172 byte times).
   * - BR-07
     - low
     - The floorplan's core need grows the 256-beam core by a tenth, but the
       planned chain words alone add 3,072 flip-flops and about 1,536 LUT4,
       over its allowance of 2,197 flip-flops and 851 LUT4.
     - The region use is given for the built core (floorplan, section 3.2),
       and the region check of every run holds it to the region.
     - Region check of every locked place and route.
   * - SC-01
     - high
     - A host write of BMCR = 0x1340 is cut by a RESET write of bit 0 after
       four data bits. The next preamble supplies twelve ones, so BMCR
       becomes 0x1FFF and the PHY powers down and isolates itself. Polls
       that take 8 % of the time make cut reads common too.
     - The management unit takes ``rst_proc`` only between frames and
       finishes a frame in progress (at most 27.8 us). A ``clk_proc`` PLL
       unlock restarts the PHY reset, and the start-up table runs again.
       A PHY reset abandons a frame at once (Interface Specification,
       sections 6.7 and 6.8).
     - Cases ``mdio_reset_write`` and ``mdio_reset_poll`` (RESET bit 0 in a
       host write and in a poll frame), ``mdio_unlock`` (``clk_proc`` PLL
       unlock in a frame, start-up table checked register by register) and
       ``mdio_eth_unlock``. The PHY model fails a run on a cut frame and on
       a register value not written by a whole frame. ``make mdio-unit``.
   * - SC-02
     - medium
     - A request that writes RESET = 0x04 hands its reply to the
       transmitter, and ``rst_eth_tx`` asserts a few cycles later behind
       queued beam packets, so the reply is lost every time.
     - The requested reset is applied only when the transmitter returns the
       reply slot after the reply's FCS, and register access takes no
       request meanwhile (Interface Specification, section 5.3).
     - Case ``reset_bits``, a RESET write of every bit behind full 256-beam
       traffic, each answered, and each retry answered from the store with
       no second reset.
   * - SC-03
     - medium
     - With one stored reply per session, a request of session 505, then
       one of 506, then a retry of 505 is answered from the store, which the
       register-access model did not allow, and keeping the store through a
       requested ``rst_proc`` tripped the model's own assertion. The rule
       that only the last request is remembered no longer held.
     - The register-access model was revised before the RTL, at three
       clients and two store entries, with the requested reset and the PLL
       unlock as separate events and a RESET write among the operations.
       The specification, section 10.3, records what it decided.
     - ``make model`` with its planted faults (specification, section
       10.3). Case ``register_sessions``, five sessions interleaving retries
       with an eviction and a PLL unlock (traces R-1, R-5 and R-8), case
       ``reset_bits`` (traces R-7, R-9 and R-10) and the receive unit case
       ``store`` (traces R-6 to R-10).
   * - SC-04
     - medium
     - Lane 2 is dead, every training times out and restarts, and the lane
       returns at point 9 of a scan whose eye is points 0 to 10. It is
       centred at 9.5, 424 ps from its edge, its CRC errors re-hunt it
       within three frames, so the 16-period retraining never fires and one
       error in 65 frames flags every ping until a register write.
     - A training that follows a failed one, that the link's loss of lock
       started or that follows configuration is repeated once it succeeds,
       and only the repeat is applied (specification, section 3.2).
     - Cases ``lane_mid_scan`` and ``lane_first_scan``, with every lane
       checked within 0.5 ns of its eye centre, and the other ``lane_``
       cases. Link unit cases ``rx-lane-fault`` and ``rx-first-scan``
       (``make link-unit``).
   * - SC-05
     - low
     - A beam frame's last FCS byte leaves and ``rst_eth_tx`` asserts 5 ns
       later. The hold clears the returned-slot toggle and the flush adds
       the slot to PACKETS_DROPPED, though the frame left whole.
     - A frame is handed back when the output cell takes its last FCS byte,
       and counts as sent then. A frame cut before that counts as dropped,
       and one that ends within three ``clk_proc`` cycles of the reset may
       count either way (Interface Specification, section 6.7).
     - Case ``reset_eth_tx_fcs``, ``clk_eth_tx`` resets aimed before, in and
       after the end of a frame's FCS, every packet counted once. Ethernet
       unit case ``fcs_end``.
