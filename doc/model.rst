..
   ===========================================================================
   model.rst : bit-exact model and generated tables
   ===========================================================================

###########################################
parmacety-mbs Bit-Exact Model
###########################################

1. Design
=========

The bit-exact model is the Python package ``parmacety`` in ``model/``. It uses
NumPy only and computes every value that the receive image sends, from the
frames that the front end and the host sent. It covers the lane frame and its
CRC, the fs/4 mix, the decimating filter, the trims, the output-period rule,
ping flagging, the beam sums of both variants, the magnitude, the time-varied
gain, the bearing phase, the beam packets and their Ethernet, IPv4 and UDP
framing, the register map with the outcome of every request, and the register
replies and ARP and echo answers. The model also designs the filter taps, the
weights, the zone edges and the gain table, and writes them as the memory
files in ``rtl/mem``.

The package modules are listed below.

=================  =============================================================
Module             Content
=================  =============================================================
``tables``         filter, weight, zone-edge and gain design, focus-loss rule
``link``           CRC-16/CCITT-FALSE, lane frame encode and decode
``datapath``       mix, filter, rnd16, trims, beam sums, magnitude, gain
``bearing``        half-aperture outputs, CORDIC angle, bearing phase, error bound
``timing``         output-period rule, ping descriptors, flagging
``packets``        beam and ping status payloads, Ethernet frames, FCS
``registers``      register map, bank state, outcome of every operation
``host``           host frames of a case, register, ARP and echo answers
``exchange``       host frames executed in order, answers and settings in time
``weightset``      weight sets that a case loads through register writes
``stimulus``       ``plan.txt``, ``echo.bin`` and ``host_frames.bin``
``check``          comparison of ``packets.bin`` and ``host.bin`` with the model
``emulate``        jitter-free front end, host and image, used by the checker tests
=================  =============================================================

The commands below regenerate the memory files, check them against the
committed ones and run the model tests. All run from the repository root.

=====================  ===================================================================
Command                Action
=====================  ===================================================================
``make mem``           ``python3 model/generate_mem.py --out rtl/mem``
``make mem-check``     regenerates into ``build/model/mem`` and fails on any difference
``make model-test``    ``pytest -q model/tests``
=====================  ===================================================================

2. Array and Weights
====================

The array radius of 76.4 mm is an assumption of the specification. Element
``i`` lies at angle ``(i + 0.5) x pi/256`` and the beam of step phase ``p``
whose arc starts at element 0 looks at ``(64 + p/2) x pi/256``. Because the
arc slides around the circle, one weight set per zone and step phase serves
every beam.

The weights focus by phase only, for a narrowband signal at 800 kHz and a
sound speed of 1,500 m/s. For a focus range ``F`` the weight of arc element
``k`` is

``w[k] = round(32766 x a[k] x exp(j k0 (d[k](F) - F)))``

where ``d[k](F)`` is the distance from element ``k`` to the focus on the beam
axis and ``k0`` the wavenumber. The far-field set uses ``-R cos(psi - theta[k])``
in place of ``d[k] - F``. The amplitude taper is a cosine on a pedestal,
``a[k] = 0.7 + 0.3 cos(2 pi (k - 63.5) / 128)``, which falls to 0.40 (-8.0 dB)
at the arc ends. Every weight satisfies ``|w| <= 32,767``. Unused zones hold a
copy of the far-field set, and both banks hold the same tables.

3. Decimating Filter
====================

The 32 taps come from a weighted least-squares fit of a linear-phase
(symmetric) response, with a stopband weight of 10 against the passband. The
half taps are rounded to 18 bits and the ones with the largest rounding error
are nudged by one LSB, so the sum is exactly 131,072. The achieved figures,
evaluated on the quantized taps at 8,193 points from 0 to 64 kHz, are listed
below.

=============================  ==============  ==============
Figure                         Achieved        Required
=============================  ==============  ==============
Passband ripple, 0-20 kHz      0.0006 dB       0.1 dB
Stopband, 44-64 kHz            91.2 dB         70 dB
Tap sum                        131,072         131,072
Largest tap                    58,068          131,071
=============================  ==============  ==============

The first half of the taps is listed below. The second half mirrors it.

======  ======  ======  ======  ======  ======  ======  ======
h[0]    h[1]    h[2]    h[3]    h[4]    h[5]    h[6]    h[7]
-12     -10     75      66      -273    -255    754     743
h[8]    h[9]    h[10]   h[11]   h[12]   h[13]   h[14]   h[15]
-1741   -1828   3619    4142    -7424   -9996   19608   58068
======  ======  ======  ======  ======  ======  ======  ======

4. Zone Edges
=============

4.1 Loss Rule
-------------

The loss of a zone at a range is the peak response to a point target on the
beam axis, with the quantized weights of the zone, against the response with
exact focus at that range and the same taper. Output ``c`` sees targets from
``c - 0.5`` to ``c + 0.5`` samples, whose range follows
``(c - 7.75) x 11.72 mm`` and so includes the filter delay. The rule holds when
the loss stays at or below 1 dB at five points across every such window beyond
0.5 m, at both step phases, for every output up to ``c`` = 8,191.

4.2 Design
----------

The edges are found from the far field inward. The far-field zone starts at
the first output from which it meets the design limit. Each nearer zone takes
the focus that reaches lowest while still covering up to the next edge. The
number of zones is the smallest that meets a design limit of 0.75 dB, which
leaves a margin of 0.25 dB for effects that the narrowband model leaves out
(pulse bandwidth, element directivity). The limit is then lowered, by
bisection, to the lowest value that keeps that number of zones, which spreads
the margin over all zones.

The resulting table is listed below. Zone 0 also holds every output short of
0.5 m. Beyond 0.5 m the zones widen outward.

======  ============  ==============  ==========  ===============
Zone    First ``c``   Range (m)       Focus (m)   Worst loss (dB)
======  ============  ==============  ==========  ===============
0       0             below 0.624     0.556       0.52
1       61            0.624-0.847     0.712       0.53
2       80            0.847-1.362     1.036       0.53
3       124           1.362-3.940     2.007       0.54
4       344           above 3.940     far field   0.54
======  ============  ==============  ==========  ===============

The worst loss beyond 0.5 m is 0.54 dB. A coarse table with one near zone
(edges 0 and 124, with the 2.007 m and far-field sets) loses 7.9 dB and is
rejected by the model tests.

5. Time-Varied Gain
===================

The default gain compensates one-way spreading and two-way absorption from
1 m outward. Entry ``i`` is evaluated at the range ``r`` of output
``16 i + 7.5``:

``g[i] = min(65535, round(1024 x 10^((20 log10(r) + 0.4 (r - 1)) / 20)))``

with ``r`` taken as 1 m below 1 m (absorption 0.2 dB/m). Sample entries are
listed below. Entry 124 (23.3 m) and all later entries are saturated at
65,535. With ``g`` = 1,024 the detected value is the magnitude divided by 64,
so an element amplitude of 18,000 at 0.55 m gives about 21,000, well below
saturation.

=======  ============  ==========  ======
Entry    First ``c``   Range (m)   Gain
=======  ============  ==========  ======
0        0             0.0         1,024
6        96            1.12        1,155
10       160           1.87        1,996
20       320           3.75        4,354
50       800           9.37        14,112
100      1,600         18.75       43,469
=======  ============  ==========  ======

6. Magnitude and Bearing Phase
==============================

6.1 Magnitude
-------------

The model tests check the magnitude bound of the specification, section 7.4,
in three steps, listed below.

=============================  ==========================================================
Test                           Check
=============================  ==========================================================
Ratio before truncation        ``max(a, a - a/8 + b/2)`` lies between 0.970 and 1.008 of
                               the exact value at 200,001 angles from 0 to 45 degrees
Bound over angles              ``0.970 r - 0.5 <= m <= 1.008 r + 0.875`` at 200,001
                               angles on circles of radius 4,000, 650,000 and 8,000,000
Bound near zero                the same bound for every ``(B_I, B_Q)`` in -512..512
=============================  ==========================================================

A further test shows that the coarser ``a + (b >> 1)`` fails the bound, so
the check is seen to fail on a wrong formula.

6.2 Bearing Phase Error
-----------------------

The module ``bearing`` forms ``theta``, ``A'``, ``B'`` and ``p`` of the
specification, section 7.7, in integer NumPy, and ``datapath.beam_outputs``
gives the type 0 and type 1 records of every beam. Angles are counted in
binary angle units (BAU) of 2 pi / 65,536 rad.

The angle error of ``theta`` has three sources. The twelve steps leave a
residual of up to ``atan(2^-11)``, which is 5.1 BAU, and the rounded step
angles add up to 1.9 BAU. The truncation of ``y >> i`` and ``x >> i`` in
every step adds an error that grows as the scaled vector gets shorter. Step 1
shifts every nonzero input until the larger part is 12 bits long (2,048 to
4,095 or -2,049 to -4,096), so the scaled vector has a length ``r`` of at
least 2,048. A shift to the left is exact and keeps the angle, so the CORDIC
sees only the 3 x 2^24 vectors with a 12-bit larger part, and the model test
runs every one of them. The error satisfies

``|e| <= 6 + 40,100 / r`` BAU,

where the largest ``(|e| - 6) x r`` found is 40,021. The worst error of these
vectors, and so of every nonzero input in -4,096..4,095, is 24.39 BAU
(0.13 degrees), at (-172, -2,169).

When step 1 shifts to the right, each part of the scaled vector lies less
than one LSB below the input divided by ``2^(L - 12)``, which turns it by at
most ``asin(sqrt(2) / r)``. This adds up to 14,752 / r BAU. The bound
``E(v)`` of one vector is the sum of these terms. It is largest at
``r`` = 2,048, with 25.6 BAU for an input of 12 bits or fewer and 32.8 BAU for
a longer one. The error of ``p`` against the exact phase of ``A' x conj(B')``
is at most ``E(A') + E(B')``, which comes to 65.6 BAU (0.36 degrees) for
every pair of nonzero half sums. The zero vector has ``theta`` = 0 and no
phase, so pairs holding one are left out of the bound. Note that (-1, 0),
(0, -1) and (-1, -1) are not zero vectors. They enter the steps as
(-4,096, 0), (0, -4,096) and (-4,096, -4,096) and are held to the bound.

The tests of ``model/tests/test_bearing.py`` and their results are listed
below.

===================================  ===================================================
Test                                 Check and result
===================================  ===================================================
``test_scaling_keeps_13_bits``       step 1 on parts from 0 and -1 to the 25-bit
                                     extremes: both parts in -4,096..4,095, the larger
                                     12 bits long for every nonzero input
``test_small_vectors_keep_their_``   every vector with parts in -64..63 is scaled by an
``angle``                            exact power of two and gets the ``theta`` of its
                                     scaled vector
``test_angle_bound_and_range_``      all 3 x 2^24 scaled vectors: error within the
``exhaustive``                       bound, worst 24.39 BAU at (-172, -2,169), and
                                     ``|x|``, ``|y|`` at most 9,540 through the steps,
                                     reached at (4,095, -4,096), within 15 bits signed
``test_angle_of_random_long_``       2 x 10^6 random inputs with parts of 25 bits signed
``inputs``                           (seed 5): every error within the bound, worst
                                     23.1 BAU, RMS 4.3 BAU
``test_near_zero_vectors``           (0, 1), (-2, 1), (-1, 0), (0, -1), (-1, -1) and
                                     (100, -1) within the bound of their exact angle,
                                     ``theta`` = 0 for (0, 0) only, ``p`` of zero
                                     vectors
``test_phase_sweep_of_angle_and_``   200,000 pairs at 65,536 angles and radii from 1 to
``magnitude``                        1.6 x 10^7: every error within the bound, at most
                                     0.70 of it, worst 28.0 BAU (0.15 degrees), RMS
                                     5.9 BAU, and 6.2 BAU for half sums of 2^20 or more
``test_phase_near_zero``             every vector with parts in -8..8 against small,
                                     large and extreme vectors
``test_phase_at_the_extremes_of_``   all pairs of the 24-bit and 25-bit extremes, 0, -1,
``the_parts``                        1 and values next to a change of ``L``
``test_turn_by_pi_exact``            steps 2 and 3 give ``theta(-x0, -y0) + 0x8000`` for
                                     ``x0`` from -4,095 to -1 and every seventh ``y0``
``test_phase_records_of_the_``       ``beam_outputs`` against a direct complex sum of each
``beam_path``                        half aperture, both variants
===================================  ===================================================

The test ``test_bound_fails_on_wrong_variants`` shows that the bound check
fails on a step table shifted by one step and on a CORDIC without the turn by
pi. A table with ``T[11]`` one LSB high stays inside the bound and is found
only by the bit-exact comparison, which is how the checker and the core unit
testbench judge the RTL. The test ``test_bound_fails_on_the_old_normalization``
pairs the near-zero vectors with a long vector and shows that the bound check
fails when step 1 only shifts to the right, which leaves ``theta(0, 1)``
9.85 degrees and ``theta(-2, 1)`` 36.43 degrees off, and when ``theta`` is 0
for every vector with ``L`` = 0.

The angle unit of the RTL has its own Verilator testbench (``make
bearing-unit``, part of ``make units``), which feeds it one vector per cycle
and compares every angle with ``bearing.angle``. A left shift in step 1 keeps
the angle, but the RTL forms it with its own shifter, so the testbench also
runs short and long inputs at every ``L``. Its vector sets are listed below.

========================================================================  ==========
Vector set                                                                Vectors
========================================================================  ==========
Every vector in -4,096..4,095 with the larger part 12 bits long           50,331,648
The near-zero vectors of ``test_near_zero_vectors``                       7
Pairs of 0, -1, the 25-bit extremes and values next to a change of ``L``  19,600
Every vector with parts in -256..255                                      262,144
20,000 random vectors for each ``L`` from 1 to 24 (seed 1)                480,000
Random vectors with parts of 25 bits signed (seed 1)                      1,000,000
========================================================================  ==========

The testbench also checks that the angle of a single vector appears exactly
17 rising edges after the edge that takes it in, that the output holds while
the input is held, and that it never changes between rising edges. In the run
at fa4ca12 all 52,093,399 angles matched the model. The run took 31 s of
processor time, and the build 24 s more. A copy of the unit with ``T[11]`` = 6
fails on every nonzero vector, and a copy without the zero test fails on
(0, 0) alone (``make bearing-unit-faults``).

6.3 Bearing Slope
-----------------

A point target 100 m out along a direction near the axis of a beam is fed to
the beam sums of the 256-beam variant as a trimmed snapshot of amplitude
8,000, with the far-field weights. The bearing phase ``p`` against the offset
of the target from the beam axis is listed below for a beam of each step
phase (beams 128 and 129, test ``test_bearing_slope``). A positive offset is
a larger angle, toward higher element and beam numbers. The first half
aperture holds the lower element numbers of the arc (``k`` = 0 to 63).

=========================  ======  ======  ======  ======  ======  ======  ======  ======  ======
Offset (degrees)           -0.50   -0.35   -0.20   -0.10   0       0.10    0.20    0.35    0.50
=========================  ======  ======  ======  ======  ======  ======  ======  ======  ======
``p``, phase 0 (rad)       1.381   0.970   0.555   0.278   0.000   -0.278  -0.555  -0.970  -1.381
``p``, phase 1 (rad)       1.380   0.969   0.554   0.277   -0.001  -0.278  -0.556  -0.970  -1.382
Magnitude, phase 0 (dB)    -3.14   -1.49   -0.48   -0.12   0       -0.12   -0.48   -1.49   -3.14
=========================  ======  ======  ======  ======  ======  ======  ======  ======  ======

A target at a larger angle than the beam axis reaches the second half
aperture first, so ``p`` is negative. Within 0.2 degrees of the axis the
slope is -2.778 rad per degree at step phase 0 and -2.777 rad per degree at
step phase 1, and the test requires -2.78 after rounding for beams 0, 1, 128,
129 and 255. The 128-beam variant uses the step phase 0 weights and has the
same slope. Halfway between two beams of the 128-beam variant (0.35 degrees)
``p`` is 0.97 rad, so it stays well inside half a turn between adjacent beams
and tells on which side of the axis a target lies.

Further out ``p`` falls more slowly than the straight line and reaches -pi
at the first null of the beam, between 1.18 and 1.19 degrees from the axis.
There it wraps to +pi, because the two half sums are equal and opposite
where the whole aperture sums to zero. A target in the first sidelobe, which
peaks at about -20 dB near 1.55 degrees, therefore gives a ``p`` of the sign
of the other side of the axis. The curve of beam 128 beyond 0.5 degrees is
listed below (test ``test_bearing_wraps_at_the_first_null``, which checks
both step phases and both sides of the axis). The negative offsets mirror
it with the sign of ``p`` reversed.

=========================  ======  ======  ======  ======  ======  ======  ======
Offset (degrees)           0.80    1.00    1.10    1.18    1.19    1.30    1.55
=========================  ======  ======  ======  ======  ======  ======  ======
``p``, phase 0 (rad)       -2.184  -2.696  -2.942  -3.128  3.132   2.894   2.473
Magnitude, phase 0 (dB)    -9.05   -16.84  -24.54  -42.88  -43.67  -24.89  -19.93
=========================  ======  ======  ======  ======  ======  ======  ======

Within the main lobe ``p`` therefore tells the side of the axis without
ambiguity, and a sidelobe target is told apart only by its magnitude.

7. Top-Level Test Flow
======================

7.1 Stimulus
------------

``python3 -m parmacety.stimulus CASE --beams B --out DIR`` writes ``plan.txt``,
``echo.bin`` and ``host_frames.bin``. Each target reflects a Hann-shaped pulse
of 50 us at 800 kHz. The transmit path runs from the array centre to the
target and the receive path from the target to each element, so a target is
reported about ``R/2`` (38 mm) short of its nominal range. Gaussian noise of
the stated RMS is added, and the samples are rounded and clipped to 16 bits.

The ``host`` key of a case lists the frames that the host sends, in order.
Each entry has an ``at_frame``, the frame slot from which it may be sent, and
one of the kinds below.

===============  ========================================================================
Kind             Frames
===============  ========================================================================
``register``     one register request with ``session``, ``sequence`` and ``ops`` (or a
                 ``read_block``), optionally with a wrong ``count``, a client ``port``
                 or another destination port (``to_port``)
``repeat``       an earlier register request sent again unchanged, the previous one or
                 the last one with the ``session``, ``sequence`` and ``port`` given
``weight_load``  every write that loads a named weight set into one bank, split into
                 requests of up to 128 operations with rising sequence numbers
``arp``          an ARP request, by default for ``SOURCE_IP``
``ping``         an ICMP echo request of ``size`` data bytes, by default to
                 ``SOURCE_IP``
===============  ========================================================================

Every entry may set ``fcs_bad``, and every entry but a repeat may set
``from_mac`` and ``from_ip``. An entry of one frame may set ``release`` to a
domain (``proc``, ``link``, ``eth_tx``, ``eth_rx`` or ``sdram``). Once due, the
frame then waits for the next release of that domain's reset and starts on the
RXC byte that follows it. The model builds
the frames with the device addresses that earlier writes of the case have set.
``host_frames.bin`` holds them back to back from destination MAC to FCS, and
``plan.txt`` holds one line per frame:

``host <at_frame> <length> <after> <answer due> [release <domain>]``

where ``after`` is the index of the earlier frame whose answer must be seen
first (-1 for none) and ``answer due`` is 1 when the image must answer this
frame. A frame waits for the last answer due unless its entry sets ``wait``
to false. The PHY model of the testbench drives the frames on the RGMII
receive pins in RGMII-RXID timing at the ``phy_rx`` clock offset, with at least
12 idle bytes between frames, and logs each in ``host.bin``. A frame that
waits longer than 1,500 us for its answer (``--answer-timeout-us``) is an
error of the testbench, and it is then sent anyway.

The testbench reads the five domain resets through the public signals of
``tb/top/probes.vlt`` and logs every change in ``resets.txt`` (time in ps,
domain, new value). For a frame with ``release``, it records the RXC edge at
which the reset was seen released and requires the first byte of the frame
on the pins at the next edge. For ``rst_eth_rx``, which changes on RXC edges
only, that is the first edge at which the receive logic is out of reset, so
the frame is sampled in its first cycle. For the other domains the frame
starts within one RXC byte of the release. A frame that misses that byte, or
a release that never comes, is an error. A ``rxc_stop`` event stops RXC low
for its time between two host frames, from the first gap after its frame.

Three events act on a single data lane while the forwarded clock keeps
running. They are listed below. A fault is counted in bit times on the wire
from the start of its frame slot, whatever the skew of the lane, and every
frame whose content bits it meets on that lane carries error bit 4 (value
0x10) in ``sent.bin``.

===============  ==================================  =========================================
Event            Fields                              Lane
===============  ==================================  =========================================
``lane_stuck``   ``lane``, ``level``, ``frames``     held at ``level`` for ``frames`` frame
                                                     times
``lane_noise``   ``lane``, ``frames``                a random bit in every bit time for
                                                     ``frames`` frame times
``lane_offset``  ``lane``, ``ps``                    its data lag at the pins set to ``ps``
                                                     from the frame slot on
===============  ==================================  =========================================

A lane fault may set ``in_scan``, and the lane must then return while a
training scans, or the testbench fails. A ``lane_offset`` must come in the
frame slot in which a lane fault ends, or the checker refuses the case. All
five lanes faulty at once are a loss of all lanes with the clock running.

The testbench follows the eye training through the public signals of
``link_training`` and prints every training with its end and its result, the
scan point at which each faulty lane returns, and the distance of every lane's
sampling edge from the centre of its eye at the capture cell. In a case with
lane faults it fails a run in which a lane samples more than 0.5 ns from its
eye centre when the front end sends its last frame, the centre error of the
scan in the Timing Budgets, section 3.2, or in which a training is then still
running. It also logs every frame header that reaches ping timing in
``headers.txt`` (time in ps, frame counter, marker bit, loss bit).

A host entry may hold ``variant``, which maps ``128`` and ``256`` to fields
that replace its own in that variant. Cases use it for the length of a
request whose reply must leave at a chosen time behind the beam packets,
which differ between the variants.

The testbench writes ``cuts.txt`` in every run of the design. It holds a line
``header <ps> <header>`` for every frame header that reaches ping timing and
a line ``link <ps> <word>`` or ``replay <ps> <word>`` for every frame that the
link receiver or replay completes with zero words after a reset emptied its
FIFO, with the first zero word (1 to 128). The lines come from the public
signals of ``link_rx`` and ``sdram_client``.

A ``pll_unlock`` event of the ``eth`` domain may wait, with ``on``, for the
network settings acknowledge (``settings_acknowledged``) or for the end of a
frame's FCS (``fcs_end``). With ``fcs_end`` the PHY model predicts, from the
IPv4 total length or the ARP type, when the last FCS byte of the first frame
that starts after the event slot will have left the pins, and the unlock
follows that time by ``offset_ns`` (negative before it). The testbench waits
ten frames at most, because the packets of 128 beams leave in pairs eight
frames apart, and prints the offset that it reached. The event names the
``outcome`` that the frame must get: ``cut``, ``either`` or ``sent``.

7.2 Checker
-----------

``python3 -m parmacety.check --beams B --case CASE --dir DIR`` rebuilds every
ping from ``sent.bin`` and compares every Ethernet frame of ``packets.bin``
bit-exactly: headers, payload and FCS, with sequence numbers and IP
identification counted from 0. Every packet must also meet the latency limits
of the specification, section 8. A beam packet is timed from the end of the
newest frame of its first sample, and a ping status packet from the end of
the newest frame of the last output before the flag. Both are taken from the
send times in ``sent.bin``, so a link outage between two frames counts in
full. The checker prints one line per ping and per host frame, the worst beam
sample latency of the run (``latency: worst beam sample ...``), and a closing
line ``N passed, N failed``. It fails on a
missing, empty or truncated file, a frame flagged by the testbench, an
unexpected packet and a run in which no packet was checked.

Packets of type 1 are checked like those of type 0. Every group of samples
must arrive as a type 0 packet followed by a type 1 packet with the same ping
number, range index, sample count and flags, and the type 1 packet must come
before the type 0 packet of the next group. Both are compared bit-exactly
with the records of the model, both are timed against the 1 ms limit, and a
flagged ping withholds the open packet of both types. The IP total length of
every packet must stay within 1,500 bytes. Ping numbers must rise separately
in the type 1 packets and in the others, because a ping status packet handed
over at a silent link is queued between the two types of the open packet
(specification, section 8). The checker prints ``records: N packets of type
0 and N of type 1 exact against the model`` and fails a run that checks type
0 packets and no type 1 packet. The replay check compares the type 1 packets
of a replayed ping in the same way.

The tests of ``model/tests/test_phase_packets.py`` run the checker on
emulated runs whose type 1 packets are damaged, and it fails on every one of
them: all type 1 packets removed, all type 0 packets removed, one type 1
packet missing, an altered phase record, magnitudes sent as type 1, a type 1
packet ahead of its type 0 packet, another range, sample count or bank flag,
a type 1 packet 1 ms late, a type 1 packet above 1,500 bytes, the type 1
packet of a discarded open packet sent and a type 1 packet after the status
packet of its ping.

Case files count sync and event frames in frame slots. The checker recovers
the slot of every sent frame from the send times, because frames due during a
clock stop are not logged.

Which frames the image delivers is not fully known from ``sent.bin``, so each
loss source is given a window of sent frames in which its loss event registers
and in which frames may be lost. The windows are listed below.

======================  ===============================  ===========================
Loss source             Event registers                  Frames possibly lost
======================  ===============================  ===========================
Start of the run        frames 0-24                      frames 0-24
CRC, sync, counter      frame ``E - 1`` to ``E + 3``     ``E`` to ``E + 3``
Clock stop before E     frame ``E - 1`` to ``E + 8``     ``E`` to ``E + 8``
Link PLL unlock         from ``E - 1`` for the unlock    same
                        plus 8 frames
Marker missing          sync frame + 62 to + 68          none
Lane fault before E     frame ``E - 1`` to ``E``         none, from ``headers.txt``
======================  ===============================  ===========================

A ping with marker ``M`` and last frame ``L`` is clean when every window ends
before ``M - 70``. It is flagged when a window lies within ``M - 62`` to
``L - 3``, and the first flagged range index must then follow from the window.
For a lane fault, whose first frame delivered ``E`` is known, the bounds are
exact: the ping is clean when ``E`` lies before ``M - 64`` and flagged when it
lies within ``M - 64`` to ``L - 3``.
Any other overlap, and a marker frame that may be lost, makes the ping
ambiguous, which fails the run unless the case sets ``allow_ambiguous``.
Every ping after an ambiguous one is ambiguous too, because its ping number is
not known.

When a trigger gets no marker, the specification, section 5.2, counts the
marker-missing event against the first frame of the empty ping. The ping in
progress therefore ends early and clean at the frame before it, with its last
packet short. The checker requires that end to lie inside the marker-missing
window. It still also accepts the ping in progress flagged, with a ping status
packet whose range index lies inside the window, which the specification no
longer allows, so a passing case does not by itself show the order. In the
runs of case ``trigger_open`` the image ends the ping early with no status
packet, which the checker reports as ``flagged at range -``. The empty ping
itself must send exactly one ping status packet and no beam packet. A ping is
open, and not checked, when the run ends less than 1 ms after its last frame.

The front end stops sending at the end of the run, so the link falls silent
(specification, section 5.2). When the drain time exceeds 280 us, the last
ping must be flagged at the output after the last one formed and send its
status packet, or, when it is no longer sent, close its last packet short. A
drain time within 30 us of the 250 us silence makes that ping ambiguous. A
link outage in the middle of a ping is judged by the clock-stop window above,
and the status packet must meet the latency limit in real time.

A trigger whose wait for the marker sees no frame header for 36,864 cycles
of ``clk_proc`` starts an empty ping by time (specification, section 5.2).
The checker counts the wait from the sync edge, or from the latest header
after it, and allows two figures of the specification and no others. The
trigger follows the sync edge within three cycles of ``clk_proc``, two in
the synchronizer (specification, section 11.2) and one for the edge. A
header reaches ping timing within one frame time of its send time, because
frames are consumed from the link FIFO as they arrive, at most 564 cycles
apart (specification, section 2.2). A frame sent less than nine frame times
before the end of the wait, the clock-stop window above, leaves it open
whether the wait ended by time, and the ping is then ambiguous.

The empty ping takes the next ping number. It must send exactly one ping
status packet and no beam packet. The status packet carries range index 0
and flag bits 0 and 3 clear (Interface Specification, section 3.3). It must
not start on the wire before the earliest end of the wait, and it must leave
within 1 ms of the latest (specification, section 8). The ping in progress
ends with the last frame sent before the outage. The silent link flags it
from the output after the last one formed, or earlier when a loss window
reaches into its last frames, and its ping status packet must come before
that of the empty ping. When it is no longer sent, its last packet closes
short instead. The marker-missing event counts against the next frame
delivered, which is the first frame sent after the wait or, when the link
may lose that frame, any frame up to the end of its loss window. A ping
after the outage is therefore clean only when its 65 frames lie beyond that
window. A trigger after the first empty ping has started begins a new
wait, so it gives a second empty ping. A trigger during a wait starts that
wait again (specification, section 5.2), so the earlier trigger gets no
ping. The checker applies this to a wait that ends by time when the next
trigger comes three cycles of ``clk_proc`` or more before its earliest end,
and to a wait that ends at the 64th header when the next trigger comes more
than two frames before it. A trigger between these and the end of the wait
makes the ping ambiguous.

A lane fault with the forwarded clock running stops every frame, because a
frame is delivered only when all five lanes hold it, and the link then trains
until the lane returns. When the link delivers again is not known from the
case, so the checker takes it from ``headers.txt``. It matches every header to
the sent frame with its counter and marker sent before it and less than four
frame times earlier, and removes from the frames it plans with each run of
frames marked 0x10 and the frames after it up to the first one delivered. The
run then looks like a clock stop whose end is known. The first frame delivered
must carry the loss bit, and the loss event counts against it exactly, so a
ping with marker ``M`` is flagged from range 0 when that frame lies within
``M - 64`` to ``M``, and clean when it lies before. No marked frame may be
delivered, every frame after the first one delivered must be, and the marks
must be exactly those that the case events give. A case with lane faults must
send no host frame, so that the link is seen to recover without a register
write. The pings around the fault are then checked by the rules above: the
ping in progress is flagged and its ping status packet leaves within 1 ms of
the newest frame of its last output before the flag, and every trigger whose
marker frame the fault loses gets its empty ping.

For each fault the checker prints a line ``lane recovery: ...`` with the
frames that it corrupted, the time at which the lane returns, how many frames
later the first frame is delivered, and the first clean ping after the return
with the time from the return to its marker frame. The run fails when no ping
after the return is clean, or when a later ping fails or is flagged by the
fault.

The tests of ``model/tests/test_lane_faults.py`` run the checker on emulated
runs of cases ``lane_stuck_low`` and ``marker_retrigger``, in which the link
delivers again 20 frames after a lane returns, and fail them with the status
packet of the ping in progress removed or 800 us late, a ping after the first
clean one flagged, ``headers.txt`` missing, no header after the fault, a
header during the fault, a header missing after the recovery, the first header
after the fault without its loss bit, a fault mark that the case does not
give, and an empty ping for the first of two triggers, in the outage and with
the trigger line open.

The tests of ``model/tests/test_outage_trigger.py`` run the checker on an
emulated run of case ``outage_trigger`` and fail it with the status packet
of an empty ping removed, at another ping number, at range index 25 with
flag bit 0 set, 3 us before the end of a wait counted from the latest header
(where a wait counted from the trigger would have ended), 10 us before the
end of a wait counted from the trigger, more than 1 ms late, and ahead of
the status packet of the ping that the outage cut, and with that status
packet removed.

A frame cut by a reset is placed by the header logged before its first zero
word in ``cuts.txt``, matched to the sent frame with its counter as for lane
faults. The reset comes after that header, and bit 15 of the next header
counts against the cut frame as well as its own (specification, section
5.3), so the first output that holds the cut frame is flagged and none
before it. For a link reset of a RESET write that cut frame ``F`` of a ping
with marker ``M``, the first flagged range index must therefore be exactly
``ceil((F - M) / 2)``, and an earlier window of another source is cut off
there. A replay job cut by a reset must end with the status packet at that
range index of its ping. A case may set ``cut`` (``source``, ``output`` and
``words``), and it then fails unless exactly one frame of that source is cut,
its first zero word lies within ``words``, and it is the newest frame of the
output named, which must close a packet in the variant. This keeps a reset
aimed at a frame by a fixed request time from drifting out of its frame
unseen. The tests of ``model/tests/test_cut_rules.py`` fail the aim with the
first zero word one word early, the cut in another frame, no cut, two cuts
and no log, and check the exact flag window.

Each reset in ``resets.txt`` after power-up must have a cause in the case,
and each cause its reset: a ``pll_unlock`` event resets its domain (``eth``
resets ``clk_eth_tx`` and ``clk_sdram``), a ``clock_stop`` resets ``clk_link``,
a ``rxc_stop`` resets ``clk_eth_rx``, each within 20 us of its frame, and an
executed RESET write resets exactly the domains of its bits within 100 us of
the end of its request, for 0.86 to 0.93 us, each once. Resets of one domain
that requests close together ask for are matched to them in order. The
exchange check then holds each reset to the reply (section 7.3), and a retry
answered from the repeat store has no cause, so a reset that it causes fails
the run. The log is required when a case sends a
RESET write or stops RXC, and it is checked whenever it is present. A RESET
write to ``clk_link`` is treated as a link PLL unlock for its length, and a
RESET write to ``clk_proc`` or ``clk_eth_tx`` as a PLL unlock of that domain
with the times of the log.

A ``pll_unlock`` event of the ``proc`` domain resets ``clk_proc`` alone, and
one of the ``eth`` domain resets ``clk_eth_tx`` with ``clk_sdram``. The checker then requires ping numbers (after a
``clk_proc`` reset), packet sequence numbers and the IP identification to
restart at 0, accepts one frame cut with an error symbol per reset, and
requires flag bit 2 on the first packet after an Ethernet reset exactly when a
packet was lost or cut. Outside a window around each reset every packet must
match the model.

A beam or ping status frame that leaves whole may still end so close to a
``clk_eth_tx`` reset that the interface rule lets it count as sent or as
dropped: its last FCS byte leaves within three ``clk_proc`` cycles before the
reset asserts, or it leaves whole after it because the transmitter sees the
reset a cycle late. The checker takes the end of a frame half a byte time
before the time that the PHY model logs, and widens the three cycles by one
byte time (48.7 ns in all) for the skew of TXC against the output cells. For
such a frame flag bit 2 may be set or clear. An unlock aimed with ``fcs_end``
is judged by what it met. The frame is ``cut`` when the cut frame of the
reset started before it, ``either`` when the last whole frame ends within
48.7 ns before it, and ``sent`` otherwise. The outcome must be the one that
the case names, and a packet count read after the reset must be judged
(section 7.3). The checker prints one line ``aim: ...`` per aimed reset.

7.3 Host Traffic
----------------

The checker first compares ``host.bin`` with the planned frames. It then
executes the register requests in order of arrival against the register model,
with the bank state of the beam core, and expects every answer bit-exactly:
register replies with their status and data, repeats answered from the repeat
store, ARP replies and echo replies. Read data that the model cannot predict,
such as STATUS and the counters, are taken from the reply. A frame with a bad
FCS, another destination or a malformed request must get no answer, and an
answer that no host frame asked for fails the run. While a case sends host
frames, the IP identification must count every IPv4 frame sent, beam and ping
status packets, register replies and echo replies together, and the sequence
number only the beam and ping status packets.

The repeat store of the model keeps the last request and its reply of each
of four sessions, a session being the client address, client port and
session number. A request whose session and sequence number match an entry
is a repeat. It is answered with the stored reply and not executed. Every
request of a session, executed or answered from the store, makes its entry
the most recently used. An executed request replaces the entry of its
session, or when its session has none and four are kept, the entry used
least recently, so a retry of a replaced session is executed again. The host
model of the stimulus follows the same store in sending order, which decides
which frames are executed and so which resets a retry causes. A request that
the two take differently fails the run.

Every RESET write that is executed is answered, and every operation of its
request is executed before the domains reset. Each requested reset must
start after the last FCS byte of the reply has left, which is taken as one
byte time before the logged end of the reply, or after the ``clk_eth_tx``
reset that lost the reply, and within 1 us of it. The reply line of the
request names each delay (``rst_sdram ... us after the reply``). The
repeat store is kept through the requested resets, ``clk_proc`` included, so
the retry of a RESET write gets the stored reply and resets nothing (``no
second reset``). A PLL unlock of ``clk_proc`` clears the store. Register
access takes no request between the RESET write and its reset, so a request
that ends before the reset starts waits for it in the request ring. When the
reset is of ``clk_proc``, which empties the ring before register access can
take it, that request must get no answer. Otherwise it is executed after the
reset has started and its reply must end after that, or, after a
``clk_eth_rx`` reset, it may be lost, because register access may start it
before the handshake of the ring clears it. The replies to a request and its
retries are alike, so a reply that ends after a retry is taken as the
retry's whenever the request may be lost. After a requested ``clk_proc`` reset every
register but the tables takes its reset value in the model.

Across other domain resets the checker applies the rules of the Interface
Specification, section 6.7. A request whose reply has not left when
``clk_proc``, ``clk_eth_tx`` or ``clk_eth_rx`` is reset, a frame on the wire
when ``clk_eth_rx`` is reset, and a request ending in a ``clk_proc`` reset or
0.25 us after it may go unanswered. It then has no effect in the model,
except for a ``clk_eth_tx`` reset, after which it counts as executed. Every
other request must be answered. Replies are matched to requests by client
port, session and sequence, and a reply that overtakes an earlier one fails
the run.

Five reads are predicted in part. PACKETS_SENT and PACKETS_DROPPED count
the beam and ping status packets of the current ``clk_proc`` epoch. A read
executed between the end of its request and its reply must find PACKETS_SENT
between the number of frames whose FCS ended 0.25 us before the request and
the number that ended before the reply, less the frames that may count
either way, and PACKETS_DROPPED between the packets lost to the
``clk_eth_tx`` resets ended before the request and those lost to the resets
begun before the reply, plus those frames. A packet cut on the wire counts as
lost. Where one request reads both, their sum must lie between the frames
and losses so counted, because every packet handed to the transmitter counts
exactly once. A read across a ``clk_proc`` reset, or after a reset whose
window holds a ping that is not checked, is reported as not checked
(``counts: ...``). RX_FRAMES_BAD must lie between the number
of bad-FCS frames that ended 2 us before the request and the number that
ended before its reply, counted from the last ``clk_proc`` or ``clk_eth_rx``
reset. RX_FRAMES_DROPPED must read 0 before the first such reset. STATUS bit 3
must equal the commit-pending state of the model outside a swap window, and
bits 6 to 4 must read 011 in a case without an Ethernet PLL unlock or an RXC
stop.

The checker follows the register writes into the beam packets. Every ping is
formed with the bank and the tables in force at its start, and its packets
must name that bank in flag bit 0. Weight writes before a commit, rejected
writes after it and the swap at the next ping start are all checked, and a
write that may fall on either side of a swap is judged from the status in its
reply. The network settings and ``RANGE_SAMPLES`` are followed in time, and a
packet may carry any set of settings that can be in force when it starts.

Trim writes are followed into the beam records. An output whose decision
window lies after a write's window uses the new value, and one whose window
meets it may use the old or the new value of each part, so every combination
of the writes that meet the window is accepted (at most six writes, more
fail the ping). ``CONTROL`` is followed in time as well. An external sync
edge gives a ping only while ``CONTROL`` is 1, so a sync with imaging
disabled or the internal period selected raises no marker-missing event. An
output is sent only while bit 0 is set, and a packet that imaging stops may
close at any output within the window of the write. While bits 0 and 1 are
both set, two markers with no loss event between them must lie exactly
``PING_PERIOD`` frames apart (lines ``internal trigger: ...``).

The register writes are executed twice. A first pass without the bank swaps
gives the times of the ``CONTROL`` writes, from which the pings are planned,
and a second pass with the swaps of those pings gives every reply outcome.

The times at which the image acts on a register write are known only within
windows, which are allowances of the checker and not limits of the
specification. They are listed below. An output or a swap is placed against
the end of the frame after its newest frame.

============================  ===================================================================
Quantity                      Window
============================  ===================================================================
Answer                        within 1 ms of the end of its request, or of the answer before it
                              when requests queue
Register write in force       from the end of its request to 1 us after its reply
Output decision               from 1 frame before to 3 frames after the frame end, also for
                              the trims and ``CONTROL`` bit 0 that the output uses
Bank swap                     from 1 frame before to 4 frames after the frame end
============================  ===================================================================

A commit whose window meets that of a ping start, and a ``RANGE_SAMPLES`` change
within the decision window of an output, leave the outcome unknown. The first
fails the run, and the second makes the ping ambiguous. The model tests in
``model/tests/test_host.py`` damage emulated runs and show the checker failing
on a repeat executed again, a missing, extra, late or altered answer, a wrong
status, a skipped IP identification, an ignored setting, range limit or bank
swap, a partly loaded bank and a wrong bank bit. Those in
``model/tests/test_replies.py`` show it failing on an image with a store of
one entry (a kept session's retry executed again), with a store that never
replaces an entry (a replaced session's retry answered from the store), and
with one where a repeat is no use, on a RESET write unanswered, reset 0.3 us
before its reply has left or 2 us after it, on a retry that resets again, on
a request behind a requested ``clk_proc`` reset that is answered and one
behind a ``clk_sdram`` reset answered before it, on PACKETS_SENT one high, PACKETS_DROPPED
one low or high, a cut frame counted as sent, a frame 60 ns before a reset
counted as dropped and both counts taken for one frame, and on an aimed reset
that meets another outcome than its case names or has no count read after it. The emulator keeps the reset
trims and ignores ``CONTROL``, and the checker fails its run of case
``trim_control`` in the pings that the writes change.

7.4 Cases
---------

The committed cases are listed below. Each runs in both variants unless the
table says otherwise.

=====================  =======================================================================
Case                   Content
=====================  =======================================================================
``clean``              four checked pings of 90, 81, 64 and 59 outputs (every residue modulo
                       2 and 4), markers on both frame parities, three targets
``drift``              every clock drifted by 100 ppm, lane skew up to 64 bits, two checked
                       pings of 147 outputs reaching zone 3
``far_field``          one long ping whose open end reaches the far-field zone (output 344
                       and beyond), with targets in zone 3 and in the far field
``crc_clock_stop``     a CRC error in one ping and a 50 us clock stop in the next, then a
                       clean ping with no register write
``trigger_open``       one ignored trigger, so the marker is missing, then clean pings
``sync_counter``       a sync word error and a frame counter skip in separate pings
``link_unlock``        the link PLL unlocked for 5 us in two pings, then clean pings with
                       no register write
``ref_lost``           the link 1 % slow, so every ping is flagged by the frame-interval
                       check and sends its status packet
``reset_proc``         the ``clk_proc`` PLL unlocked for 5 us with packets in flight
``reset_eth``          the ``clk_eth_tx`` PLL unlocked twice for 5 us with a beam packet on
                       the wire
``registers``          reads of the shell and core registers, writes of ``RANGE_SAMPLES``,
                       ``BEAM_PORTS`` and the host address during imaging, repeats, a new
                       session and a new client port with the same sequence number, and a
                       request with a bad FCS
``register_status``    every status code of the map, a request of 128 operations, and
                       malformed or misaddressed requests dropped without a reply
``weight_load``        a whole 16-zone set loaded into bank 1 over many ping starts,
                       committed, writes to both banks rejected until the swap, and a
                       swap back after one weight of bank 0 is changed
``arp_ping``           ARP and echo requests from two clients during imaging, with those for
                       another address or with a bad FCS ignored
``mdio_host``          host reads and writes of PHY registers after the start-up table, a
                       command refused while one is pending, an absent PHY read, PHY_ADDRESS
                       written and read back, STATUS after the first poll, and the second
                       poll made at an address with no PHY, which STATUS shows as no link
``mdio_meet``          host commands aimed at the first start-up write and at the first
                       poll, each run after the frame it met, with a command refused
``mdio_link``          the link partner lost between the second and third poll, seen in
                       STATUS bits 7 to 9 and PHY_LINK_CHANGES
``mdio_reset_``        a RESET write of bit 0 aimed at data bit 48 of a host MDIO write,
``write``              and a command at the release of ``rst_proc`` refused
``mdio_reset_poll``    a RESET write of bit 0 aimed at data bit 48 of the first poll frame
``mdio_unlock``        the ``clk_proc`` PLL unlocked for 10 us during a host MDIO write,
                       then the PHY reset and the start-up table again
``mdio_eth_unlock``    the Ethernet PLL unlocked for 10 us during a host MDIO write, which is
                       abandoned and read back as cut, then the start-up table again
``outage_silent``      the forwarded clock stopped for 1.5 ms in a ping while no trigger
                       waits, so the ping is flagged by the silent link and its status
                       packet must leave within 1 ms of its last frame, then clean pings
``outage_trigger``     the forwarded clock stopped for 600 us in a ping from the frame
                       after a sync, so the marker frame is lost and the wait ends by time
                       from the latest header, and for 1.3 ms in another ping with two
                       syncs 80 frames apart inside it, each starting an empty ping by
                       time. Every ping in progress is flagged by the silent link first,
                       and the next ping with 65 clean frames is sent without a register
                       write
``trim_control``       pings limited to 60 outputs, trim writes in two pings, imaging
                       disabled in a ping and a sync ignored while it is off, the internal
                       period of 60 frames with a sync ignored, and the external sync again
``reset_eth_rx``       ``clk_eth_rx`` reset by a RESET write and by a 20 us RXC stop, with a
                       register request and an echo request in the first RXC cycle after
                       each release, and RX_FRAMES_BAD read before and after the resets
``reset_proc_``        ``clk_proc`` reset by a RESET write in mid-ping once its reply has
``register``           left, a written LANE_DELAY read back as 0 and a request at the
                       release
``reset_link_``        ``clk_sdram`` and then ``clk_link`` reset by RESET writes, with a
``register``           request at each release and the ping in progress flagged
``reset_eth_tx_``      ``clk_eth_tx`` reset by a RESET write whose reply leaves before it,
``register``           a request behind it whose reply waits across the release, a request
                       at the release, and a request sent at an Ethernet PLL unlock
``reset_eth_tx_fcs``   the Ethernet PLL unlocked 24 ns before, 14 ns after and 60 ns after
                       the FCS end of a beam frame (cut, either way, sent), with
                       PACKETS_SENT and PACKETS_DROPPED read between pings
``reset_bits``         256 beams only: a RESET write of each bit behind full beam traffic,
                       each answered before its reset and retried without a second reset,
                       requests behind the writes, the immediate retry of bit 0 lost with
                       the ring (trace R-9), and a RESET write retried after four other
                       sessions, executed again (trace R-10)
``register_``          five sessions sharing the store of four, retries of kept sessions
``sessions``           answered from it, retries of replaced ones executed again, a retry
                       behind another session's request (trace R-1), and a retry executed
                       afresh after a ``clk_proc`` PLL unlock (trace R-5)
``reset_proc_``        ``clk_proc`` reset twice by a PLL unlock released on the commit of a
``commit``             register request and of a host write record, both refused
``reset_eth_tx_``      ``clk_eth_tx`` reset by a PLL unlock released on the commit of an
``commit``             echo request, which gets no answer, after a readout of five records
``reset_eth_tx_``      ``clk_eth_tx`` reset by a RESET write in mid-readout with a readout
``readout``            word held across it, then ``clk_proc`` reset and a second readout
``reset_eth_tx_echo``  an echo answer on the wire or waiting in the answer ring when the
                       Ethernet PLL unlocks, taken as lost, then an answered request
``reset_proc_event``   a lane CRC error inside a 17 us ``clk_proc`` reset, its loss event
                       held across the release, then clean pings
``reset_proc_``        a host write packet of two records cut by a RESET write of
``hostwrite``          ``clk_proc`` 118 words into the first record, each record stored
                       whole or not at all, SDRAM_LAST_WHOLE read after the reset, and the
                       packet in its ring across the reset
``eye_training``       every lane sampling within 0.4 ns of a data edge at zero taps, lane
                       skews up to 575 bits, centred by training before the first ping
``lane_stuck_low``     lane 1 stuck low for 170 frames with the clock running, across two
                       syncs that each get an empty ping by time
``lane_stuck_high``    lane 3, skewed by 310 bits, stuck high for 160 frames across two syncs
``lane_noise``         lane 2 at random for 70 frames, the length of a ping, inside a ping
``lane_eye_moved``     lane 3 dead for 10 frames and back with its data half a bit later,
                       from 1.7 ns ahead of the other lanes to 1.7 ns behind
``lane_mid_scan``      lane 2 dead for 164 frames, so that every training fails, and back in
                       the middle of a scan, so that the training must be repeated
``lane_first_scan``    lane 2 dead for 36 frames and back in the middle of the first training
                       after the loss of lock, before any training has failed, so that
                       this training must be repeated too. At 23e5c37 it failed in both
                       variants, with lane 2 left 2,439 ps from its eye centre, and it
                       passes at 14c7e1c
``lane_all_lost``      all five lanes stuck low for 150 frames with the clock running and a
                       trigger waiting
``marker_retrigger``   two syncs 40 frames apart while all lanes are lost, and two syncs 30
                       frames apart while the trigger line is open, each pair giving one
                       empty ping
=====================  =======================================================================

7.5 PHY Management
------------------

The testbench holds a clause 22 PHY on ``phy_mdc``, ``phy_mdio`` and
``phy_reset_n`` (``tb/top/mdio.cpp``). It answers at one PHY address with the
registers listed below, and it is held at their defaults while
``phy_reset_n`` is low. Auto-negotiation takes 40 us in the model, and the
link comes up that long after the PHY reset, a restart or the return of the
link partner.

========  ===================  ============================================================
Register  Default              Behaviour
========  ===================  ============================================================
0         0x1140               bits 15 and 9 clear themselves, a restart or power-down takes
                               the link down
1         0x7909               bit 5 auto-negotiation complete, bit 2 link status, latched
                               low from the PHY reset and every link loss until read
2, 3      0x0D5E, 0x5C01       identifier of the model, read-only
4         0x01E1               read and write
5         0xC5E1 or 0          partner abilities once auto-negotiation is complete
9         0x0300               bits 15:8 read and write
10        0                    bits 13:12 with the link up, bits 11:10 the partner's
                               1000BASE-T full and half duplex once auto-negotiation is
                               complete
15        0x3000               read-only
========  ===================  ============================================================

The PHY drives each read bit 300 ns after the MDC rise, the latest that
clause 22 allows, and the line shows random levels in between wherever its
value changes. It samples every bit on the MDC rise, applies a write only
from a whole frame, and fails the run at once on any of the conditions below.
Bits of the preamble that nobody drives read as ones.

===========================  ===========================================================
Check                        Condition for a failure
===========================  ===========================================================
MDC                          period below 400 ns, high or low below 160 ns
Setup and hold               a bit that the FPGA drives changes less than 10 ns before or
                             after the MDC rise
Preamble                     a 0 after fewer than 32 ones; the write before it is named,
                             because those ones may have completed it
Start and operation          start bits other than 01, operation other than 01 or 10
Turnaround                   a write without 10 driven, a read with its first turnaround
                             bit driven by the FPGA
Contention                   the FPGA drives while the PHY may, from the first turnaround
                             bit of a read to 300 ns after its last rising edge
Cut frame                    no MDC rise for 1 us inside a frame, unless ``phy_reset_n``
                             falls first
Reset                        MDC high or MDIO driven while ``phy_reset_n`` is low, from
                             power-up or from 40.7 ns after it fell (Interface
                             Specification, section 2.4). Edges within that time are
                             part of the cut frame and ignored
===========================  ===========================================================

``mdio.txt`` logs every change of ``phy_reset_n`` and of the link, every frame
(end and start time in ps, operation, PHY, register, data, and ``whole``,
``absent``, ``broken`` or ``cut`` by a PHY reset), every assertion of
``rst_proc`` with the frame bit it met, and at the end the model's registers.
The testbench prints where each ``rst_proc`` lands in a frame. A host entry may
set ``mdio_bit`` (32 to 63), and its frame then waits for an MDIO frame to
reach that bit of its 64.

The checker reads ``mdio.txt`` whenever the run wrote it, so every case is
held to the rules below, with the rules of the Interface Specification,
section 6.8, and the times of the testbench build (2^10 cycles of PHY reset
and ready time, polls every 2^16 cycles). Times are allowed 1 us either way.

* After every rise of ``phy_reset_n`` the first frames are the writes of the
  start-up table in order, the first 13.9 us to 15.9 us after the rise and each
  within 5 us of the one before. A PHY reset may cut the run short.
* Every fall of ``phy_reset_n`` after power-up follows a PLL unlock of the case
  within 20 us and lasts at least 8.19 us, and every ``clk_proc`` PLL unlock
  has one.
* Every accepted MDIO_COMMAND write has its frame with the same operation,
  address, register and write data, starting within 2 us of the command, of
  the end of the frame in progress, or of the end of a start-up table that
  runs or waits for the PHY. A command is refused while one
  is pending or while a frame finishes across ``rst_proc``. A host frame cut by
  a PHY reset ends at the reset with MDIO_RESULT bits 30 and 28 set and the
  read data kept. The PHY model logs no frame for a preamble that its reset
  cuts, so the checker fails a host command cut there as a command without a
  frame. No case aims a PHY reset at a preamble.
* Polls read registers 1, 9 and 10 in turn, 2^16 cycles apart within four
  frame times, and the first follows the table or a ``clk_proc`` reset within
  that time. A group cut short by a reset is not judged.
* Every other frame fails the run.

STATUS bits 7 to 10, MDIO_RESULT and PHY_LINK_CHANGES are predicted from the
logged poll, host and table frames, and MDIO_COMMAND writes from the pending
state. A poll of register 1 that reads 0xFFFF gives no link and no
auto-negotiation. A host read of register 1, 9 or 10 at the polled address cannot be told
from a poll and is refused by the checker. The ``mdio`` key of a case sets the
PHY model and what the checker expects, as listed below.

=================  ===========================================================================
Key                Meaning
=================  ===========================================================================
``phy_address``    address of the PHY model, 1 by default
``partner``        link partner advertises 1000BASE-T full and half duplex, ``[1, 1]``
``link``           partner lost or back at a frame, ``{"frame": F, "up": false}``
``read_delay_ns``  time from the MDC rise to valid read data, 300 by default
``startup``        expected table as ``[PHY, register, data]`` rows, the default table if
                   absent
``registers``      PHY registers expected at the end of the run
``host_reads``     data of the host read frames, in order
``resets_in``      the kind of frame (``startup``, ``host write``, ``host read`` or ``poll``)
                   in which each ``clk_proc`` reset must land
``meets``          the kind of frame that each accepted command meets, or null
=================  ===========================================================================

The self-test of the testbench drives a start-up table, host reads and writes
and polls from its loopback top, and checks that the model catches MDC at
``clk_proc`` / 16, a write cut after four data bits, MDIO moved on the MDC rise,
a driven read turnaround, an access during the PHY reset, MDC stopped in a
frame, a 31-bit preamble and a frame held one cycle past the PHY reset bound,
and that read data driven 425 ns late are read wrong. The model tests in ``model/tests/test_mdio.py`` show the checker
failing on a missing, reordered or early table write, an unplanned frame, a
poll out of order or time, a PHY reset without a cause or too short, a
missing table after an unlock, a reset that lands between frames, wrong
final registers or host reads, a bad log, and wrong STATUS, MDIO_RESULT and
PHY_LINK_CHANGES reads, among them a host write cut by a PHY reset without
bit 28 or with its read data changed and an absent PHY shown with a link. Case ``fail/mdio_late_read`` must fail the check,
because read data 425 ns after the MDC rise come after the unit samples them.

8. Limits
=========

The model does not cover capture and replay, and the checker rejects a case
or a run that leaves its scope, as listed below.

==========================================  ==============================================
Not covered                                 Checker
==========================================  ==============================================
ARP or echo request lost to a domain        taken as lost for a ``clk_eth_tx`` reset that
reset                                       starts within 1 ms after the request and before
                                            any answer leaves, or that the request ends in
                                            or up to 250 ns after, and otherwise the run
                                            fails
A request lost to a reset while it writes   the write is taken as not done, except after a
                                            ``clk_eth_tx`` reset
A ``clk_proc`` reset with bank 1 active or  the run fails
a commit pending
More than six trim writes around one        the ping fails
output
Trims after a ``clk_proc`` reset            not modelled
Imaging enabled again within a ping         the ping is ambiguous
``RANGE_SAMPLES`` raised again in a ping    the ping is ambiguous
A link that returns within nine frame       the ping is ambiguous
times of the end of a marker wait
A trigger near the end of a marker wait     the ping is ambiguous
Frames lost after a lane fault              taken from the header log of the design
A lane fault case with host frames          the run fails
A domain reset during a full outage with    not modelled, the status packet of the empty
a trigger waiting                           ping is required
RX_FRAMES_DROPPED after a ``clk_proc`` or   taken from the reply
``clk_eth_rx`` reset
Two ``clk_proc`` or ``clk_eth_tx`` resets   the run fails, so a RESET write of bit 0 whose
less than 1 ms apart                        reply a ``clk_eth_tx`` reset loses (trace R-6)
                                            has no case
==========================================  ==============================================
