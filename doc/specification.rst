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
least 1,128 cycles. The unit schedule needs 1,024 cycles, so at least 104
cycles remain for pipeline fill and drain. A link clock 200 ppm fast delivers a
frame every 575.9 cycles, so the FIFO never accumulates frames in steady
state.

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
864-879    16     CRC-16 (lanes 0-3); lane 4 sends its CRC at bits 800-815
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
and whose CRCs are good. The lanes are aligned by frame counter, so any lane
skew below half a frame is absorbed. A frame is delivered only when all five
lanes hold a good frame with the same counter. The input delay of each lane
and the phase of the link PLL are set from registers. Automatic eye training
by delay sweep is not part of this release.

3.3 Loss Events
---------------

A loss event is any of the events below. Data errors restart lane alignment
but never reset the ``clk_link`` domain. Only a missing clock or an unlocked
link PLL holds ``clk_link`` in reset.

==========================  ================================================================
Event                       Detection
==========================  ================================================================
Clock missing               no ``clk_link`` edge for 1 us, seen from ``clk_proc``
Link PLL unlocked           lock output low, seen from ``clk_proc``
Sync missing                a locked lane has no sync word at the expected position
CRC error                   a locked lane's CRC does not match
Counter gap                 a delivered frame's counter is not the previous one plus one
FIFO overflow               the link FIFO has no room for an assembled frame
Marker missing              no transmit marker within 64 frames of a trigger
Frame interval              256 frames take more than 147,456 +/- 150 cycles of ``clk_proc``
==========================  ================================================================

The frame interval check catches a front end whose sample reference is lost.
Its PLL then free-runs, and the carrier no longer folds to 32 kHz. A missing
marker catches an open trigger line. Both events flag the ping like the
others.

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
-32,768..32,767. The taps are generated by the bit-exact model.

4.2 Trims
---------

Each element has a complex trim ``t = (tr, ti)``, 18 bits signed per part,
with 1.0 equal to 65,536. The trimmed sample is

``y = (sat16((zr tr - zi ti + 2^15) >> 16), sat16((zr ti + zi tr + 2^15) >> 16))``.

The reset value of every trim is (65,536, 0).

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

Ping timing issues the transmit trigger (``fe_trigger``, a 1 us high pulse)
either from the external sync input (rising edge, the reset default) or from
an internal period counted in frames. The front end sets the transmit marker in
the frame sampled at transmission. Range counting starts from that marker, so
link latency never shifts the range.

5.2 Pings
---------

A ping starts at each transmit marker and ends at the next one. Outputs ``c``
from 0 to ``RANGE_SAMPLES - 1`` are sent. Outputs before the first marker, and
beyond the range limit, are formed but not sent. Every ping gets a 16-bit ping
number, which increments by one per ping.

If a trigger gets no marker within 64 frames, a marker-missing loss event is
raised and a ping is started without data. It is reported as a flagged ping, so
every unanswered trigger is visible to the host.

5.3 Flagging and Resume
-----------------------

A ping is flagged when a loss event occurs anywhere from the first frame in the
filter history of its output 0 (31 frames before the marker) to its last frame.
In practice a ping starts flagged unless the 64 frames before its marker were
free of loss events. The remaining packets of a flagged ping are not sent. One
ping status packet (section 8) carries the flag instead. The next ping whose
marker arrives after 64 good frames in a row is clean again. No register write
is needed to resume.

6. Period Descriptor and Snapshot Bus
=====================================

6.1 Period Descriptor
---------------------

Each output period carries a 48-bit descriptor from ping timing through the
beam core to the packet builder. Its fields are listed below.

======  ==========  =================================================================
Bits    Name        Meaning
======  ==========  =================================================================
15:0    range       output index ``c`` within the ping
31:16   ping        ping number
32      in_ping     1 when the output belongs to a ping and ``c < RANGE_SAMPLES``
33      ping_start  1 when ``c`` = 0
34      flagged     1 when the ping is flagged
35      replay      1 when the frames came from SDRAM replay
36      bank        weight bank that formed the beams (inserted by the beam core)
47:37   -           zero
======  ==========  =================================================================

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

The weight store has two banks. Each bank holds 16 zones x 2 step phases x 128
complex weights, 16 zone edges and a 512-entry gain table. The bank in use is
the active bank. The host loads the other bank through registers and then sets
the commit bit. The banks swap when the first period of the next ping
(``ping_start``) reaches the beam stage, and the commit bit clears. Writes to
the active bank are rejected. From a commit until the swap, writes to both
banks are rejected. The rejected write is counted and its register reply
carries an error. The generated memory files initialize both banks with the
same set.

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
approximation lies within -3.0 % and +0.8 % before truncation, and the shifts
add at most 1 LSB below. The bit-exact model checks this bound.

7.5 Time-Varied Gain
--------------------

The gain ``g`` is entry ``min(c >> 4, 511)`` of the active bank's gain table,
16 bits unsigned. The detected value is ``min(65535, (m x g) >> 16)``.

7.6 Output Order
----------------

For every period the core delivers ``BEAMS`` records of type 0 (magnitude) in
beam order 0 to ``BEAMS - 1``. The split-aperture change adds records of type 1
(bearing phase) with the same descriptor, so the shell needs no change.

8. Beam Packets
===============

Beam data leave as UDP over IPv4. A packet holds up to ``K`` range samples of
one record type, where ``K`` is 2 for 256 beams and 4 for 128 beams. A new
packet starts at every ping start, so the last packet of a ping can be short
and never holds samples of the next ping. The packet builder keeps one open
packet per record type. Records are 16 bits, big-endian, beam order within
each sample and samples in range order. The UDP payload begins with the
16-byte header below. All fields are big-endian.

======  =====  ========================================================================
Byte    Size   Field
======  =====  ========================================================================
0       1      version, 1
1       1      type: 0 magnitude, 1 bearing phase, 2 ping status
2       2      records per sample (``BEAMS``)
4       2      ping number
6       2      range index ``c`` of the first sample
8       1      sample count (1 to ``K``, 0 in a ping status packet)
9       1      flags: [0] weight bank, [1] ping flagged, [2] packets dropped since
               the previous packet sent, [3] replay
10      2      record width in bits (16)
12      4      packet sequence number, one more for every packet sent
======  =====  ========================================================================

A 256-beam packet with ``K`` = 2 and a 128-beam packet with ``K`` = 4 both
carry 1,024 bytes of records, so the UDP payload is 1,040 bytes and the IP
total length 1,068, below the 1,500-byte MTU.

A packet that would hold a flagged sample is dropped whole, and so is every
later packet of that ping. A ping status packet has no records. It is sent once
for every flagged ping, when the first flagged sample of the ping reaches the
packet builder, and carries that sample's range index. Ping numbers, packet
sequence numbers and the IP identification all start at 0 after reset.

9. Unit Interfaces
==================

9.1 Frame Stream
----------------

The link receiver delivers assembled frames to conditioning in ``clk_proc`` as
a stream of 129 words of 32 bits with ``frame_valid``, ``frame_ready`` and
``frame_last``. The frame words are listed below.

=======  ===================================================================================
Word     Content
=======  ===================================================================================
0        [31:24] frame counter, [23] transmit marker, [22:16] status, [15] loss event since
         the previous frame delivered, [14] replay, [13:0] zero
1-128    ``{x[2i+1], x[2i]}`` for word ``i + 1``
=======  ===================================================================================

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

10. Registers
=============

Registers are 32 bits wide at 16-bit word addresses. Addresses with bit 15 set
form the core window. The map is listed below. Reset values not given are zero.

============  ==================  ======  =============  ==========================================
Address       Name                Access  Reset          Fields
============  ==================  ======  =============  ==========================================
0x0000        ID                  RO      0x504D4253     "PMBS"
0x0001        VERSION             RO      0x00010000
0x0002        LAYOUT              RO      -              [9:0] records, [13:10] K, [15:14] types
0x0003        CONTROL             RW      0x00000001     [0] imaging enable, [1] internal trigger
0x0004        PING_PERIOD         RW      12800          internal trigger period in frames
0x0005        RANGE_SAMPLES       RW      4096           outputs sent per ping
0x0008        STATUS              RO      -              [0] link locked, [1] link PLL locked,
                                                         [2] link clock present, [3] bank commit pending
0x0009        LOSS_CAUSE          RW1C    0              sticky, one bit per loss event of section 3.3
0x000A        LOSS_COUNT          RO      0              loss events
0x000B        PACKETS_SENT        RO      0
0x000C        PACKETS_DROPPED     RO      0
0x000D        PING_COUNT          RO      0
0x0010-14     LANE_DELAY          RW      0              input delay taps of lanes 0-4
0x0015        LINK_PHASE          RW      0              link PLL phase steps
0x0020        SOURCE_MAC_HIGH     RW      0x00000200     MAC bytes 0-1
0x0021        SOURCE_MAC_LOW      RW      0x00000001     MAC bytes 2-5
0x0022        SOURCE_IP           RW      0xC0A80A02     192.168.10.2
0x0023        HOST_MAC_HIGH       RW      0x0000FFFF
0x0024        HOST_MAC_LOW        RW      0xFFFFFFFF
0x0025        HOST_IP             RW      0xC0A80A01     192.168.10.1
0x0026        BEAM_PORTS          RW      0x75307530     [31:16] destination, [15:0] source (30000)
0x0027        REGISTER_PORT       RW      30001
0x0400-05FF   TRIM                RW      see 4.2        element ``e``: ``0x0400 + 2e`` real, ``+1`` imaginary
0x8000-9FFF   WEIGHT              RW      generated      ``{bank, zone[3:0], phase, k[6:0]}``, ``{Q, I}``
0xA000-A3FF   GAIN                RW      generated      ``{bank, index[8:0]}``, [15:0]
0xA400-A41F   ZONE_EDGE           RW      generated      ``{bank, zone[3:0]}``, [15:0]
0xA800        BANK_CONTROL        RW      0              [0] active bank (RO), [1] commit pending (RO),
                                                         write [8] = 1 to commit
0xA801        BANK_REJECTS        RO      0              rejected weight-store writes
============  ==================  ======  =============  ==========================================

10.1 Register Access
--------------------

Register access uses UDP port ``REGISTER_PORT``. A request carries a session
number, a sequence number and up to 128 operations, which are executed in
order. The reply returns the session and sequence numbers and one result per
operation. All fields are big-endian. The request layout is listed below.

========  =====  ==============================================================
Byte      Size   Field
========  =====  ==============================================================
0         4      session number, chosen at random when a client starts
4         4      sequence number
8         2      operation count ``n`` (1 to 128)
10        2      zero
12 + 8i   1      operation: 1 read, 2 write
13 + 8i   1      zero (request), status (reply: 0 done, 1 rejected, 2 bad address)
14 + 8i   2      word address
16 + 8i   4      write data (request), read data or written data (reply)
========  =====  ==============================================================

A request is a repeat only when its source address, source port, session
number and sequence number all match the last request executed. A repeat
gets the stored reply and is not executed again. Any other request is
executed, so a restarted client with a new session number is never mistaken
for a repeat. Register access is not part of this release.

11. Clocks and Resets
=====================

The clock domains are listed below.

==============  ==========  ========================================================================
Domain          Frequency   Source
==============  ==========  ========================================================================
clk_proc        73.728 MHz  PLL from the 24.576 MHz oscillator, VCO 589.824 MHz divided by 8
clk_ref         16.384 MHz  same PLL, VCO divided by 36, driven to the front end
clk_link        73.728 MHz  forwarded clock through the link PLL
clk_eth_tx      125 MHz     PLL from the 25 MHz oscillator, with a 90 degree copy for TXC
clk_eth_rx      125 MHz     PHY receive clock
clk_sdram       100 MHz     same PLL as ``clk_eth_tx``, with a shifted copy to the SDRAM clock pin
==============  ==========  ========================================================================

Each domain has its own synchronous, active-high reset (``rst_proc``,
``rst_link`` and so on), released by its PLL lock through a reset
synchronizer. ``rst_link`` is also asserted while the link clock is missing or
the link PLL is unlocked, and by nothing else.

A reset on either side of a clock crossing resets both sides through a reset
handshake. Both ports stay not ready until both sides are out of reset, so no
transfer is accepted and no stale entry survives. The outcome of each reset
alone is listed below.

==============  ================================================================================
Reset           Outcome
==============  ================================================================================
rst_link        the link FIFO empties, a loss event flags the ping in progress
rst_eth_tx      queued packets are dropped and counted in PACKETS_DROPPED
rst_sdram       a running capture or replay is aborted with a status code
rst_proc        ping timing restarts, the ping in progress is not sent, registers take reset values
==============  ================================================================================
