..
   ===========================================================================
   specification.rst : parmacety-mbs receive image specification
   ===========================================================================

###########################################
parmacety-mbs Receive Image: Specification
###########################################

1. Design
=========

parmacety-mbs is the receive image of a 256-element half-circle imaging sonar.
It runs on an LFE5U-85F, speed grade 7, in CABGA554. One Verilog source builds
two variants, selected by the top-level parameter ``BEAMS``. The standard
variant (``BEAMS`` = 128) forms 128 beams at one-element steps over a 90 degree
sector. The high-resolution variant (``BEAMS`` = 256) adds the half steps
between them. Every beam is formed at the full range rate of 64 kS/s.

The design is split into a shell and a beam core. The shell contains the
front-end link receiver, element conditioning, ping timing, raw capture to
SDRAM, the Ethernet interface and the register file. It is identical in both
variants. The beam core contains the weight store with its range-zone
sequencer, ``BEAMS/8`` multiply-accumulate units and the detection unit
(magnitude, time-varied gain and beam reorder). Everything that depends on
``BEAMS`` lives in the core or reaches the shell as a constant port value.

The signal path is as follows. The front end samples all 256 elements at
128 kHz and sends each 128 kHz frame over five LVDS lanes. Each element is
mixed down by a quarter of the sample rate, low-pass filtered, decimated to
64 kS/s complex and trimmed in gain and phase. The trimmed snapshot of all 256
elements is written into a double buffer in every multiply-accumulate unit.
Each unit forms eight beams per output period as 128-element complex dot
products over sliding arcs. The detection unit forms a root-free magnitude,
applies the gain for the current range and puts the beams in order. The
packet builder sends a few range samples of every beam per UDP packet.

What is seen at the ports, in the packets and in the registers is specified
in the Interface Specification.

2. Rates and Budgets
====================

2.1 Rates
---------

The rates below follow from the requirements. The processing clock
``clk_proc`` runs at 73.728 MHz, which gives 576 cycles per 128 kHz frame and
1,152 cycles per 64 kHz output period.

=============================  ==================  ===============================================
Quantity                       Value               Derivation
=============================  ==================  ===============================================
Link payload                   524.288 Mb/s        256 x 16 bit x 128 kHz
Link capacity                  737.28 Mb/s         5 lanes x 147.456 Mb/s
Lane frame                     880 of 1,152 bits   16 sync + 16 header + 52 x 16 samples + 16 CRC
Filter work                    8,192 MAC/period    256 elements x 32 taps
Trim work                      256 products        one complex multiplier, 256 of 1,152 cycles
Beam work (256 beams)          2.097 G CMAC/s      256 x 128 x 64 kS/s
Unit schedule                  1,024 cycles        8 beams x 128 elements, both variants
Units                          BEAMS/8             32 (256 beams) or 16 (128 beams)
Beam data (256 beams)          524.3 Mb/s          256 x 2 records x 16 bit x 64 kS/s, magnitude
                                                   and bearing phase
Beam packets on the wire       566.3 Mb/s          2 packets of 1,106 bytes with preamble and gap
(256 beams)                                        per 31.25 us
Range per output sample        11.72 mm            1500 m/s / (2 x 64 kS/s)
=============================  ==================  ===============================================

2.2 Output Period Pacing
------------------------

Frames are consumed from the link FIFO as they arrive, but never faster than
one frame per 564 cycles of ``clk_proc``. An output period therefore lasts at
least 1,128 cycles. A link clock 200 ppm fast delivers a frame every 575.9
cycles, so the FIFO never accumulates frames in steady state.

The work per period of the filter and of the beam core sequencer is listed
below against this minimum.

=======================  ======  ======  ===================================================
Stage                    Cycles  Margin  Work
=======================  ======  ======  ===================================================
Filter                   1,056   72      32 groups of eight elements, 32 tap cycles and one
                                         capture cycle each
Beam core sequencer      1,052   76      20 cycles of zone scan, then 8 slots of 128
                                         elements and one slot end each
=======================  ======  ======  ===================================================

Neither stage has an interlock against a period that comes early. Both rely
on the 1,128-cycle minimum, and the beam core ignores a snapshot commit that
arrives while its sequencer is running. Conditioning commits the snapshot of
a period 1,095 cycles after ping timing decides to form it. In simulation the
beam core stops the run when two commits come less than 1,128 cycles apart,
so every testbench run shows that the pacing holds.

During replay, frames are paced by a timer instead, which delivers one
replayed frame every 576 cycles of ``clk_proc``. Live frames are never paced
by a free-running count, because against a link clock 100 ppm off such a
count gains or loses 12.8 frames per second and would overflow or empty the
link FIFO.

2.3 Resource Budget
-------------------

The LUT4 limit of each variant must still hold after the split-aperture
change, which keeps the shell unchanged and grows the beam and detection units
by under a tenth. The estimated 256-beam core (weight store 1,200, 32 units
28,800, detection 2,500) and shell (17,300) come to 49,800 LUT4s, so the change
would reach 52,930. The 256-beam base variant is therefore budgeted at 46,500
LUT4s, as derived below.

===============================  ======  ===============================================
Item                             LUT4    Derivation
===============================  ======  ===============================================
Limit, each variant              50,000  requirement, nextpnr count after packing
Split-aperture growth, at most   3,130   a tenth of the units (28,800) and detection
                                         (2,500)
Base budget, 256 beams           46,500  50,000 - 3,130 = 46,870, rounded down
Shell, estimate                  17,300  link, conditioning, SDRAM, Ethernet, timing and
                                         registers
Beam core, at most               29,200  46,500 - 17,300, which is 3,300 below its
                                         estimate of 32,500
After the split-aperture change  49,630  46,500 + 3,130, 370 below the limit
===============================  ======  ===============================================

The 128-beam variant has 16 units fewer and stays well inside the same
budget. The bearing phase of the split-aperture change uses no multipliers,
because the two DSP rows of the core hold 104 and the 32 units alone use 96.
``make pack`` and ``make pnr`` print the margin of every build against
46,500 and fail above 50,000.

3. Front-End Link
=================

3.1 Lane Frame
--------------

The front end sends one frame per 128 kHz sample period on each of five lanes.
Each lane runs at 147.456 Mb/s, so one frame period holds 1,152 bit times. Bits
are sent most significant bit first. Data are captured on both edges of the
73.728 MHz forwarded clock. The lane frame is listed below.

=========  =====  ==============================================================
Bits       Width  Content
=========  =====  ==============================================================
0-15       16     Sync word 0xF628
16-31      16     Header: [15:8] frame counter, [7] transmit marker, [6:0] status
32-863     832    52 samples of 16 bits, two's complement (lane 4: 48 samples)
864-879    16     CRC-16 (lanes 0-3), lane 4 sends its CRC at bits 800-815
rest       -      Idle, all zeros
=========  =====  ==============================================================

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR). It covers the header and the samples of the lane,
most significant bit first. Every lane carries the same header in one frame.
The frame counter increments by one per frame and wraps at 256.

Lane ``l`` carries elements ``52 l`` to ``52 l + 51`` in ascending order.
Lane 4 carries elements 208 to 255.

3.2 Alignment and Training
--------------------------

The receiver hunts each lane for the sync word at every bit position. A lane is
locked after two frames in a row whose sync words are exactly 1,152 bits apart
and whose CRCs are good. A locked lane that misses its sync word or fails its
CRC returns to the hunt. A candidate that fails before lock is passed over at
its next three occurrences, and the two latest failed candidates are kept, so
a sample that repeats the sync word and a chance match elsewhere cannot hold
the hunt away from the true sync word. The lanes are aligned by frame counter,
so any lane skew below half a frame is absorbed (up to 575 bits). A frame is
delivered only when all five lanes hold a good frame with the same counter.

Assembled frames cross to ``clk_proc`` through the link FIFO of 512 words,
which holds three frames. A frame is written only when the FIFO has room for
all of its 129 words.

Each lane is captured by an IDDRX1F cell behind a DELAYF cell, on both edges
of ``clk_link``. ``clk_link`` is the CLKOS output of the link PLL, whose phase
can be stepped. CLKOP closes the feedback loop, because the loop would undo a
step of its own output. Eye training sets the common phase and the taps of
every lane so that each lane samples in the middle of its eye. It works from
the sync and CRC checks of the lanes alone, so the clock insertion delay and
the skew of the front end and the board need not be known. The figures that
training relies on are listed below. The tap size and the control protocol
are taken from the device documentation and are assumed.

=================================  ===========================================
Item                               Value
=================================  ===========================================
Phase step                         1/8 of the VCO period, 1/64 of the
                                   ``clk_link`` period, 211.9 ps
Steps per bit                      32
DELAYF tap                         25 ps (assumed), taps 0 to 127
Taps per phase step                8.5
Load value (``DEL_VALUE``)         64 taps, at configuration and at LOADN
Step rate                          one tap and one phase step every four
                                   ``clk_link`` cycles
Scan                               16 points, two phase steps apart, one bit
Verdict time-out                   1,152 cycles (two frame periods),
                                   2,304 at the first point
Guard after a step                 24 cycles
=================================  ===========================================

A training runs in the steps below.

#. Load. LOADN sets every lane to 64 taps and PHASELOADREG returns CLKOS to
   its configured phase.
#. Scan. At each of the 16 points every lane gives one verdict. A sync word at
   its expected position and a good CRC of a frame that began with a sync word
   are good. A missing sync word or a CRC error after the lane has seen two
   sync words a frame apart are bad, and so is a lane without a verdict within
   the time-out. Checks within the guard time after a step are ignored. The
   point ends when every lane has its verdict, which takes about half a frame
   period while the lanes stay locked. Every lane hunts afresh at the first
   point, where a false match costs a frame period before the true sync word
   is tried, so the first point has twice the time-out.
#. Centre. The eye of each lane is its longest run of good points, taken round
   the circle of one bit. Its centre is the middle of the run. A lane without
   a good point fails the training. A lane whose points are all good has no
   edge in the scan and keeps 64 taps.
#. Choose. The common phase is midway between the earliest and the latest lane
   centre, counted from the centre of the first lane that has an edge. Each
   lane gets 64 + 8.5 (phase - centre) taps, limited to 0 to 127, which moves
   its own centre onto the common phase. Lane centres more than 7.4 steps
   (1.59 ns) from the common phase are not reached and are left at the limit.
   Of the two phases a bit apart, the one nearer the end of the scan is used,
   because a whole bit only exchanges the two capture edges.
#. Apply. The phase and the taps move to their values, every lane starts a new
   hunt, and the training ends. A training that has a failed lane starts again
   at once.

A successful training is discarded after its centre step when a lane can
have been dead as it started. It applies nothing, every lane starts a new
hunt, and a new training starts at once. Only that repeat is applied, unless
it fails in turn. The trainings concerned are the first after configuration,
one that follows a failed training and one started because the link stayed
unlocked for 16 frame periods. A lane that returns in the middle of a scan
has no verdict at the points before its return, and the training that sees
the return would centre the lane on the part of its eye that followed it,
possibly a few hundred picoseconds from an edge. Occasional CRC errors would
then make the lane hunt again without ever staying unlocked for 16 frame
periods. The repeat starts after every lane was found and scans the whole
eye. It costs one more training, 17.7 frame periods in the unit cases below.
The first training after configuration is repeated as well, because the
front end can start its frames after its forwarded clock, which is all that
the release of ``rst_link`` requires, and a lane that starts during that scan
would be left in the same way. A training started through LINK_TRAINING is
applied at once unless a lane fails, so it should be started only while the
link is locked (STATUS bit 0). Whether the next successful training is to be
repeated is kept through a link reset, as the taps are.

A lane that stops or toggles at random while the forwarded clock runs raises
one sync missing or CRC error event, which flags the ping (section 5.3). It
then hunts, and no frame is delivered. 16 frame periods after the lane lost
lock a training starts, and while the lane stays dead every training fails
after 16 verdict time-outs (34 frame periods) and the next starts at once. No
register write is needed at any step. The link unit testbench checks this in
cases ``rx-lane-fault`` and ``rx-first-scan`` (commit 600272c). In both, lane
2, whose eye spans points 0 to 13, is first stuck at zero and then toggles at
random. It returns at a chosen point of the second training after the fault,
when the first has failed, or of the first. The results are listed below,
with the sampling point in brackets for the training that saw the return
applied, as before the repeat (rx-lane-fault at 9d32b30's parent,
rx-first-scan at 2876861).

=============  ===================  =========  ============  ===========  ===========  ==============
Case           Fault                Event      Training      Return       Points seen  Lane 2 sampled
                                               after lock    point        by the       after the data
                                               lost                       discarded    edge
                                                                          training
=============  ===================  =========  ============  ===========  ===========  ==============
rx-lane-fault  stuck at zero        CRC error  9,218 cycles  9, second    9 to 13      3,366 ps
                                                             training                  (5,276 ps)
rx-lane-fault  toggling at random   CRC error  9,218 cycles  11, second   11 to 13     3,366 ps
                                                             training                  (5,689 ps)
rx-first-scan  stuck at zero        CRC error  9,218 cycles  9, first     9 to 13      3,366 ps
                                                             training                  (5,277 ps)
rx-first-scan  toggling at random   CRC error  9,218 cycles  11, first    11 to 13     3,366 ps
                                                             training                  (5,689 ps)
=============  ===================  =========  ============  ===========  ===========  ==============

The bit is 6,782 ps long, so its middle lies at 3,391 ps, and the testbench
samples at random within 500 ps of a data edge. Applied, the training that
saw the return left the lane 1.0 and 0.6 ns from that window.

Both cases and the other link unit cases also check that the start-up
training is discarded and its repeat applied. With two frame periods at the
first point, a good first point was sometimes timed out and marked bad,
which split an eye that spans point 0. Lane 1 of case ``rx-eye`` sampled
449 ps from its eye centre after the start-up training at 2876861 and 201 ps
at 9fba895, with the longer time-out, and the worst lane of ``rx-eye-early``
moved from 260 to 115 ps.

The top-level lane fault cases (128 beams) deliver their first frame after
the return as listed below, at 2876861 and at 14c7e1c. In every case the
first clean ping follows the same marker frame in both, because its marker
must follow 64 good frames and the markers come from the case. In
``lane_eye_moved`` the lane is back before the training starts, so the whole
repeat is added. Elsewhere the count depends on the point of the scan at
which the lane returns, which the longer failed trainings move, and
``lane_all_lost`` now recovers sooner.

====================  ======================  ======================  ==================
Case                  First frame after the   First frame after the   First clean ping
                      return, 2876861         return, 14c7e1c         after the return
====================  ======================  ======================  ==================
``lane_stuck_low``    20 frames               22 frames               951.3 us
``lane_stuck_high``   22 frames               24 frames               953.4 us
``lane_noise``        21 frames               21 frames               951.3 us
``lane_eye_moved``    23 frames               38 frames               1,029.4 us
``lane_mid_scan``     21 frames               24 frames               951.3 us
``lane_first_scan``   fails, lane 2 2,439 ps  20 frames               1,060.7 us
                      from its eye centre
``lane_all_lost``     24 frames               17 frames               951.3 us
``marker_retrigger``  17 frames               20 frames               1,107.6 us
====================  ======================  ======================  ==================

While a training runs, the frames and errors of the lanes stay inside the
receiver. No frame is delivered, the lanes raise no loss event and STATUS bit
0 (link locked) is low. The first frame delivered afterwards carries the loss
bit, as the first frame after a reset does, or starts with a counter gap. In
the top-level testbench (128 beams, commit 14c7e1c) the start-up training and
its repeat end 23.9 frame periods after the first starts in the clean case and
33.4 in the eye training case, whose lanes start near their data edges,
against 11.9 and 16.4 for the single training at 2876861. Each point in which
the lanes must hunt again adds up to two frame periods.

A training starts in each of the cases below.

* ``rst_link`` ends and no training has succeeded since configuration.
* The previous training had a failed lane, or it was discarded to be
  repeated.
* A trained link has not had all five lanes locked for 9,216 cycles (16 frame
  periods).
* LINK_TRAINING bit 0 (override) is cleared, or 1 is written to LINK_TRAINING
  bit 1 while no training runs.

A link reset for a missing clock or an unlocked PLL does not start a training.
The delay cells keep their taps and the PLL is assumed to keep its phase, so
the lanes hunt again with the trained setting and lock within about three
frame periods. Sync, CRC and counter errors do the same. Only lanes that stay
unlocked for 16 frame periods, for example after the front end or the cable
was changed, cause a new training. A PLL that loses its phase on relock is
covered by the same rule.

With LINK_TRAINING bit 0 set, training stops, and a training in progress is
abandoned. The taps of every lane then follow LANE_DELAY and the phase follows
LINK_PHASE, in steps after the configured phase, at the step rate above. The
registers are given in the Interface Specification, section 5.2.

3.3 Loss Events
---------------

A loss event is any of the events below. Data errors restart lane alignment
but never reset the ``clk_link`` domain. Only a missing clock or an unlocked
link PLL holds ``clk_link`` in reset.

==========================  ================================================================
Event                       Detection
==========================  ================================================================
Clock missing               no ``clk_link`` edge for 1 us (74 cycles of ``clk_proc``)
Link PLL unlocked           lock output low, seen from ``clk_proc``
Sync missing                a locked lane has no sync word at the expected position
CRC error                   a locked lane's CRC does not match
Counter gap                 a delivered frame's counter is not the last delivered counter
                            plus one
FIFO overflow or reset      the link FIFO has no room for an assembled frame, or
                            ``rst_link`` empties it
Marker missing              none of the 64 frames after a trigger carries a transmit marker,
                            or 36,864 cycles of ``clk_proc`` pass without a frame header
                            while the marker is awaited (section 5.2)
Frame interval              256 frames take fewer than 147,306 or more than 147,606 cycles
                            of ``clk_proc`` (147,456 +/- 150)
==========================  ================================================================

Each event sets its own bit of LOSS_CAUSE (Interface Specification, section
5.3). A frame dropped for lack of room in the link FIFO also shows as a
counter gap at the next frame delivered. A reset of the link domain alone
first reports clock missing or link PLL unlocked, and then FIFO overflow or
reset when the reset handshake empties the FIFO.

The frame interval is measured from a frame header to the 256th header after
it. A measurement that runs longer than 147,606 cycles is reported at once,
without waiting for the 256th header. Any loss event ends the measurement, and
the next header without a loss event starts a new one. A header that follows
the previous one by 566 cycles or less also starts a new measurement. Such a
header left a backlog at the pacing limit of section 2.2, for example after a
processing reset, so its timing says nothing about the front-end clock.

The frame interval check catches a front end whose sample reference is lost.
Its PLL then free-runs, and the carrier no longer folds to 32 kHz. A missing
marker catches an open trigger line. Both events flag the ping like the
others.

3.4 Loss Events During Replay
-----------------------------

Replay feeds frames captured in SDRAM to conditioning in place of the link
(SDRAM Capture and Replay specification, section 4.3). While it runs, the loss
events of the link are ignored. A replayed frame carries a loss event in bit
15 of its header in each of the cases below.

=================  ================================================================
Event              Detection
=================  ================================================================
Index gap          the frame index is not one more than that of the previous
                   replayed frame
Stored loss flag   the loss bit stored with the record is set
Underrun           a tick of the replay timer (section 2.2) finds no complete
                   record since the previous replayed frame
Source change      the frame is the first delivered after the frame source changed
                   between live and replay
=================  ================================================================

A source change is a loss event whatever causes it: a start, the end of the
job, an abort by the host or ``rst_sdram``. It counts even when no frame of
the other source was delivered in between, so a replay aborted before its
first frame still flags the next live frame. The first live frame after a
replay therefore always carries a loss event, and a capture that spans a link
loss replays as flagged pings.

The store client sets bit 14 of every replayed frame header and raises these
events itself. Link loss events are not passed to ping timing while replay is
selected or still feeds conditioning. A frame in progress finishes from its
own source, so the source changes only between frames.

4. Element Conditioning
=======================

4.1 Mixing and Filtering
------------------------

The 800 kHz carrier, sampled at 128 kHz, folds to 32 kHz, a quarter of the
sample rate. Each element sample ``x[n]`` (16 bits signed) is mixed down by
``(-j)^n``, where ``n`` is the frame counter of its frame. The mixed sample
``u[n]`` is therefore ``(x, 0)``, ``(0, -x)``, ``(-x, 0)`` or ``(0, x)`` for
``n`` mod 4 equal to 0, 1, 2 or 3.

The decimating filter has 32 real taps ``h[0]`` to ``h[31]``, 18 bits signed,
with a gain of 2 (``sum h = 2 x 65536``), so the baseband amplitude equals the
carrier amplitude at the input. It passes 0 to 20 kHz with at most 0.1 dB
ripple and attenuates 44 to 64 kHz by at least 70 dB. For an output whose
newest frame is ``N``, the filter forms

``v = sum over k = 0..31 of h[k] u[N - k]``

in exact integer arithmetic. Half of the products are zero, so each element
needs 16 products on I and 16 on Q. The filter output is
``z = (rnd16(Re v), rnd16(Im v))``, where ``rnd16(a)`` is
``sat16((a + 2^15) >> 16)``, the shift is arithmetic, and ``sat16`` clamps to
-32,768..32,767.

The taps are generated by the bit-exact model. The committed taps reach
0.0006 dB passband ripple and 91.2 dB stopband attenuation (Bit-Exact Model,
section 3). No tap may be -131,072, because conditioning applies the mix sign
to the tap, and the negated value does not fit in 18 bits. The table
generator and the model refuse such a table, and conditioning stops a
simulation that loads one. Synthesis does not check the table.

4.2 Trims
---------

Each element has a complex trim ``t = (tr, ti)``, 18 bits signed per part,
with 1.0 equal to 65,536. The trimmed sample is

``y = (sat16((zr tr - zi ti + 2^15) >> 16), sat16((zr ti + zi tr + 2^15) >> 16))``.

The reset value of every trim is (65,536, 0). The trims are held in a block
RAM, which conditioning rewrites with the reset values during the 512 cycles
after every ``rst_proc``.

4.3 Output Periods and Decimation Phase
---------------------------------------

Frames are numbered in order of delivery. The conditioning unit holds the
newest frame one frame time before the filter uses it, so it knows whether the
next frame carries a transmit marker. An output is formed for frame ``N`` when
both conditions hold:

* frame ``N + 1`` carries no transmit marker, and
* ``N - M`` is even, where ``M`` is the latest marker frame at or before ``N``
  (before the first marker, ``N`` is even).

The marker frame itself therefore always forms output 0 of its ping. When the
marker falls on the other frame parity, one period lasts three frames. A period
never lasts one frame. Output ``c`` of a ping uses newest frame ``M + 2c``, so
it is centred 2c - 15.5 input samples after the marker. Its range is
``(c - 7.75) x 11.72 mm``, which includes the filter group delay of 15.5 input
samples. The one-frame hold adds 7.8 us to the latency.

5. Ping Timing
==============

5.1 Trigger and Marker
----------------------

Ping timing issues the transmit trigger (``fe_trigger``, high for 74 cycles of
``clk_proc``) either from the external sync input or from an internal period.
The external input is the reset default and triggers on a rising edge. Its
synchronizer starts high after reset, so an input held high through a reset
gives no trigger until it has fallen and risen again. The internal period
counts delivered frames and issues a trigger at the header of every
PING_PERIOD-th frame, and PING_PERIOD 0 acts as 1. Triggers are issued only
while imaging is enabled, and a trigger that falls due while ``fe_trigger`` is
still high is ignored.

The front end sets the transmit marker in the frame sampled at transmission.
Range counting starts from that marker, so link latency never shifts the
range.

5.2 Pings
---------

A ping starts at each transmit marker and ends at the frame before the next
ping starts. Outputs ``c`` from 0 to ``RANGE_SAMPLES - 1`` are sent while
imaging is enabled. Outputs before the first marker, beyond the range limit or
formed while imaging is disabled are formed but not sent. The range index
stops at 0xFFFF. Every ping gets a 16-bit ping number, which is 0 for the
first ping after ``rst_proc`` and increments by one per ping. PING_COUNT
counts every ping started.

If none of the 64 frames after a trigger carries a marker, a marker-missing
loss event is raised at the header of the 64th, and a ping without data starts
at that frame. It is flagged, so every wait that ends unanswered reaches the
host as one ping status packet. A trigger that comes while the wait runs
starts the wait again, so the earlier trigger gets no ping of its own. The
empty ping keeps the current decimation phase. The
event counts against the first frame of the empty ping, so the ping in
progress ends at the frame before it and is not flagged by it.

A full link outage delivers no frames, so the wait for the marker also ends
when 36,864 cycles of ``clk_proc`` (64 frame times) pass without a frame
header, counted from the trigger or from the latest header after it. The
marker-missing event is then raised in that cycle, and the empty ping starts
without a frame. None of its outputs can reach the packet builder while the
link is down, so ping timing hands the new ping number straight to the packet
builder, which queues the ping status packet (section 8). Nothing is handed
over while imaging is disabled or RANGE_SAMPLES is 0. The event counts against
the next frame delivered. The ping in progress keeps the outputs decided before
the event, and the outputs decided after it belong to the empty ping until the
next ping starts, so they are not sent. Headers that arrive less than 36,864
cycles apart never end the wait by time, so the rules above are unchanged
while frames flow.

The link is silent when no frame header arrives for 18,432 cycles of
``clk_proc`` (32 frame times), whether or not a trigger waits. The ping in
progress is then flagged from its next output, because that output can only
be formed once the link returns. Ping timing hands the descriptor of that
output, flagged, straight to the packet builder, so the open packet is
discarded and the ping status packet is queued about 250 us after the last
header (section 8). When the ping is no longer sent, because its range limit
is reached or imaging is disabled, the hand-over closes the open packet short
instead. Nothing is handed over before the first ping after ``rst_proc``, or
for a ping whose flag has already reached the packet builder through a flagged
output, an earlier hand-over or the status of its empty ping. A ping that is
flagged after its latest output is handed over like an unflagged one. This
happens when a loss event comes ahead of the last header, for example when the
front end stops and a leading lane misses the next sync word while a lagging
lane still delivers the last frame. The silence comes before the outage
timeout, which needs at least 36,864 cycles from the same header, so a
trigger that waits through an outage first sees the ping in progress flagged
and then starts its empty ping. A front end that stops sending frames at the
end of a test run makes the link silent in the same way.

5.3 Flagging and Resume
-----------------------

Every loss event counts against one frame, as follows:

* bit 15 of a frame header counts against its own frame and the frame
  delivered before it, which a reset of the link FIFO or of the replay FIFO
  may have completed with zero words (section 9.1),
* a link loss event raised between two headers counts against the later frame,
* a marker-missing event counts against the frame at which it is raised,
* a frame-interval event counts against the next frame, and
* a silent link (section 5.2) counts against the next frame delivered and
  flags the ping in progress from its next output.

A silent link is not a loss event of its own and is not counted in
LOSS_COUNT or LOSS_CAUSE, because a link that stops delivering frames has
already reported clock missing, link PLL unlocked or sync missing.

Output ``c`` of a ping with marker frame ``M`` is flagged when a loss event
counts against any frame from ``M - 64`` to ``M + 2c``. A ping is therefore
clean only when its marker frame and the 64 frames before it (65 in all) have
no loss event, which covers more than the 32-frame filter history of output
0. Once an output is flagged, every later output of the ping is flagged. The
remaining packets of a flagged ping are not sent, and one ping status packet
(Interface Specification, section 3.3) carries the flag instead. The next ping
whose 65 frames are clean is sent again. No register write is needed to
resume.

Bit 15 carries the events of the link to the frame they affect, so it is not
counted again in LOSS_COUNT. The first frame after ``rst_proc`` carries bit 15
with no event counted.

6. Period Descriptor and Snapshot Bus
=====================================

6.1 Period Descriptor
---------------------

Each output period carries a 48-bit descriptor from ping timing through the
beam core to the packet builder. Its fields are listed below.

======  ==========  =================================================================
Bits    Name        Meaning
======  ==========  =================================================================
15:0    range       output index ``c`` within the ping, stopping at 0xFFFF
31:16   ping        ping number
32      in_ping     1 when the output belongs to a ping, imaging is enabled and
                    ``c < RANGE_SAMPLES``
33      ping_start  1 when the output belongs to a ping and ``c`` = 0
34      flagged     1 when the output is flagged (section 5.3)
35      replay      1 when the frames came from SDRAM replay
36      bank        weight bank that formed the beams (inserted by the beam core)
47:37   -           zero
======  ==========  =================================================================

Before the first ping after ``rst_proc``, every field except replay is zero.

6.2 Snapshot Bus
----------------

The conditioning unit writes the 256 trimmed samples of each period into the
beam core through the snapshot bus. The signals are listed below. They are
synchronous to ``clk_proc``.

===============  =====  ===================================================================
Signal           Width  Meaning
===============  =====  ===================================================================
snap_valid       1      write strobe, at most one per cycle
snap_element     8      element index
snap_data        32     trimmed sample ``{y_Q[15:0], y_I[15:0]}``
snap_commit      1      one-cycle pulse after all 256 writes of the period
snap_desc        48     period descriptor, valid with ``snap_commit``
===============  =====  ===================================================================

The 256 writes of one period may come in any order. Two commits are at least
1,128 cycles apart. Writes for the next period may start in the cycle after a
commit.

7. Beam Core
============

7.1 Array and Beams
-------------------

The elements lie on a half circle of radius 76.4 mm, which gives half-wavelength
pitch at 800 kHz. This radius is an assumption of this specification. Element
``i`` lies at angle ``(i + 0.5) x pi/256``.

Unit ``u`` forms beams ``8u`` to ``8u + 7``, in slots ``s`` = 0 to 7. For beam
``b`` of the 256-beam variant, the arc starts at element ``floor(b/2)`` and the
step phase is ``b mod 2``. In the 128-beam variant, the arc starts at element
``b`` and the step phase is 0. Beam ``b`` looks along the angle of the point
``start + 63.5 + phase/2`` (in element units). Beam 0 looks at 45 degrees, and
the last beam at about 135 degrees. The largest element read is 254.

7.2 Weights, Zones and Banks
----------------------------

A weight ``w[bank][zone][phase][k]`` is complex, 16 bits signed per part, with
``|w| <= 32,767``. All beams of one step phase share their weights, because
the arc slides around a circle. The range zone of output ``c`` is the largest
``z`` with ``edge[bank][z] <= c``, or zone 0 when every edge is above ``c``.
``edge[bank][0]`` is 0, the edges rise, and unused edges are 0xFFFF. The
highest zone in use holds the far-field set. The zone is chosen once per
period, so every beam sum uses one weight set.

The committed tables use five zones, four focused sets and the far-field set,
whose first outputs are 0, 61, 80, 124 and 344. The worst focus loss beyond
0.5 m is 0.54 dB at both step phases with quantized weights, against the
1 dB limit (Bit-Exact Model, section 4). Zone 0 also covers every output
short of 0.5 m, so the zones widen outward only beyond 0.5 m.

The weight store has two banks. Each bank holds 16 zones x 2 step phases x 128
complex weights, 16 zone edges and a 512-entry gain table. The bank in use is
the active bank. The host loads the other bank through registers and then sets
the commit bit. The banks swap when the first period of the next ping
(``ping_start``) reaches the beam stage, and the commit bit clears. Writes to
the active bank are rejected, and from a commit until the swap writes to both
banks are rejected (Interface Specification, section 6.1). The generated
memory files initialize both banks with the same set.

7.3 Beam Sum
------------

Beam ``b`` of the period with snapshot ``y`` forms

``S = sum over k = 0..127 of y[start + k] x w[bank][zone][phase][k]``

as an exact complex integer product and sum. ``|S|`` per part is below 2^38,
because ``|y| < 46,341`` and ``|w| <= 32,767``. The beam output is
``B = S >> 15`` per part (arithmetic shift, 24 bits signed).

7.4 Magnitude
-------------

With ``a = max(|B_I|, |B_Q|)`` and ``b = min(|B_I|, |B_Q|)``, the magnitude is

``m = max(a, a - (a >> 3) + (b >> 1))``.

``m`` is below 2^24. Against the exact value ``r = sqrt(B_I^2 + B_Q^2)`` the
approximation lies between 0.970 r and 1.008 r before truncation. The
truncation of ``a >> 3`` can raise ``m`` by up to 0.875 LSB, and that of
``b >> 1`` can lower it by up to 0.5 LSB, so every output satisfies

``0.970 r - 0.5 <= m <= 1.008 r + 0.875``.

The bit-exact model checks this bound.

7.5 Time-Varied Gain
--------------------

The gain ``g`` is entry ``min(c >> 4, 511)`` of the active bank's gain table,
16 bits unsigned. The detected value is ``min(65535, (m x g) >> 16)``. The
committed table compensates spreading and absorption from 1 m outward
(Bit-Exact Model, section 5).

7.6 Output Order
----------------

For every period the core delivers ``BEAMS`` records of type 0 (magnitude) in
beam order 0 to ``BEAMS - 1``, and then ``BEAMS`` records of type 1 (bearing
phase, section 7.7) in the same order with the same descriptor. Each group
ends with ``beam_last``. The shell takes both types through the constant port
``layout_types`` (section 9.2), so it did not change for the bearing phase.

7.7 Split-Aperture Bearing
--------------------------

Each beam also keeps the sums of its two half apertures apart. The first half
holds ``k`` = 0 to 63 of section 7.3 and the second half ``k`` = 64 to 127, so

``A = sum over k = 0..63 of y[start + k] x w[bank][zone][phase][k]``

and the second half sum is ``S - A``. The half sums use the weights of the
whole beam, so the two halves look along the beam and share its focus.
Detection forms, per part and with arithmetic shifts,

``A' = A >> 15`` and ``B' = (S >> 15) - A'``

(24 and 25 bits signed), and the bearing phase

``p = (theta(A') - theta(B')) mod 65536``.

``p`` approximates the phase of ``A' x conj(B')``, the first half against the
second, in binary angle units (65,536 for a full turn). It is sent as a 16-bit
two's complement record, so 0x8000 stands for -pi and the LSB is
2 pi / 65,536 rad. The first half holds the lower element numbers of the arc.
A target off the beam axis moves ``p`` with the slope and sign given in the
Bit-Exact Model, section 6.

The angle ``theta(x, y)`` of a vector with signed integer parts is formed by
a CORDIC without multipliers, in the steps below. For a signed integer ``v``,
``u(v)`` is ``v`` when ``v >= 0`` and ``-v - 1`` otherwise.

1. ``L`` is the bit length of ``u(x) | u(y)``. When ``L >= 12``,
   ``x0 = x >> (L - 12)`` and ``y0 = y >> (L - 12)``, and otherwise
   ``x0 = x << (12 - L)`` and ``y0 = y << (12 - L)``. Both lie in -4,096 to
   4,095, and the larger reaches 2,048 or -2,049, so small vectors keep their
   angle.
2. When ``x0 < 0`` the vector is turned by pi: ``x = -x0``, ``y = -y0`` and
   ``z = 0x8000``. Otherwise ``x = x0``, ``y = y0`` and ``z = 0``.
3. For ``i`` = 0 to 11, from the values before the step: when ``y >= 0``,
   ``x = x + (y >> i)``, ``y = y - (x >> i)`` and ``z = z + T[i]``, and
   otherwise ``x = x - (y >> i)``, ``y = y + (x >> i)`` and ``z = z - T[i]``.
   ``z`` is kept modulo 65,536.
4. ``theta`` is ``z``, or 0 when the input ``x`` and ``y`` are both 0.

The step angles ``T[i] = round(65536 x atan(2^-i) / (2 pi))`` are listed below.

====  =====  =====  =====  =====  ===  ===  ===  ==  ==  ==  ==  ==
i     0      1      2      3      4    5    6    7   8   9   10  11
====  =====  =====  =====  =====  ===  ===  ===  ==  ==  ==  ==  ==
T[i]  8,192  4,836  2,555  1,297  651  326  163  81  41  20  10  5
====  =====  =====  =====  =====  ===  ===  ===  ==  ==  ==  ==  ==

The CORDIC gain is 1.647, so ``x`` and ``y`` stay at most 9,540 in magnitude
and fit 15 bits signed. The error of ``p`` against the exact phase of
``A' x conj(B')`` is bounded in the Bit-Exact Model, section 6, and the model
checks that bound.

The weight sequencer marks the element ``k`` = 64 of every slot in the weight
stream. A unit copies its accumulators (bits 38 to 15 of each part, which is
``A'``) into a hold register when they hold the first 64 products. At the
slot end it loads ``S >> 15`` into its chain register as before and ``A'``
into a second chain register behind it, so the result chain delivers ``S'``
and ``A'`` of every unit in turn, two words per beam. The chain takes
2 x ``BEAMS``/8 cycles per slot (64 for 256 beams), well inside the 129 cycles
of a slot. Detection forms the magnitude from ``S'`` as before and passes
``A'`` and ``B'`` through one pipelined CORDIC in consecutive cycles. The
angle unit takes 17 cycles from its input to its angle, which its unit
testbench checks. The
phase records are written into the reorder memory beside the magnitudes, so
each period reads out 2 x ``BEAMS`` records in as many cycles.

The bearing phase uses no multiplier. It grew the beam and detection units by
2,608 LUT4s with 256 beams and by 1,839 with 128 beams, against the 3,130 of
section 2.3 (``make unit-resources`` at 8150a4f). The second chain register
takes 48 LUT4s per unit and the angle unit with its scaling 938.

8. Beam Packets
===============

Beam data leave as UDP over IPv4, with a few range samples of every beam per
packet. The packet builder takes the records per sample, the samples per
packet ``K`` and the record types in use as constant ports from the core
(section 9.2), so it does not change with the variant. Records of type 1
travel in packets of their own with the same layout. The packet formats and
the rules for opening, closing, withholding and dropping packets are given in
the Interface Specification, sections 3.1 to 3.4.

A ping status packet handed over by ping timing during a link outage (section
5.2) also closes the open packet of every record type short, so no packet of
an earlier ping waits for the link to return. The open packet of type 0 is
queued ahead of the status packet and that of type 1 after it. The packet
builder takes the hand-over only between samples.

The hand-over of a silent link enters the packet builder as the next output
of the ping in progress, flagged, of type 0 and then of type 1. It is treated
like any flagged output (Interface Specification, section 3.4): the open
packet of the ping is discarded in every record type and its ping status
packet is queued. When the ping is no longer sent, the hand-over only closes
the open packet short.

Every beam sample must leave the RGMII pins within 1 ms of the end of the
newest frame that forms it, because the vehicle's obstacle avoidance runs on
the beam data. The samples of one packet leave together, so a packet meets
the limit when its first sample does. A flagged ping withholds its open
packet, and its ping status packet must leave within 1 ms of the end of the
newest frame of the last output before the flag. The silent-link rule keeps
this true when the link stops in the middle of a ping. The latency of the
front end itself is not included. The top-level checker (Bit-Exact Model,
section 7.2) applies both limits to every packet and prints the worst beam
sample latency of each run.

8.1 Output Buffer
-----------------

The transmitter forms the Ethernet, IPv4 and UDP headers and the 16-byte
packet header from the packet descriptor, so a slot of the output buffer holds
records only. Register replies are formed the same way. They have eight
reply slots of their own (four block RAMs of 4,096 x 4 bits), separate from
the 16 beam slots, and register access uses five of them: one for each entry
of its repeat store and a spare one (section 10.1). The transmitter builds
the 12-byte reply header from the request fields held by register access,
and the slot holds only the 8-byte operation entries. A reply of 128
operations is 1,036 bytes, more than a 1,024-byte slot, but its entries fill
exactly one slot. One reply is in flight at a time. Register access executes
the next request into the spare slot meanwhile, and it queues that reply and
takes a further request only when the transmitter has returned the first.

The transmitter returns a beam slot, the reply slot or a readout slot in the
cycle in which the output cell takes the last FCS byte of its frame. A reset
up to that cycle cuts the frame with an error symbol, and a return is not
taken while the output buffer holds, so a frame is returned exactly when it
leaves whole. The return crosses to ``clk_proc`` in two to three cycles,
after the byte has left the output cell, and ``PACKETS_SENT`` counts it there
(Interface Specification, section 3.4).

ARP and echo answers are built in ``clk_eth_rx`` as whole frames without
their FCS and cross to ``clk_eth_tx`` through the answer ring of 2,048 bytes,
which holds one echo answer of the largest size (section 11.2). The
transmitter adds the IP identification and the header checksum of an echo
answer.

Readout packets have two readout slots of their own (one block RAM of
1,024 x 16 bits), separate from the beam and reply slots. The readout stream
delivers 32-bit words, and each is written into the slot as two 16-bit halves
in two cycles, so the stream is taken at most every second ``clk_proc`` cycle.
A packet is committed after its last half. The counts of committed and of
returned readout packets cross as 2-bit Gray codes, so two packets can be held
and the older one is sent. The transmitter forms the Ethernet, IPv4 and UDP
headers of a readout packet from the settings and ``READOUT_PORT``, and the
whole UDP payload comes from the slot.

Beam and ping status packets have strict priority. A reply, answer or readout
packet starts only when no beam or ping status packet is queued, so it delays
one by at most the frame already on the wire. Replies, answers and readout
packets take turns in the order reply, answer, readout, starting after the
one served last. After each of them, none of the three starts for as many
byte times as it lasted, so together they use at most half of the link. The
outcomes at the ports and the readout rate that this cap allows are given in
the Interface Specification, section 6.6.

9. Unit Interfaces
==================

9.1 Frame Stream
----------------

The link receiver delivers assembled frames to conditioning in ``clk_proc`` as
a stream of 129 words of 32 bits with ``frame_valid``, ``frame_ready`` and
``frame_last``, which marks word 128. The words are listed in the Interface
Specification, section 4.1. Conditioning takes a frame header no earlier than
564 cycles after the previous one (section 2.2). It holds ``frame_ready`` low
while ``rst_proc`` is asserted and for the 512 cycles after it in which the
trim store is rewritten.

When the link FIFO is reset in the middle of a frame, the link receiver
completes the frame with zero words and ``frame_last`` on word 128, so the
stream keeps its framing. The header of the cut frame may have bit 15 clear,
but the next frame delivered carries it, and ping timing counts it against
both frames (section 5.3). The output formed from the cut frame is therefore
flagged. Replay completes a frame cut by ``rst_sdram`` in the same way, and
the next frame, which is live, carries bit 15 for the source change.

9.2 Beam Core Ports
-------------------

The beam core ports are listed below. All are synchronous to ``clk_proc``.

======================  ====  =====  =================================================================
Port                    Dir   Width  Meaning
======================  ====  =====  =================================================================
clk                     in    1      ``clk_proc``
rst                     in    1      synchronous reset, active high
snap_*                  in    -      snapshot bus (section 6.2)
reg_write, reg_read     in    1      one-cycle register request, core window
reg_addr                in    15     word address within the core window
reg_wdata               in    32     write data
reg_ack                 out   1      request done, 1 to 15 cycles after the request
reg_error               out   1      with ``reg_ack``: request rejected
reg_rdata               out   32     with ``reg_ack``: read data
beam_valid              out   1      record strobe, at most one per cycle, no back-pressure
beam_type               out   2      record type
beam_data               out   16     record
beam_last               out   1      last record of this sample and type
beam_desc               out   48     descriptor of the sample, bank bit inserted
layout_records          out   10     records per sample and type (``BEAMS``)
layout_samples          out   4      range samples per packet (``K``)
layout_types            out   2      number of record types in use (2)
commit_pending          out   1      a bank commit waits for the next ping start (BANK_CONTROL bit 1)
======================  ====  =====  =================================================================

The packet builder requires at least 2 records per sample and at most 512
records per packet, the size of one output buffer slot. It discards records of
type 2 or 3 and of any type not below ``layout_types``.

10. Registers
=============

Registers are 32 bits wide at 16-bit word addresses, and all of them lie in
``clk_proc``. The register file in the shell decodes the map. It answers the
shell registers itself, passes the trims to conditioning, and passes the
mapped addresses of the core window (bit 15 set) to the beam core. Unmapped
addresses, those of the core window included, are answered with status 2 by
the register file. One request is executed at a time. The register map, the
fields and the outcomes of requests that meet on one register are given in
the Interface Specification, sections 5 and 6.

10.1 Register Access
--------------------

Register requests arrive on UDP port ``REGISTER_PORT``, each with a session
number, a sequence number and up to 128 operations. The receive parser in
``clk_eth_rx`` checks the frame and writes each good request whole into the
request ring, 1,024 words of 32 bits, as a record of 7 + 2n words (the client
addresses, ports, session, sequence and count, then the operations). The ring
holds three requests of 128 operations. A request that finds no room is
dropped without a reply and counted.

Register access (``register_access``) reads the records in ``clk_proc`` and
executes the operations of one request in order on the register bus. It
writes the reply entries into the free reply slot and hands the reply to the
transmitter with its header fields. The repeat store keeps, for each of four
sessions (source address, source port and session number), the sequence
number and operation count of the last request executed and the reply slot
that holds its reply. The sessions held are compared with the request in the
cycle after its header has been read. A request of a held session with the
held sequence number is a repeat, which is not executed, and the stored reply
is sent again. Any other request is executed into the spare reply slot and,
when its reply is queued, takes the entry of its session, or that of the
session used least recently, and the slot of that entry becomes the spare
one. The store changes only when a reply is queued, which is when no reply
is in flight. It has a reset of its own, asserted while the processing PLL
is unlocked, so the resets that a RESET write requests leave it in place.
The request and reply formats are given in the Interface Specification,
section 3.5, and the repeat rules in section 6.4.

The register file collects the bits of the RESET writes of a request. When
register access has queued the reply of a request that wrote RESET, it waits
until the transmitter returns the reply slot, then tells the register file
to apply the collected bits and takes no request for the four cycles in
which a reset of ``clk_proc`` reaches it.

The register file does not bring ``REGISTER_PORT`` out, so register access
keeps its own copy. The copy takes the data of every write to 0x0027 that is
answered with status 0, and it resets to 30,001 with ``rst_proc``.

The receive path counts frames with a bad FCS, a receive error or fewer than
64 bytes, and host write packets that break the length rule, as bad frames.
It counts frames dropped for lack of room in the request, host write or
answer ring as dropped frames. The counters cross to ``clk_proc`` and are
read as RX_FRAMES_BAD and RX_FRAMES_DROPPED (Interface Specification,
section 5.2).

10.2 Host Write
---------------

Host write packets arrive on UDP port ``READOUT_PORT``. The receive parser
checks them by the rules of the Interface Specification, section 3.6, and
writes the UDP payload of each good packet into the host write ring, 1,024
words of 32 bits (two block RAMs). The record in the ring is the payload as
words, most significant byte first: the record number, the address, the
record count in bits [31:16], then 130 words per record, so it holds
``3 + 130r`` words. The ring has the same form as the request ring, so a
packet is committed only after its FCS and a packet that is cut or finds no
room is never seen. Both rings are written from the same word register, each
at its own offset.

The reader in ``clk_proc`` uses the handshake of register access on the
``hostwrite_*`` ports, listed below.

======================  ====  =====  ==================================================================
Port                    Dir   Width  Meaning
======================  ====  =====  ==================================================================
hostwrite_available     out   1      a record is committed and not yet released
hostwrite_base          out   10     ring address of word 0 of the oldest record
hostwrite_busy          in    1      the reader has started the oldest record
hostwrite_address       in    10     ring address to read, data two cycles later
hostwrite_data          out   32     word read
hostwrite_release       in    1      one-cycle pulse, the record is done
hostwrite_length        in    11     with ``hostwrite_release``: words to release (133 or 263)
======================  ====  =====  ==================================================================

``hostwrite_busy`` must be set in the cycle after the reader sees
``hostwrite_available`` and kept until the release. ``hostwrite_available``
follows a release one cycle late, so the reader must not start a record in
the cycle after a release. While ``hostwrite_busy`` is set, a reset of
``clk_eth_rx`` waits for the release, so the record is read whole.

``READOUT_PORT`` crosses to ``clk_eth_rx`` with the MAC, the address and the
register port, and the parser takes a new value only between frames.

10.3 Register Access Model
--------------------------

The ordering, repeat and reset rules of register access (Interface
Specification, sections 5.3, 6.4 and 6.7) are checked in the Murphi model
``verif/murphi/register_access.m``, which ``make model`` runs with the SDRAM
models and the same runner. The model is built at the smallest size at which
a store entry is evicted: three clients and a repeat store of two entries
with three reply slots, where the RTL has four entries and five slots. Client
0 sends two sequence numbers and retries at any time with at most two frames
in the device. Clients 1 and 2 send one sequence number each with one frame
in the device. The first request of client 0 writes RESET in its first
operation, and the start state chooses whether it resets ``clk_proc``,
``clk_eth_tx``, ``clk_eth_rx`` or nothing. The model also contains the
receive path with a frame arriving, the request ring of two records,
register access with two operations per request, one reply in flight in the
transmitter, and the PLL unlock of ``clk_proc``, ``rst_eth_rx`` and
``rst_eth_tx`` with a budget of up to two resets fixed by the start state.
The requested reset and the PLL unlock are separate events. A message that a
state does not expect fails an assertion. The checks are listed below.

===========  ================================================================================
Check        Statement
===========  ================================================================================
ownership    every operation and the release read the ring record that the request was
             taken from, so the operations of two requests are never interleaved
order        a request whose reply is stored for its session is never executed again, a
             stored reply is sent only for a request executed since the last PLL unlock,
             the session evicted is the least recently used one, and a requested reset is
             applied only after the reply of its request has left or was lost, with no
             request taken meanwhile
data         every reply sent carries the entries of the request named in its header, every
             stored entry is the last request executed in its session, and no two entries
             share a reply slot
deadlock     no state without a rule, and from every state every client can receive a
             reply to every sequence number
===========  ================================================================================

The model leaves out the operations' addresses and data (a reply slot holds
the request that wrote it), the request fields other than client and
sequence, request length and the ring's space in words, the bus latency,
reply pacing, ARP and echo, the RESET bits other than one domain per request,
the length of the reset pulse and the cycles of the reset handshakes. A reset
is one atomic step, so the window in which a request arrives while the
handshake runs is represented by the rule that the arriving frame is lost.
Recency is kept for every client as a reference beside the ages of the store
entries, and the eviction is checked against it.

Each planted fault is selected by the constant ``FAULT`` and must make the
run fail with the error below.

=====  ==============================================================  ================================================
Fault  Change                                                          Error
=====  ==============================================================  ================================================
1      a repeat also moves its entry to the spare reply slot           reply data of another request
2      the store is searched by sequence number only                   repeat answered without an execution
3      ``rst_eth_rx`` empties the ring under a request being read      operations of two requests interleaved
4      the PLL unlock of ``clk_proc`` keeps the store                  stored reply is that of the last request executed
5      the requested ``rst_proc`` clears the store                     stored request executed again
6      the requested reset is applied when the reply is queued         requested reset before its reply left
7      the most recently used entry is replaced                        evicted session is not the least recently used
8      register access takes requests while the requested reset waits  requested reset applied while a request executes
=====  ==============================================================  ================================================

The model settled the cases below. The decisions are stated in the Interface
Specification, sections 5.3, 6.4 and 6.7. Each case is a directed case of the
receive unit testbench: R-1 to R-5 are cases m5, m3, m1, m2 and m4 of
``tests/cases/ethrx/model.json``, and R-6 to R-10 are cases r6, r7, r9, r8 and
r10 of ``tests/cases/ethrx/store.json``, where the reply of the RESET write
of r6 leaves before its reset rather than being cut. The unit checker keeps
its own store of four sessions, and it fails a run in which a reset is
applied before the reply of its RESET write has left or without an executed
RESET write.

====  ========================================================================  ===========================
ID    Case                                                                      Decision
====  ========================================================================  ===========================
R-1   Client A sends request 1, client B its request 1, and A's retry arrives   answered from the store,
      while A's request executes. B's request takes a second entry, so A's      because each session keeps
      entry is kept.                                                            its own entry
R-2   ``rst_eth_rx`` while register access executes a request, then a           the request is lost and
      request in the first cycle after the reset. The ring writer stays held    counted
      until the started request is released, so the new one is refused.
R-3   A repeat taken while the reply of its original is still in flight (the    only an executed request
      trace of fault 1).                                                        takes the spare slot
R-4   Two sessions with the same sequence number back to back (fault 2).        both executed
R-5   A request replied, a PLL unlock of ``clk_proc``, then its retry           executed afresh
      (fault 4).
R-6   A request writes RESET bit 0. Its reply is lost to ``rst_eth_tx``, the    answered from the store,
      requested ``rst_proc`` follows, and the retry arrives (fault 5, 9,092     no second reset
      states).
R-7   A request writes RESET, and the reset is applied as its reply is          the reset waits until the
      queued (fault 6, 1,427 states).                                           transmitter returns the
                                                                                reply slot
R-8   Two sessions while an entry is still free, the second replacing the       the oldest entry is
      first (fault 7, 22,363 states).                                           replaced, and a free entry
                                                                                is always older than every
                                                                                used one
R-9   A request writes RESET bit 0 and its retry follows at once. The retry     no request is taken until
      is taken from the ring while the reset waits, and the reset cuts it       the reset is applied, and
      (fault 8, 8,467 states).                                                  the reset empties the ring
R-10  Client A's request, then one request each of B and C, then A's retry.     executed again, also for a
      A's entry was the least recently used and was replaced by C's.            RESET write, which then
                                                                                resets a second time
====  ========================================================================  ===========================

Recency counts every request taken, whether it is executed or answered from
the store. The store changes only when a reply is queued, which is when no
reply is in flight, because the transmitter reads the header and the slot of
the reply that it sends. A request of a stored session with another sequence
number replaces the entry of that session and not the oldest one.

11. Clocks and Resets
=====================

11.1 Clock Domains
------------------

The clock domains are listed below.

==============  ==========  ========================================================================
Domain          Frequency   Source
==============  ==========  ========================================================================
clk_proc        73.728 MHz  PLL from the 24.576 MHz oscillator, VCO 589.824 MHz divided by 8
clk_ref         16.384 MHz  same PLL, VCO divided by 36, driven to the front end
clk_link        73.728 MHz  forwarded clock through the link PLL, CLKOS stepped by eye training
clk_eth_tx      125 MHz     PLL from the 25 MHz oscillator, with a 90 degree copy for TXC
clk_eth_rx      125 MHz     RXC from the PHY, straight from its clock pin
clk_sdram       100 MHz     same PLL as ``clk_eth_tx``, with a copy 270 degrees later for the
                            SDRAM clock pin
==============  ==========  ========================================================================

``clk_link`` has the frequency of ``clk_proc`` but an unknown phase, and it is
treated as asynchronous. ``clk_ref``, the 90 degree copy of ``clk_eth_tx`` and
the SDRAM pin clock drive only output DDR cells.

Because the FPGA supplies TXC as the 90 degree copy, the PHY must run in the
RGMII-RXID delay mode (Interface Specification, section 2.3).

11.2 Clock Crossings
--------------------

Every crossing between two domains is listed below as built. Each FIFO,
record ring, handshake and packet queue between two domains contains a reset
handshake (section 11.3). Synchronizer flip-flops carry the ``async_reg``
attribute.

=================  ==============  =======================  ==============================  =================
From               To              Content                  Method                          Module
=================  ==============  =======================  ==============================  =================
``clk_link``       ``clk_proc``    assembled frames         dual-clock FIFO, 512 x 32       ``link_rx``
                                                            bits, Gray pointers
``clk_link``       ``clk_proc``    sync, CRC, counter and   toggle handshake of 4 bits,     ``link_rx``
                                   overflow events          merged while one is in flight
``clk_link``       ``clk_proc``    lane lock                two-stage synchronizer          ``link_rx``
``clk_link``       ``clk_proc``    clock beat, the link     three-stage synchronizer,       ``link_rx``
                                   clock divided by 8       74-cycle timeout
link PLL lock      ``clk_proc``    lock                     two-stage synchronizer          ``link_rx``,
                                                                                            ``register_file``
Ethernet PLL lock  ``clk_proc``    lock                     two-stage synchronizer          ``shell``,
                                                                                            ``register_file``
``clk_eth_rx``     ``clk_proc``    RXC beat, RXC divided    three-stage synchronizer,       ``clock_reset``
                                   by 8                     512-cycle timeout
``clk_proc``       ``clk_link``    link clock missing       asynchronous reset assertion,   ``clock_reset``
                                                            synchronous release
``clk_proc``       ``clk_eth_rx``  RXC missing              asynchronous reset assertion,   ``clock_reset``
                                                            synchronous release
``clk_proc``       every domain    RESET register bit       64-cycle registered pulse,      ``clock_reset``
                                                            asynchronous assertion
PLL locks          every domain    domain reset             asynchronous assertion,         ``clock_reset``
                                                            two-stage synchronous release
``clk_proc``       ``clk_eth_tx``  PHY reset timer restart  ``rst_proc_pll``, asynchronous  ``clock_reset``
                                   at a processing PLL      assertion, two-stage
                                   unlock                   synchronous release
``clk_eth_tx``     ``clk_proc``    PHY out of reset,        two-stage synchronizer,         ``phy_management``
                                   ``phy_reset_n``          reset low by the PLL lock
``clk_proc``       ``clk_eth_tx``  packet records           dual-clock slot memory,         ``output_buffer``
                                                            16 x 512 x 16 bits, owned
                                                            through the queue
``clk_proc``       ``clk_eth_tx``  packet descriptors       queue of 16, Gray pointers      ``output_buffer``
``clk_eth_tx``     ``clk_proc``    slot returns             one toggle per slot, two-stage  ``output_buffer``
                                                            synchronizers
``clk_proc``       ``clk_eth_tx``  MAC, IP, ports, records  request and acknowledge         ``output_buffer``
                                   per sample               handshake, repeated, taken
                                                            between frames
``ext_sync`` pin   ``clk_proc``    external sync            two-stage synchronizer,         ``ping_timing``
                                                            reset high
``clk_proc``       ``clk_eth_rx``  MAC, IP, register and    request and acknowledge         ``eth_receive``
                                   readout ports            handshake, repeated, taken
                                                            between frames
``clk_eth_rx``     ``clk_proc``    register requests        record ring, 1,024 x 32 bits,   ``frame_ring``
                                                            committed whole
``clk_eth_rx``     ``clk_proc``    host write records       record ring, 1,024 x 32 bits,   ``frame_ring``
                                                            committed whole
``clk_eth_rx``     ``clk_eth_tx``  ARP and echo answers     record ring, 2,048 x 8 bits,    ``frame_ring``
                                                            committed whole
``clk_eth_rx``     ``clk_proc``    receive counters         request and acknowledge         ``eth_receive``
                                                            handshake, repeated
``clk_proc``       ``clk_link``    delay and phase          toggle handshake of 43 bits,    ``link_rx``
                                   settings, override,      repeated
                                   training request
``clk_link``       ``clk_proc``    taps and phase in use,   toggle handshake of 131 bits,   ``link_rx``
                                   eye maps, training       repeated
                                   state
``clk_proc``       RGMII receive   delay taps               DELAYF steps from ``clk_proc``  ``link_control``
                   data                                     registers, see below
``clk_proc``       ``clk_eth_tx``  register replies         dual-clock reply slots,         ``output_buffer``
                                                            2 x 512 x 16 bits, one reply
                                                            in flight, toggle request and
                                                            return
``clk_proc``       ``clk_sdram``   commands, capture and    dual-clock FIFO, 512 x 34       ``sdram_store``
                                   host write records       bits, Gray pointers, in band
``clk_sdram``      ``clk_proc``    replay and readout       dual-clock FIFO, 512 x 34       ``sdram_store``
                                   records, job ends        bits, Gray pointers, in band
``clk_sdram``      ``clk_proc``    SDRAM initialized        two-stage synchronizer          ``sdram_store``
``clk_proc``       ``clk_eth_tx``  readout packets          dual-clock readout slots,       ``output_buffer``
                                                            2 x 512 x 16 bits, owned
                                                            through the packet counts
``clk_proc``       ``clk_eth_tx``  readout packets          2-bit Gray count                ``output_buffer``
                                   committed
``clk_eth_tx``     ``clk_proc``    readout packets          2-bit Gray count                ``output_buffer``
                                   returned
=================  ==============  =======================  ==============================  =================

The record rings cross their pointers by toggle handshake with the value held,
because a committed record moves the write pointer by many steps at once. A
record is visible to the reader only after its last word is written, and a
record that is cut by a reset or finds no room is never committed. In the
reset handshake of a ring, the reader acknowledges a reset of the writer only
between records. A record that the reader has started is therefore finished
from the array, and the writer stays held until then.

The training request crosses as a toggle inside the repeated settings. The
link side takes a change of the toggle as a request only after it has seen
one transfer since its own reset or the reset of the handshake, so a reset of
either side never raises a request. The delay cells and the PLL phase inputs
are driven by ``clk_link`` registers, and a DELAYF step or a phase step takes
effect within the same domain.

The RGMII receive delay cells have no clock. Their MOVE and DIRECTION inputs
come from ``clk_proc`` registers and change only after a write of RX_DELAY.
Each tap step moves the sampling point of ``clk_eth_rx`` by 25 ps, and a
frame received during the steps may fail its FCS and is then counted and
dropped like any bad frame.

11.3 Resets
-----------

Each domain has its own active-high reset (``rst_proc``, ``rst_link`` and so
on). It is asserted asynchronously, released by a two-stage synchronizer in
its own domain, and used by the logic as a synchronous reset. Every domain can
be reset alone, by its own supervision or by its bit of the RESET register
(Interface Specification, section 5.3). The reset sources are listed below.

==============  ====================================================================  ==========
Reset           Asserted while                                                        RESET bit
==============  ====================================================================  ==========
rst_proc        the processing PLL is unlocked, at power-up included                  0
rst_proc_pll    the processing PLL is unlocked, for PHY management only               -
rst_link        the link PLL is unlocked or the link clock is missing (section 3.3)   1
rst_eth_tx      the Ethernet and SDRAM PLL is unlocked                                2
rst_eth_rx      RXC is missing                                                        3
rst_sdram       the Ethernet and SDRAM PLL is unlocked                                4
==============  ====================================================================  ==========

A RESET write holds each domain whose bit is 1 in reset for 64 cycles of
``clk_proc`` (868 ns), counted from the cycle after the register file applies
it, which is after the reply of its request has left (section 10.1). Release
then takes two cycles of the domain clock, so the assertion lasts 0.87 to
0.93 us. The stretch counters have no reset, because bit 0 resets
``clk_proc`` itself. The repeat store of register access takes ``rst_proc_pll``,
the reset of the PHY management unit, which is asserted while the
processing PLL is unlocked and released by its own two-stage synchronizer.

RXC is divided by 8 in its own domain and the beat is sampled in
``clk_proc``. RXC is missing when the beat has not changed for 512 cycles
(6.9 us), which is longer than a beat period at the 2.5 MHz RXC of 10 Mb/s.
It counts as missing from power-up until the first beat is seen. The reset
synchronizer of ``clk_eth_rx`` is clocked by RXC, so the release of
``rst_eth_rx`` also waits for RXC to run. The PHY reset timer is restarted by
a PLL lock only, of the Ethernet or of the processing PLL, so a RESET write
to ``clk_eth_tx`` leaves the PHY link up.

The PHY management unit (Interface Specification, section 2.4) runs in
``clk_proc`` on two resets. Clause 22 has no abort, and a PHY completes a cut
frame with the ones of the next preamble, so a host write of register 0 cut
after four data bits would leave 0x1FFF there and power the PHY down. The
unit therefore takes ``rst_proc`` only between frames. A frame in progress is
completed (at most 27.8 us), and the unit holds its register side busy until
then, so MDIO_COMMAND writes answer status 1. Its second reset,
``rst_proc_pll``, is asserted by the processing PLL lock alone and taken at
once, because an unlock may stop MDC in mid-frame. It also asserts the reset
of the PHY reset timer, so the PHY drops the cut frame in its own reset and the
start-up table runs again after ``phy_reset_n`` rises and the ready time has
passed. The fall and the end of the PHY reset reach ``clk_proc`` through a
two-stage synchronizer. A PHY in reset has lost its registers and ignores
MDC, so when the synchronizer shows ``phy_reset_n`` low the unit abandons the
frame in progress, whatever its cause, and the start-up table runs again
after the reset. The start-up sequence and the poll results describe the PHY,
so ``rst_proc`` leaves them, and they are cleared by ``rst_proc_pll`` and,
for the sequence, by the PHY reset.

A reset on either side of a clock crossing resets both sides through a reset
handshake. Each side clears its crossing state only while the other side is
known to hold. Both ports stay not ready until both sides are out of reset, so
no transfer is accepted and no stale entry survives.

The transmit side of the output buffer and the transmitter run on a local
copy of ``rst_eth_tx`` that follows it one cycle late, and they take the hold
and clear of their reset handshake from registers. The hold register is loaded
with ``rst_eth_tx`` or the combinational hold, so it is high in every cycle in
which the local copy is, and the output buffer's hold reaches the
transmitter's clock enables from a register. A reset of the ``clk_proc`` side
is therefore held on the transmit side one cycle after its request is seen,
as if that synchronizer had one stage more. The acknowledge to the other side
rises only with the hold, and every clear falls inside the hold, so the rules
above are kept. The Ethernet unit testbench asserts this in every cycle of
every case.

The read side of every record ring is built the same way. It runs on a local
copy of its reset (``rst_eth_tx`` for the answer ring, ``rst_proc`` for the
request and host write rings) and takes its hold and clear from registers, so
the reset reaches the reader's clock enables only through the hold register.
Because the reader may start a record in any cycle in which the ring offers
one, the read side acknowledges a reset of the writer, and clears for it,
only when the registered hold is already high and the reader is not busy.
The ring offered no record in the cycle before, so a record started then is
always shown by the reader's busy flag, and the writer is released only
after the reader has finished it. A reset of the
writer is therefore acknowledged one cycle later than with a combinational
hold. The Ethernet receive unit testbench asserts in every cycle of every
case, for all three rings, that the read side never clears, requests,
acknowledges or runs its reset copy outside its hold, offers no record while
held, and never acknowledges or clears while the reader is busy. Its case
``ring_arrival`` has the host write reader start a record in the cycle in
which a reset of ``clk_eth_rx`` reaches the read side, before the registered
hold rises. The testbench asserts that this cycle was reached, and the record
is read whole. With the read side changed in a copy to acknowledge without
its registered hold, this case fails and the cases ``hostwrite`` and
``resets`` still pass.

The SDRAM job engine is built the same way. It runs on a copy of
``rst_sdram`` one cycle late and takes the holds of both SDRAM FIFOs through
a hold register loaded with ``rst_sdram`` or either hold, so it is high in
every cycle in which the copy is. In the one cycle before the register
rises, both FIFOs already refuse every transfer on their own ports, and the
engine's command registers are emptied by ``rst_sdram`` and the command FIFO
hold directly. The engine may hand one request of the ending job to the
controller in that cycle, and the controller accepts it only while it is
initialized. Inside a write record the engine goes on through the holds,
and the command FIFO serves the record through a reset of ``clk_proc``
until it is written. The SDRAM bring-up bench asserts in every cycle that the
reset copy lies inside the hold, that no message is offered while the hold is
high, and that outside a write record no request is accepted and no command
word taken (SDRAM Capture and Replay specification, section 5.3).

The outcome of each reset alone is listed below as built. The outcome is the
same whichever source asserts the reset.

==============  ================================================================================
Reset           Outcome
==============  ================================================================================
rst_link        The link FIFO is emptied and a frame being read is completed with zero words
                (section 9.1). A loss event reports clock missing or link PLL unlocked, and
                then FIFO overflow or reset. A RESET write reports FIFO overflow or reset
                only. The ping in progress is flagged from the output that holds the frame
                being read, or the last frame delivered when the reset falls between frames
                (section 5.3). The lanes hunt again after release
                with the trained taps and phase, which are kept, and the next ping with 65
                clean frames is sent with no register write. A training in progress is
                abandoned and starts again after release (section 3.2).
rst_eth_tx      The frame on the wire ends with an error symbol. Queued packets and the cut frame
                are dropped and counted in PACKETS_DROPPED, and the next packet queued carries
                flag bit 2. A frame whose last FCS byte the output cell has taken leaves whole,
                and it may be counted as dropped when the reset falls within the window of the
                Interface Specification, section 3.4.
                Packet sequence numbers and the IP identification restart at 0. A register
                reply queued or on the wire is lost, but the stored reply is kept, so a retry
                gets it without a second execution. A reply ready while ``rst_eth_tx`` holds
                waits and is sent after it. ARP and echo answers not yet sent are lost. The
                pause after a reply, answer or readout frame (Interface Specification, section
                6.6) ends.
                ``phy_reset_n`` is driven low again for 16.8 ms only after a PLL unlock, of
                the Ethernet or of the processing PLL.
rst_eth_tx,     The readout packet on the wire ends with an error symbol, and the packets in both
readout         readout slots are lost. The rest of a packet that the readout stream was handing
                over is taken after the hold and discarded, and the next packet is sent
                normally. Readout packets take the IP identification from 0 again.
rst_eth_rx      A frame being received is lost. The requests, host write records and answers
                waiting in their rings are lost, except a request that register access has
                started, a host write record that the SDRAM side has started and an answer
                that the transmitter has started, which are completed. Until they are
                released, their ring takes no new record.
                The receive counters restart at 0. The receive path keeps its copy of the
                MAC, IP and register port.
rst_sdram       A running job ends with SDRAM_STATUS code 4, and a replay returns the frame
                source to live, the next live frame carrying a loss event. A replayed frame
                that the reset cuts is completed with zero words, and that loss event flags
                the output formed from it (section 9.1). A readout packet that it
                cuts is completed with zero words and cancelled in the output buffer, so it
                is never sent. The
                controller initializes the SDRAM again without writing the array (SDRAM
                Capture and Replay specification, section 5.2).
rst_proc        Every register except the weight, gain and zone-edge tables and
                SDRAM_LAST_WHOLE takes its reset value, so bank 0 becomes active and a pending
                commit is cleared. A capture or host write record that the SDRAM side has
                started is written whole before its FIFO is reset. The trim store
                is rewritten and no frame is taken for 512 cycles. Ping timing restarts with
                ping number 0 at the next marker, and the first frame delivered carries the
                loss bit. The link FIFO and the output buffer are emptied, the frame on the wire
                ends with an error symbol, and the counters, packet sequence numbers and IP
                identification restart at 0. The pause after a reply, answer or readout frame
                keeps running. The request ring and the host write ring are emptied. A reset
                requested by a RESET write comes after the reply of its
                request has left, with register access idle, and keeps the repeat store. A
                PLL unlock can cut a request being executed, which then gets no reply, and it
                clears the repeat store. ``clk_link`` is not
                reset. ``fe_trigger`` and the status outputs are low while ``rst_proc`` is
                asserted. A trained link keeps its taps and phase, a link that followed the
                override trains again because the override is cleared, and the RGMII receive
                delay cells return to 68 taps. An MDIO frame in progress is completed,
                or abandoned at a PHY reset, before the PHY management unit takes the reset
                (Interface Specification, section 6.7).
rst_proc,       The readout slots are emptied, and a readout packet on the wire ends with an
readout         error symbol. The readout stream is not ready until the reset handshake of the
                output buffer has ended, and no part of a packet handed over before the reset
                is kept.
==============  ================================================================================

The ports of every crossing are listed below with what holds them during a
reset of either side and what happens to a transfer offered in the first
cycle after release. Every port was read in the RTL against this rule, and
none accepts a transfer while the logic behind it is in reset. A port on the
side that stays out of reset may accept for up to three of its cycles before
the hold of the other side is seen, or four on a side with a registered hold. Such an entry is cleared with the rest
and is never delivered.

======================================  ==============================  =====================================
Port (module)                           Held by                         First cycle after release
======================================  ==============================  =====================================
link FIFO, write and read               ``wr_hold``, ``rd_hold`` of     not ready until the handshake ends,
(``link_rx``)                           the reset handshake             a frame being read ends with zeros
link events (``link_rx``)               handshake ``src_hold``,         not ready, ``dst_valid`` low while
                                        ``dst_hold``                    ``rst_proc``
request ring, write (``frame_ring``)    ``wr_writable`` and commit      a frame starting then is kept, a
                                        only out of ``wr_hold``         commit in the hold is refused
request ring, read (``frame_ring``)     ``rd_hold``, reader             no record until the handshake ends,
                                        acknowledges between records    a started record is finished
answer ring (``frame_ring``)            as the request ring             as the request ring
receive counters (``eth_receive``)      handshake, source cleared       repeated, so the next copy is taken
MAC, IP, register port                  handshake, repeated             taken between frames once held
(``eth_receive``)                                                       ends
packet queue and slots                  ``proc_hold``, ``eth_hold``     push refused and queue empty until
(``output_buffer``)                                                     the handshake ends
register replies                        ``reply_ready`` low while       a reply waits in register access
(``output_buffer``)                     ``proc_hold``                   and is sent after the hold
network settings                        handshake, repeated             taken between frames once held
(``output_buffer``)                                                     ends
readout slots (``output_buffer``)       ``readout_ready`` low while     the word held by the sender is taken
                                        ``proc_hold``                   after the hold
host write ring (``frame_ring``)        as the request ring             as the request ring
command and return FIFOs                ``wr_hold``, ``rd_hold`` of     not ready until the handshake ends
(``sdram_store``)                       the reset handshake
======================================  ==============================  =====================================

The top-level testbench asserts this table. At every rising edge of a domain
clock it reads the handshake of both ends of every crossing above, and it
fails the run when a port takes a transfer while its own hold is high, or
more than four of its cycles after the other side has set its reset request.
An offer is what the logic on one side asks for before any reset gate: a
valid held by the sender, a record, toggle or descriptor waiting, or a ready
reader at a FIFO read port. At each release the testbench records, for both
ends of every crossing of the released domain, whether a transfer was
offered in the first cycle of that end's clock at or after the first edge at
which the reset is low, and what the port did with it. The hold must be high
and the transfer refused then, except at the RGMII receive pins, which take a
frame at once. A case names the ports that must see such an offer, and the
run fails when one has none or takes no transfer after the handshake ends.

The ends offered a transfer in the first cycle after a release are listed
below with the cases that offer it. Every listed case passed on both variants
in ``make test`` at 98f6fd7.

========================  ================  ==============================  ==========================
Port                      Release           Ends offered                    Cases
========================  ================  ==============================  ==========================
link FIFO                 ``rst_proc``      read                            ``reset_proc``,
                                                                            ``reset_proc_register``,
                                                                            ``reset_eth_tx_readout``
link FIFO                 ``rst_link``      read                            ``reset_link_register``
link events               ``rst_proc``      source, destination             ``reset_proc_event``
link settings and state   ``rst_proc``      settings source, state source   ``reset_proc``,
                                            and destination                 ``reset_proc_register``
link settings and state   ``rst_link``      settings source and             ``reset_link_register``
                                            destination, state source
request ring              ``rst_proc``      read                            ``reset_proc_register``
request ring              ``rst_proc``      write                           ``reset_proc_commit``
host write ring           ``rst_proc``      read                            ``reset_proc_hostwrite``
host write ring           ``rst_proc``      write                           ``reset_proc_commit``
answer ring               ``rst_eth_tx``    read                            ``reset_eth_tx_echo``
answer ring               ``rst_eth_tx``    write                           ``reset_eth_tx_commit``
receive counters          ``rst_proc``      source, destination             ``reset_proc``
receive counters          ``rst_eth_rx``    source                          ``reset_eth_rx``
MAC, IP, register port    ``rst_proc``      source                          ``reset_proc``,
                                                                            ``reset_proc_register``
MAC, IP, register port    ``rst_eth_rx``    source, destination             ``reset_eth_rx``
packet queue and slots    ``rst_proc``      queue read, slot return in      ``reset_proc``,
                                            ``clk_proc``                    ``reset_proc_register``
packet queue and slots    ``rst_eth_tx``    queue read                      ``reset_eth``,
                                                                            ``reset_eth_tx_register``,
                                                                            ``reset_eth_tx_readout``
register replies          ``rst_eth_tx``    both ends                       ``reset_eth_tx_register``,
                                                                            ``reset_eth_tx_readout``
network settings          ``rst_proc``      source                          ``reset_proc``,
                                                                            ``reset_proc_register``
network settings          ``rst_eth_tx``    source                          ``reset_eth``,
                                                                            ``reset_eth_tx_register``,
                                                                            ``reset_eth_tx_readout``
network settings          ``rst_eth_tx``    destination                     ``reset_eth``,
                                                                            ``reset_eth_tx_readout``
readout slots             ``rst_eth_tx``    stream word                     ``reset_eth_tx_readout``
readout slots             ``rst_eth_tx``    read                            ``reset_eth_tx_commit``
command FIFO              ``rst_proc``      read                            ``reset_eth_tx_readout``
RGMII receive pins        ``rst_eth_rx``    frame start, taken              ``reset_eth_rx``
========================  ================  ==============================  ==========================

At the ends below no transfer can be offered in the first cycle after the
release named, because the logic behind the end is stopped or the crossing
was emptied. The testbench reads the condition given for each in that first
cycle of the end's clock, at every release after power-up in every case, and
fails the run when it does not hold or when an offer is seen all the same.
Power-up is left out, because a toggle left set by the random initial state
is cleared only when the other side's reset ends.

========================  ================  ==========================================================
Port end                  Release           Condition asserted in the first cycle
========================  ================  ==========================================================
link FIFO write           ``rst_link``,     ``wr_hold`` high and the frame assembly stopped
                          ``rst_proc``      (``reading`` and ``busy`` low)
link events source        ``rst_link``      ``events_pending`` zero
link events destination   ``rst_link``      ``dst_hold`` high, ``request_seen`` and ``acknowledge`` low
link settings             ``rst_proc``      as the link events destination
destination
link state destination    ``rst_link``      as the link events destination
MAC, IP, register port    ``rst_proc``      as the link events destination
destination
receive counters          ``rst_eth_rx``    as the link events destination
destination
request, host write and   ``rst_eth_rx``    the receive parser in no frame (``in_frame`` low)
answer rings, write
request, host write and   ``rst_eth_rx``    ``rd_hold`` high and no committed record
answer rings, read                          (``rd_pointer`` equal to ``wr_seen``)
packet queue push         ``rst_proc``,     ``proc_hold`` high, which the packet builder commits under
                          ``rst_eth_tx``
slot return send          ``rst_eth_tx``,   the transmitter stopped (``active`` low)
                          ``rst_proc``
slot return take          ``rst_eth_tx``    ``proc_hold`` high, ``returned_sync`` and ``returned_seen``
                                            zero
register reply send       ``rst_proc``      register access idle
register reply take       ``rst_proc``      ``eth_hold`` high, ``reply_request_chain`` and
                                            ``reply_returned`` zero
network settings          ``rst_proc``      ``eth_hold`` high, ``request_chain`` and
destination                                 ``config_acknowledge`` zero
readout slots, stream     ``rst_proc``      store client readout idle
word
readout slots, read       ``rst_proc``      ``eth_hold`` high and the readout pointers equal
command FIFO write        ``rst_proc``      no job and no start word in the store client
command FIFO write        ``rst_sdram``     ``sdram_ready`` low and no job in the store client
command FIFO read         ``rst_sdram``     job engine idle and the SDRAM not initialized
return FIFO write         ``rst_sdram``,    job engine idle with no read in flight
                          ``rst_proc``
return FIFO read          ``rst_proc``,     ``rd_hold`` high, and the client's replay and readout
                          ``rst_sdram``     readers idle or padding a cut frame or packet with zeros
========================  ================  ==========================================================

A host request at the release of ``rst_sdram`` meets the command FIFO write
condition above. The store client starts a job only while ``sdram_ready`` is
high, and that flag stays low until both FIFO handshakes have ended and the
SDRAM is initialized again, so a job start written then is rejected with
SDRAM_STATUS code 7 and no command word is written. A host write record that
arrives then finds no host write job and is released unwritten. Case
``sdram_release`` sends a readout start at one release of ``rst_sdram`` and a
host write record at another, and checks the rejection, the status code, the
unchanged SDRAM contents and a readout after each initialization.

A host write record that the store client is streaming when ``rst_proc``
asserts stays in the host write ring, because the read side clears only
once the handshake runs, and it is offered in the first cycle after the
release. Case ``reset_proc_hostwrite`` places it with a record of two sent
right ahead of the RESET request. A record that the client had sent whole to
the SDRAM side is written whole, and the others are not written at all
(SDRAM Capture and Replay specification, section 4.5). In that case the reset
comes inside the first record, and the SDRAM device model counts no write
command in both variants at aea0b3e, where it counted 57 at 4d532ad. The host
must send the packet again from the record after SDRAM_LAST_WHOLE.

An ARP or echo answer that has not left whole when ``rst_eth_tx`` asserts
is lost, and its record stays in the answer ring until the handshake clears
it, so it is offered to the transmitter in the first cycle after the
release. The checker takes an answer as lost when a reset of ``clk_eth_tx``
starts within 1 ms after its request and before any answer has left, and it
does not count such a cut answer as a dropped beam packet. Case
``reset_eth_tx_echo`` places the answer ring read with an echo request that
ends just before the Ethernet PLL loses lock.

A lane error in a frame whose slot lies wholly inside a processing reset
waits at the source of the link events handshake and is taken after the
release, together with the loss of the reset itself, so it flags no ping that
the reset does not. The checker applies this rule, and case
``reset_proc_event`` places the link events source and destination with it.

The ring writes need a record committed in exactly the first cycle after a
release of the reader's domain, which no traffic of a case times by itself.
The testbench places them by holding that domain in reset with a PLL unlock
and ending the unlock at a chosen time. A host frame that a case aims at a
release of ``rst_proc`` or ``rst_eth_tx`` is sent once that reset is
asserted. It starts on the first byte for which a rising edge of the domain
clock falls less than one RXC period, and at least 0.25 ns, before the edge
at which the ring sees the commit. That edge is the eleventh RXC rising edge
after the first one that follows the last byte. PLL lock then returns 2.5
periods of the domain clock before the chosen edge, so the two-stage reset
synchronizer releases on it. The case names the ring write end, so the run
fails when the commit misses the first cycle, as fail case
``first_cycle_commit_missed`` shows with a request whose bad FCS leaves no
commit. Case ``reset_proc_commit`` aims
a register request at one release of ``rst_proc`` and a host write record at
another. The request gets no reply and the record is dropped, because each
ring refuses the commit while its handshake holds, and a later request and
record are taken. Case ``reset_eth_tx_commit`` aims an echo request at a
release of ``rst_eth_tx``. The answer ring refuses it, and the checker takes
an ARP or echo request that ends from the start of a ``clk_eth_tx`` reset to
250 ns after its end as lost.

The readout slot reader is offered a transfer in the first ``clk_eth_tx``
cycle after ``rst_eth_tx`` whenever the count of readout packets sent before
the reset is not a multiple of four. The returned pointer keeps its Gray
value until the handshake clears it, while the hold clears the synchronized
copy of the written pointer. Case ``reset_eth_tx_commit`` sends a readout of
five records before the reset and a readout of three after it.

The packet queue push has no offer in the first ``clk_proc`` cycle after
``rst_eth_tx``. The packet builder registers its commit only while
``proc_hold`` is low, and ``proc_hold`` stays high from a few cycles after
the reset asserts until the handshake ends after the release. The testbench
asserts this condition with the others above.

Every end of the port table is thus offered a transfer in the first cycle
after each release that can reach it, by a case of the first table, or held
to a condition of the second. The network
settings destination after ``rst_eth_tx`` is offered at the first release of
``reset_eth`` and ``reset_eth_tx_readout`` and named there. It is offered
only when the acknowledge is set as the reset asserts, because the hold then
keeps the acknowledge until the handshake clears it after the release, while
the request chain is cleared. In ``reset_eth`` the first PLL unlock therefore
waits, for two frames at most, until the acknowledge and the request it has
seen are both set, so that the acknowledge cannot change at the edge that
raises the hold. The checker takes the start of that reset from the reset
log. The testbench
writes, for each release and end, whether the end was offered a transfer,
what the port did and whether a condition was asserted (``firstcycle.txt`` of
each run).

The testbench reads the port signals only around resets. It starts at every
rising reset and stops once every reset is low, every hold is low, every
first cycle has been judged and every end that the case names has taken a
transfer after its release. In between it reads the five resets alone, and
the first transfer time of an end that the case does not name is then
written as -1.
