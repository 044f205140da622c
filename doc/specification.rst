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
Beam data (256 beams)          262.1 Mb/s          256 x 16 bit x 64 kS/s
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
a period 1,095 cycles after ping timing decides to form it.

During replay, frames are paced by a timer instead, which delivers one
replayed frame every 576 cycles of ``clk_proc``. Live frames are never paced
by a free-running count, because against a link clock 100 ppm off such a
count gains or loses 12.8 frames per second and would overflow or empty the
link FIFO.
Replay is not built in this release (section 3.4).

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
CRC returns to the hunt. The lanes are aligned by frame counter, so any lane
skew below half a frame is absorbed. A frame is delivered only when all five
lanes hold a good frame with the same counter.

Assembled frames cross to ``clk_proc`` through the link FIFO of 512 words,
which holds three frames. A frame is written only when the FIFO has room for
all of its 129 words.

Automatic eye training by delay sweep is not part of this release. The
LANE_DELAY and LINK_PHASE registers are stored, but the input delays are fixed
at zero and the link PLL takes no phase steps, so capture relies on the
zero-delay feedback of the link PLL.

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

Replay is not built in this release. Conditioning takes frames from the link
receiver only, bit 14 of every frame header is 0, and the source change rule
is not implemented.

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
to the tap, and the negated value does not fit in 18 bits.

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

Ping timing issues the transmit trigger (``fe_trigger``, high for 74 cycles
of ``clk_proc``) either from the external sync input or from an internal
period. The external input is the reset default and triggers on a rising
edge. Its synchronizer starts high after reset, so an input held high through
a reset gives no trigger until it has fallen and risen again. The internal
period counts delivered frames and issues a trigger at the header of every
PING_PERIOD-th frame. Triggers are issued only while imaging is enabled, and a
trigger that falls due while ``fe_trigger`` is still high is ignored.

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
at that frame. It is flagged, so every unanswered trigger reaches the host as
one ping status packet. The empty ping keeps the current decimation phase. The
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

5.3 Flagging and Resume
-----------------------

Every loss event counts against one frame, as follows:

* bit 15 of a frame header counts against its own frame,
* a link loss event raised between two headers counts against the later frame,
* a marker-missing event counts against the frame at which it is raised, and
* a frame-interval event counts against the next frame.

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
``z`` with ``edge[bank][z] <= c``. ``edge[bank][0]`` is 0, the edges rise, and
unused edges are 0xFFFF. The highest zone in use holds the far-field set. The
zone is chosen once per period, so every beam sum uses one weight set.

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
beam order 0 to ``BEAMS - 1``. The split-aperture change adds records of type 1
(bearing phase) with the same descriptor, so the shell needs no change.

8. Beam Packets
===============

Beam data leave as UDP over IPv4, with a few range samples of every beam per
packet. The packet builder takes the records per sample, the samples per
packet ``K`` and the record types in use as constant ports from the core
(section 9.2), so it does not change with the variant. Records of type 1 will
travel in packets of their own with the same layout. The packet formats and
the rules for opening, closing, withholding and dropping packets are given in
the Interface Specification, sections 3.1 to 3.4.

A ping status packet handed over by ping timing during a link outage (section
5.2) also closes the open packet of every record type short, so no packet of
an earlier ping waits for the link to return. The open packet of type 0 is
queued ahead of the status packet and that of type 1 after it. The packet
builder takes the hand-over only between samples.

Every beam packet must leave the RGMII pins within 1 ms of the end of the
newest frame that forms its last range sample, because the vehicle's obstacle
avoidance runs on the beam data. The latency of the front end itself is not
included. The top-level checker (Bit-Exact Model, section 7.2) applies this
limit to every beam packet.

8.1 Output Buffer
-----------------

The transmitter forms the Ethernet, IPv4 and UDP headers and the 16-byte
packet header from the packet descriptor, so a slot of the output buffer holds
records only. Register replies are formed the same way. They have two reply
slots of their own (one block RAM of 1,024 x 16 bits), separate from the 16
beam slots. The transmitter builds the 12-byte reply header from the request
fields held by register access, and the slot holds only the 8-byte operation
entries. A reply of 128 operations is 1,036 bytes, more than a 1,024-byte
slot, but its entries fill exactly one slot. One reply is in flight at a time.
Register access executes the next request into the other slot meanwhile, and
it queues that reply and takes a further request only when the transmitter
has returned the first.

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
stream keeps its framing. The loss event raised with the reset flags the
ping. The header of that frame may have bit 15 clear, so consumers must rely
on the loss event rather than the header bit.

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
layout_types            out   2      number of record types in use (1)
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
transmitter with its header fields. A request whose source address, source
port, session and sequence match those of the last request executed is a
repeat. It is not executed, and the stored reply is sent again. The request
and reply formats are given in the Interface Specification, section 3.5, and
the repeat rule in section 6.4.

The register file does not bring ``REGISTER_PORT`` out, so register access
keeps its own copy. The copy takes the data of every write to 0x0027 that is
answered with status 0, and it resets to 30,001 with ``rst_proc``.

The receive path counts frames with a bad FCS, a receive error or fewer than
64 bytes, and frames dropped for lack of room in the request or answer ring.
The counters cross to ``clk_proc`` but have no register address in this
release.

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
clk_link        73.728 MHz  forwarded clock through the link PLL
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
Ethernet PLL lock  ``clk_proc``    lock                     two-stage synchronizer          ``shell``
``clk_proc``       ``clk_link``    link clock missing       asynchronous reset assertion,   ``clock_reset``
                                                            synchronous release
PLL locks          every domain    domain reset             asynchronous assertion,         ``clock_reset``,
                                                            two-stage synchronous release   ``shell``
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
``clk_proc``       ``clk_eth_rx``  MAC, IP and register     request and acknowledge         ``eth_receive``
                                   port                     handshake, repeated, taken
                                                            between frames
``clk_eth_rx``     ``clk_proc``    register requests        record ring, 1,024 x 32 bits,   ``frame_ring``
                                                            committed whole
``clk_eth_rx``     ``clk_eth_tx``  ARP and echo answers     record ring, 2,048 x 8 bits,    ``frame_ring``
                                                            committed whole
``clk_eth_rx``     ``clk_proc``    receive counters         request and acknowledge         ``eth_receive``
                                                            handshake, repeated
``clk_proc``       ``clk_eth_tx``  register replies         dual-clock reply slots,         ``output_buffer``
                                                            2 x 512 x 16 bits, one reply
                                                            in flight, toggle request and
                                                            return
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

The crossings of the parts not built are listed below with their method.

================  ================  ===========================================  =========================
From              To                Content                                      Method
================  ================  ===========================================  =========================
``clk_proc``      ``clk_link``      delay taps, phase steps, lane resets         handshake
``clk_eth_rx``    ``clk_proc``      host write records                           dual-clock FIFO
``clk_proc``      ``clk_sdram``     commands, capture and host write records     dual-clock FIFO, in band
``clk_sdram``     ``clk_proc``      replay and readout records, job ends         dual-clock FIFO, in band
================  ================  ===========================================  =========================

11.3 Resets
-----------

Each domain has its own active-high reset (``rst_proc``, ``rst_link`` and so
on). It is asserted asynchronously, released by a two-stage synchronizer in
its own domain, and used by the logic as a synchronous reset. The reset
sources are listed below.

==============  ==============================================================================
Reset           Asserted while
==============  ==============================================================================
rst_proc        the processing PLL is unlocked, at power-up included
rst_link        the link PLL is unlocked or the link clock is missing (section 3.3)
rst_eth_tx      the Ethernet and SDRAM PLL is unlocked
rst_eth_rx      the Ethernet and SDRAM PLL is unlocked, released by RXC
rst_sdram       the Ethernet and SDRAM PLL is unlocked
==============  ==============================================================================

No register bit resets a domain in this release. ``rst_eth_tx``,
``rst_eth_rx`` and ``rst_sdram`` come from the same PLL lock, so they are
always asserted together. The lock is synchronized into ``clk_eth_rx`` by
RXC itself, so the release of ``rst_eth_rx`` waits for RXC to run. RXC
presence is not monitored, and a PHY that stops RXC leaves the receive domain
as it was without a reset.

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

The outcome of each reset alone is listed below as built.

==============  ================================================================================
Reset           Outcome
==============  ================================================================================
rst_link        The link FIFO is emptied and a frame being read is completed with zero words
                (section 9.1). A loss event reports clock missing or link PLL unlocked, and
                then FIFO overflow or reset. The ping in progress is flagged. The lanes hunt
                again after release, and the next ping with 65 clean frames is sent with no
                register write.
rst_eth_tx      The frame on the wire ends with an error symbol. Queued packets are dropped and
                counted in PACKETS_DROPPED, and the next packet queued carries flag bit 2.
                Packet sequence numbers and the IP identification restart at 0. A register
                reply queued or on the wire is lost, but the stored reply is kept, so a retry
                gets it without a second execution. ARP and echo answers not yet sent are
                lost. ``phy_reset_n`` is driven low again for 16.8 ms, so the PHY restarts
                its link.
rst_eth_tx,     The readout packet on the wire ends with an error symbol, and the packets in both
readout         readout slots are lost. The rest of a packet that the readout stream was handing
                over is taken after the hold and discarded, and the next packet is sent
                normally. Readout packets take the IP identification from 0 again.
rst_eth_rx      A frame being received is lost. The requests and answers waiting in their rings
                are lost, except a request that register access has started and an answer
                that the transmitter has started, which are completed.
                The receive counters restart at 0. The receive path keeps its copy of the
                MAC, IP and register port.
rst_sdram       No effect in this release, because the SDRAM controller is not built. The
                outcome to build is given in the SDRAM Capture and Replay specification,
                section 5.2.
rst_proc        Every register except the weight, gain and zone-edge tables takes its reset
                value, so bank 0 becomes active and a pending commit is cleared. The trim store
                is rewritten and no frame is taken for 512 cycles. Ping timing restarts with
                ping number 0 at the next marker, and the first frame delivered carries the
                loss bit. The link FIFO and the output buffer are emptied, the frame on the wire
                ends with an error symbol, and the counters, packet sequence numbers and IP
                identification restart at 0. The request ring is emptied, a request being
                executed gets no reply, and the stored reply is cleared. ``clk_link`` is not
                reset. ``fe_trigger`` and the status outputs are low while ``rst_proc`` is
                asserted.
rst_proc,       The readout slots are emptied, and a readout packet on the wire ends with an
readout         error symbol. The readout stream is not ready until the reset handshake of the
                output buffer has ended, and no part of a packet handed over before the reset
                is kept.
==============  ================================================================================
