..
   ===========================================================================
   interface.rst : ports, packets and registers of parmacety_top
   ===========================================================================

####################################################
parmacety-mbs Receive Image: Interface Specification
####################################################

1. Design
=========

``parmacety_top`` meets the outside world at three interfaces. The front end
sends raw element frames over five LVDS lanes and receives the sample
reference and the transmit trigger. The Ethernet PHY carries beam packets and
ping status packets to the host over RGMII, together with register access and
the answers to ARP and ICMP echo requests. Host write packets arrive on it,
and readout will also use it. The SDRAM holds raw captures. The status outputs
show the state of the clocks and the link.

Both variants present the same ports, the same register map and the same
packet formats. The variant is seen only in the LAYOUT register and in the
records per sample and samples per packet of the beam packets.

The device resets the PHY, writes its start-up table to it and then polls its
link state over MDIO (section 2.4). The device starts with the reset values
of section 5 and the weight, gain and zone-edge tables loaded at
configuration, and every register, those of the PHY included, is reachable
through register access over Ethernet.

2. Ports
========

2.1 Port List
-------------

Every port of ``parmacety_top`` is listed below. The site of every pin is
given in the Pin Plan, section 4, which is generated from the LPF. Clock names
are those of the specification, section 11.

==============  ===  =====  ========  ====  ================  ===============================================
Port            Dir  Width  Standard  Bank  Clock             Meaning
==============  ===  =====  ========  ====  ================  ===============================================
osc_24m         in   1      LVCMOS25  6     -                 24.576 MHz reference of ``clk_proc`` and ``clk_ref``
osc_25m         in   1      LVCMOS33  2     -                 25 MHz reference of ``clk_eth_tx`` and ``clk_sdram``
fe_clk_p/_n     in   1      LVDS      7     -                 forwarded link clock, 73.728 MHz, 100 ohm termination
fe_data_p/_n    in   5      LVDS      7     ``fe_clk``, DDR   lanes 0 to 4, 147.456 Mb/s each, 100 ohm termination
fe_ref_p/_n     out  1      LVDS      7     ``clk_ref``       16.384 MHz sample reference
fe_trigger      out  1      LVCMOS25  7     ``clk_proc``      transmit trigger, high for 74 cycles (1.0 us)
rgmii_txc       out  1      LVCMOS33  0     ``clk_eth_tx``    125 MHz transmit clock, 90 degrees after the data
rgmii_txd       out  4      LVCMOS33  0     ``clk_eth_tx``    transmit data, bits 3:0 on the rising edge
rgmii_tx_ctl    out  1      LVCMOS33  0     ``clk_eth_tx``    TX_EN on the rising edge, TX_EN xor TX_ER on the falling
rgmii_rxc       in   1      LVCMOS33  0     -                 125 MHz receive clock, delayed by the PHY, ``clk_eth_rx``
rgmii_rxd       in   4      LVCMOS33  0     ``rgmii_rxc``     receive data, bits 3:0 on the rising edge
rgmii_rx_ctl    in   1      LVCMOS33  0     ``rgmii_rxc``     RX_DV on the rising edge, RX_DV xor RX_ER on the falling
phy_mdc         out  1      LVCMOS33  0     ``clk_proc``      MDIO clock, ``clk_proc`` / 32, low between frames
phy_mdio        io   1      LVCMOS33  0     ``clk_proc``      MDIO data, pulled up on the board
phy_reset_n     out  1      LVCMOS33  0     ``clk_eth_tx``    PHY reset, low for 2^21 cycles after a PLL lock
ext_sync        in   1      LVCMOS33  0     asynchronous      external sync, a rising edge requests a trigger
sdram_dq        io   32     LVCMOS33  1     ``clk_sdram``     data
sdram_dqm       out  4      LVCMOS33  1     ``clk_sdram``     data masks
sdram_a         out  13     LVCMOS33  2     ``clk_sdram``     address
sdram_ba        out  2      LVCMOS33  2     ``clk_sdram``     bank
sdram_cs_n      out  1      LVCMOS33  2     ``clk_sdram``     chip select
sdram_ras_n     out  1      LVCMOS33  2     ``clk_sdram``     command
sdram_cas_n     out  1      LVCMOS33  2     ``clk_sdram``     command
sdram_we_n      out  1      LVCMOS33  2     ``clk_sdram``     command
sdram_cke       out  1      LVCMOS33  2     ``clk_sdram``     clock enable
sdram_clk       out  1      LVCMOS33  2     ``clk_sdram``     100 MHz, 270 degrees (7.5 ns) after ``clk_sdram``
status          out  4      LVCMOS33  3     ``clk_proc``      status outputs (Pin Plan, section 6)
==============  ===  =====  ========  ====  ================  ===============================================

The idle states of the SDRAM and MDIO pins are listed in the Pin Plan,
section 5. ``fe_ref``, ``rgmii_txc`` and ``sdram_clk`` are driven by
output DDR cells from their PLL outputs, so they run from PLL lock and are not
stopped by any reset.

2.2 Front-End Link
------------------

Each lane carries the lane frame of the specification, section 3.1. Each lane
transfers two bits per ``fe_clk`` cycle, one at each edge, and the bit at the
rising edge is the earlier. The sync word may begin at either edge. Eye
training (specification, section 3.2) places the capture edges in the middle
of each lane's eye with the link PLL phase and the lane delay taps, so the data
may have any phase against ``fe_clk`` at the pins. Each lane must hold each bit
valid for at least 2.4 ns at its capture cell, which covers the setup and hold
of the cell, the PLL jitter and the centre error of training (Timing Budgets,
section 3.2). The eye centres of the five lanes, taken modulo one bit, must
lie within 3.2 ns of each other, and the lanes may be skewed by up to 575
bits.

``fe_ref`` is ``clk_ref`` driven out through an output DDR cell. The front end
derives its sample clock and ``fe_clk`` from it.

``fe_trigger`` is low while ``rst_proc`` is asserted. The front end sets the
transmit marker in the frame that it samples at the trigger.

2.3 Ethernet
------------

The PHY runs 1000BASE-T full duplex over RGMII. The transmit clock is the
90 degree copy of ``clk_eth_tx``, so its edges fall 2 ns after the data edges.
The PHY must therefore be set to the RGMII-RXID delay mode, in which it delays
RXC and adds no transmit delay. A PHY that also delays TXC samples TXD about
2 ns later still, at its next transition.

Every transmitted frame starts with seven bytes 0x55 and the start byte 0xD5,
is padded to 60 bytes before its FCS, and is followed by at least 12 bytes of
idle. A frame cut by a reset of its domain ends with one cycle of TX_EN and
TX_ER both high, so the PHY sends an error symbol.

RXD and RX_CTL pass delay cells set by RX_DELAY, 68 taps (1.70 ns) at
configuration and reset, which move the data against the RXC delay of the PHY and of the clock network
(Timing Budgets, section 5).

The receive path takes a frame, whatever the level of ``phy_reset_n``, after
any number of preamble bytes 0x55 and the start byte 0xD5. It judges every
frame against its copy of the MAC, the IP address and the ports, which it
takes from ``clk_proc`` between frames. Until the first copy after
configuration has arrived no frame is taken, and a frame whose preamble
starts earlier is ignored whole, without a count, and must be retried. The
copy arrives once ``rst_proc`` and ``rst_eth_rx`` are both released, in the
four-state run 0.14 us after ``rst_proc`` and 0.10 us after ``status[0]``
rose, and it is kept through every later reset. A PHY held in reset by
``phy_reset_n`` for 16.8 ms after the Ethernet PLL locks sends no frame
before it. A frame is good when its FCS is correct, no cycle of it
carries RX_ER and it holds at least 64 bytes from the destination MAC to the
FCS. Its destination MAC must be ``SOURCE_MAC_HIGH`` and ``SOURCE_MAC_LOW`` or
the broadcast address. Good frames addressed to the device are answered as
listed below, and every other frame is ignored without an answer.

=============================  =============================================  ===============
Frame                          Conditions                                     Answer
=============================  =============================================  ===============
ARP request                    section 3.7                                    ARP reply
ICMP echo request              section 3.7                                    echo reply
Register request               section 3.5                                    register reply
Host write packet              section 3.6                                    none
=============================  =============================================  ===============

Frames with a bad FCS, a receive error or fewer than 64 bytes are counted in
RX_FRAMES_BAD, and frames dropped for lack of room in the device in
RX_FRAMES_DROPPED (section 5.2). The in-band status that the PHY sends between
frames is ignored. RXC is monitored, and while it is missing the receive
domain is held in reset (specification, section 11.3).

2.4 PHY Management
------------------

``phy_reset_n`` is low for 2^21 cycles of ``clk_eth_tx`` (16.8 ms) after the
Ethernet PLL locks, and again after every lock of the processing PLL. MDC
and MDIO follow clause 22 of IEEE 802.3 and are registered in ``clk_proc``
at their pins. MDC runs only during a frame, and a frame takes 64 MDC periods:
32 ones of preamble, the start bits 01, the operation (01 write, 10 read),
the PHY address, the register address, the turnaround and 16 data bits, most
significant bit first. Frames may follow one another without a gap. The
timing at the pins is listed below in cycles of ``clk_proc``, counted from
the cycle in which MDIO changes.

=============================  ======  ========  ===========================================
Event                          Cycle   Time      Note
=============================  ======  ========  ===========================================
MDIO driven with the next bit  0       0 ns      325 ns after the previous rising edge of MDC
MDC rises                      8       108.5 ns  the PHY samples a written bit
MDC falls                      24      325.5 ns  high for 16 cycles, low for 16
read bit sampled               39      529.0 ns  one cycle before the next rising edge,
                                                 31 cycles (420.5 ns) after this one
=============================  ======  ========  ===========================================

In a read, the device releases MDIO from the first turnaround bit to the end
of the frame, and it drives MDIO again no earlier than 325 ns after the last
rising edge, when the PHY has released it. Between frames MDIO is released.
The Timing Budgets, section 9, derive the margins at the PHY.

The unit works in the three ways listed below, in order of priority. A frame
in progress is completed unless the PHY is reset, and the next frame is
chosen when it ends.

==========  =====================================================================
Use         Frames
==========  =====================================================================
start-up    the writes of the start-up table in order, after every rising edge of
            ``phy_reset_n`` and the PHY ready time of 2^23 ``clk_proc`` cycles
            (114 ms)
host        one read or write started through MDIO_COMMAND (section 5.3)
poll        reads of registers 1, 9 and 10 of the PHY at PHY_ADDRESS, one after
            another, every 2^16 ``clk_proc`` cycles (0.889 ms)
==========  =====================================================================

The start-up table holds up to 16 writes (PHY address, register, data) and
the polled PHY address. It is built from ``constraints/phy_startup.tsv`` into
``rtl/mem/phy_startup.hex`` and loaded at configuration. The default table is
listed below. It advertises 1000BASE-T full duplex and restarts
auto-negotiation. The RGMII-RXID mode of section 2.3 is a strap setting of the
PHY, because its register is vendor specific, and a board that needs a
register write for it gets its own table file.

=====  ===========  ========  ======  ===============================================
Entry  PHY address  Register  Data    Meaning
=====  ===========  ========  ======  ===============================================
0      1            9         0x0200  advertise 1000BASE-T full duplex
1      1            0         0x1340  auto-negotiation enabled and restarted, full
                                      duplex, 1000 Mb/s
poll   1            -         -       reset value of PHY_ADDRESS
=====  ===========  ========  ======  ===============================================

No frame is sent while ``phy_reset_n`` is low or the ready time runs. A PHY
in reset has lost its registers and ignores MDC, so a frame in progress when
``phy_reset_n`` falls is abandoned. MDC is low and MDIO released no later than
three cycles of ``clk_proc`` (40.7 ns) after ``phy_reset_n`` falls. The
synchronizer shows the fall within two cycles, counted from the fall, and the
output registers follow at the next rising edge. Until then MDC and MDIO may
still change, which the PHY in reset ignores. The bound holds while
``clk_proc`` runs, and the difference between the pin delays of
``phy_reset_n`` and of MDC and MDIO adds to it at the pins.

The PHY ready time and the poll interval are parameters of ``parmacety_top``
(``PHY_READY_LOG2`` and ``MDIO_POLL_LOG2``), as is the reset time
(``PHY_RESET_LOG2``). The top-level testbench builds with 2^10, 2^10 and 2^16.

3. Packets
==========

3.1 Ethernet, IPv4 and UDP
--------------------------

Every packet leaves as one Ethernet II frame carrying IPv4 and UDP. The header
fields that the device sets are listed below. Multi-byte fields are sent most
significant byte first.

====================  ===================================================================
Field                 Value
====================  ===================================================================
Destination MAC       ``HOST_MAC_HIGH``, ``HOST_MAC_LOW``
Source MAC            ``SOURCE_MAC_HIGH``, ``SOURCE_MAC_LOW``
EtherType             0x0800
IPv4 version, IHL     0x45, no options
DSCP, ECN             0
Total length          28 + UDP payload bytes
Identification        count of IPv4 frames sent, from 0 after ``rst_proc`` or ``rst_eth_tx``
Flags, offset         0x4000 (do not fragment)
Time to live          64
Protocol              17
Header checksum       computed
Source address        ``SOURCE_IP``
Destination address   ``HOST_IP``
UDP source port       ``BEAM_PORTS`` [15:0] (beam and ping status packets)
UDP destination port  ``BEAM_PORTS`` [31:16] (beam and ping status packets)
UDP length            8 + UDP payload bytes
UDP checksum          0 (not computed)
====================  ===================================================================

Register replies, echo replies and readout packets differ in their ports,
destination or protocol, as given in sections 3.5 to 3.7. The settings are
taken by the transmitter only between frames, so a frame never mixes two sets.
Section 6.3 gives the outcome of a change while packets are queued.

3.2 Beam Packet
---------------

A beam packet holds up to ``K`` range samples of one record type, where ``K``
is 2 for 256 beams and 4 for 128 beams. Records are 16 bits, in beam order
within each sample and with samples in range order. A magnitude record is the
detected value of the specification, section 7.5. The UDP payload begins with
the 16-byte header below.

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
               the previous packet was queued, [3] replay, [7:4] zero
10      2      record width in bits (16)
12      4      packet sequence number, one more for every packet sent
======  =====  ========================================================================

The records follow the header, ``sample count x BEAMS`` of them. A full
256-beam packet with ``K`` = 2 and a full 128-beam packet with ``K`` = 4 both
carry 1,024 bytes of records, so the UDP payload is 1,040 bytes and the IP
total length 1,068, below the 1,500-byte MTU.

A bearing phase record (type 1) is the phase of the first half aperture
against the second, 16 bits two's complement in units of 2 pi / 65,536 rad
(specification, section 7.7). Every sample of a period is sent in a packet
of type 0 and in one of type 1 with the same ping number, range index and
sample count, and the type 0 packet is queued first.

3.3 Ping Status Packet
----------------------

A ping status packet is sent once for every flagged ping. It has the header of
section 3.2 with type 2, sample count 0 and flag bit 1 set, and no records.
Bytes 4 to 7 carry the ping number and the range index of the first flagged
output of the ping, and flag bits 0 and 3 are those of that output. A ping
that starts during a link outage (specification, section 5.2) has no output
yet, so its status packet carries range index 0 and flag bits 0 and 3 clear.
A ping cut by a silent link carries the range index of the output that it
would have formed next, flag bit 0 of its latest output that reached the
packet builder, and flag bit 3 clear. When no output of it reached the
packet builder, range index 0 and flag bit 0 clear are sent, as for an empty
ping. A ping that is flagged only after its last sent output gets none.
Its UDP payload is 16 bytes, and its Ethernet frame is padded to the minimum
length.

3.4 Packet Stream
-----------------

The packet builder keeps one open packet per record type. A new packet starts
at output 0 of every ping, so the last packet of a ping can be short and never
holds samples of the next ping. A packet also closes short when its ping stops
being sent, because the range limit is reached or imaging is disabled.

Packets of each record type leave in ping and range order. A type 1 packet
follows the type 0 packet of the same samples, and a ping status packet
follows every type 0 packet of earlier pings. The order of a ping status
packet against the type 1 packet of the ping before it is free. When the
first output of a ping is flagged while the ping before it still has open
packets, the builder closes the open type 0 packet, queues the status packet
and only then closes the open type 1 packet, so the host must not take a
status packet as the end of the type 1 packets of the ping before.

A ping becomes flagged at the output given by the specification, section
5.3. The open packet that would hold the first flagged output is discarded
whole, in every record type, and no later packet of that ping is sent. The
ping status packet is queued instead. A silent link flags the ping in
progress at its next output in the same way, or closes the open packet short
when the ping is no longer sent (specification, section 5.2). Packets withheld from a flagged ping
are not counted in ``PACKETS_DROPPED`` and do not set flag bit 2.

A packet is dropped, counted in ``PACKETS_DROPPED`` and reported by flag bit 2
of the next packet queued in each of these cases:

* no slot of the output buffer is free at its first sample,
* it opens or closes while the reset handshake of the output buffer holds, or
* it is still queued, or cut on the wire, when ``rst_eth_tx`` empties the
  output buffer.

Every beam and ping status packet queued is counted once, in
``PACKETS_SENT`` or in ``PACKETS_DROPPED``. A frame counts as sent when it
leaves whole. The transmitter hands the frame back in the cycle in which the
output cell takes its last FCS byte, after which no reset can cut the frame,
and ``PACKETS_SENT`` follows in ``clk_proc`` after that byte has left the
output cell. A frame cut by ``rst_eth_tx`` ends with an error symbol and
counts as dropped. When ``rst_eth_tx`` asserts between two ``clk_eth_tx``
cycles before and three ``clk_proc`` cycles after the last FCS byte of a
frame has left, the return of the frame can be lost in the reset handshake.
Such a frame leaves whole but may be counted as dropped, and the next packet
then carries flag bit 2.

Packet sequence numbers count the beam and ping status packets actually sent.
The IP identification counts every IPv4 frame actually sent, register and echo
replies included, so it steps by more than one between beam packets while
the host sends requests. Both restart at 0 after ``rst_proc`` or
``rst_eth_tx``. Ping numbers restart at 0 after ``rst_proc`` only.

3.5 Register Access
-------------------

Register requests are sent to UDP port ``REGISTER_PORT`` at ``SOURCE_IP``. A
request carries a session number, a sequence number and up to 128 operations.
The reply is sent from the port to which the request was sent, to the source
MAC, address and port of the request. It has the layout and length of the
request, and its UDP checksum is 0. The layout is listed below, with all
fields most significant byte first.

========  =====  ==============================================================
Byte      Size   Field
========  =====  ==============================================================
0         4      session number, chosen at random when a client starts
4         4      sequence number
8         2      operation count ``n`` (1 to 128)
10        2      zero
12 + 8i   1      operation: 1 read, 2 write
13 + 8i   1      zero (request), status (reply)
14 + 8i   2      word address
16 + 8i   4      write data (request), read data or written data (reply)
========  =====  ==============================================================

The operation status codes are listed below.

======  ==================================================================
Status  Meaning
======  ==================================================================
0       done
1       rejected: write to a read-only shell register, or to a weight bank
        that is locked (section 6.1), an SDRAM command that is refused, or
        an MDIO command while the unit is busy (section 5.3)
2       bad address or operation code, no effect
======  ==================================================================

A request is executed only when all of the following hold, and it is
dropped without a reply otherwise:

* the frame is good and addressed to the device (section 2.3),
* the EtherType is 0x0800, the first IPv4 byte is 0x45, the fragment offset
  and the more-fragments flag are 0, and the header checksum is correct,
* the destination address is ``SOURCE_IP``, the protocol is UDP and the
  destination port is ``REGISTER_PORT``,
* the count ``n`` is 1 to 128, the UDP length is ``20 + 8n`` and the IPv4
  total length is ``40 + 8n``, and
* the request ring has room for it (specification, section 10.1).

The UDP checksum and the reserved bytes of a request are not checked. The
operations of a request are executed in order. A write reply returns the
data written, whatever the status. A read of a bad address, and an operation
with a bad code, return zero.

3.6 Readout and Host Write
--------------------------

Readout sends the records of a readout job (section 4.2) to ``HOST_MAC``
and ``HOST_IP``, with ``READOUT_PORT`` as UDP source and destination port.
Its Ethernet, IPv4 and UDP fields are those of section 3.1 otherwise, and it
takes the next IP identification. Host write takes packets of the same layout
sent to ``READOUT_PORT``. A packet holds whole records, and its payload is
listed below.

==========  ==========  ===============================================================
Byte        Size        Field
==========  ==========  ===============================================================
0           4           record number of the first record, counted from 0 within the job
4           4           SDRAM word address of the first record
8           2           record count ``r`` (1 or 2)
10          2           zero
12          520 ``r``   records, 130 words of 32 bits each, most significant byte first
==========  ==========  ===============================================================

A payload with two records is 1,052 bytes. Readout sends one record per
packet, so its UDP payload is 532 bytes, its UDP length 540 and its IPv4 total
length 560, and the frame is 578 bytes from the destination MAC to the FCS.
The output buffer forms the headers, and the SDRAM side hands over the payload
as 133 words of 32 bits, most significant byte first (section 6.6).

The receive path takes a host write packet into the host write ring only
when all of the following hold:

* the frame is good and addressed to the device (section 2.3),
* the EtherType is 0x0800, the first IPv4 byte is 0x45, the fragment offset
  and the more-fragments flag are 0, and the header checksum is correct,
* the destination address is ``SOURCE_IP``, the protocol is UDP and the
  destination port is ``READOUT_PORT``,
* the record count ``r`` is 1 or 2, the UDP length is ``20 + 520r`` and the
  IPv4 total length is ``40 + 520r``, and
* the host write ring has room for the whole payload.

The UDP checksum, the source port and the reserved bytes are not checked.
The ring holds the payload as 32-bit words, most significant byte first, and
a packet is committed to it only after its FCS has been checked, so a packet
is either taken whole or not at all. The outcome of every other packet sent
to the device is listed below.

===============================================  ============================================
Packet                                           Outcome
===============================================  ============================================
bad FCS, receive error or fewer than 64 bytes    dropped, counted as a bad frame
count ``r`` not 1 or 2, or a UDP or IPv4 length  dropped, counted as a bad frame
that does not match it
ring without room for the payload                dropped, counted as a dropped frame
destination port other than ``READOUT_PORT``     not a host write packet, judged as any other
                                                 frame (section 2.3)
fragment, IPv4 options, bad header checksum,     ignored, not counted
other destination address or MAC
``READOUT_PORT`` equal to ``REGISTER_PORT``      a frame that is a valid register request is
                                                 executed as one, any other is judged as a
                                                 host write packet
===============================================  ============================================

The ring holds 1,024 words, so three packets of two records (263 words each)
or seven of one record (133 words) wait in it at most. The SDRAM side accepts
a packet only when its first record number is the next of the host write job
and its address matches it. Any other packet is dropped there and counted in
``SDRAM_MISSED``.

3.7 ARP and ICMP Echo
---------------------

The device answers ARP requests for ``SOURCE_IP`` and ICMP echo requests to
``SOURCE_IP``, so that a host can find and test it. It sends no ARP request of
its own, because every packet that it originates goes to ``HOST_MAC``. The
requests that are answered are listed below.

=================  =====================================================================
Request            Conditions, in a good frame addressed to the device
=================  =====================================================================
ARP request        EtherType 0x0806, hardware type 1, protocol type 0x0800, address
                   lengths 6 and 4, operation 1, target protocol address ``SOURCE_IP``
ICMP echo request  EtherType 0x0800, first IPv4 byte 0x45, fragment offset and
                   more-fragments flag 0, correct header checksum, destination
                   ``SOURCE_IP``, protocol 1, ICMP type 8 and code 0, IPv4 total
                   length 28 to 1,500 (echo data up to 1,472 bytes)
=================  =====================================================================

Both answers go to the source MAC of the request and are padded to the
minimum frame length. The ARP reply has operation 2, ``SOURCE_MAC`` and
``SOURCE_IP`` as sender, and the sender addresses of the request as target.
The echo reply is an IPv4 frame with the fields of section 3.1, protocol 1
and the source address of the request as destination. Its ICMP message is
that of the request with type 0 and the checksum computed again, so the
identifier, sequence number and data return unchanged. The ICMP checksum of
the request is not checked. An echo reply takes the next IP identification,
and an ARP reply takes none.

4. Records
==========

4.1 Frame Stream
----------------

The link receiver delivers each frame to conditioning as 129 words of 32
bits, and SDRAM replay delivers its frames in the same form. The same
words are stored in a capture record. The frame words are listed below.

=======  ===================================================================================
Word     Content
=======  ===================================================================================
0        [31:24] frame counter, [23] transmit marker, [22:16] front-end status, [15] loss
         event since the previous header delivered, [14] replay, [13:0] zero
1-128    ``{x[2i+1], x[2i]}`` for word ``i + 1``, element ``2i`` in bits [15:0]
=======  ===================================================================================

The link receiver always sends bit 14 as 0. A frame cut by a reset of the
link FIFO is completed with zero words, and its bit 15 may be 0. The next
frame delivered then carries bit 15, which flags the cut frame as well
(specification, sections 5.3 and 9.1).

4.2 Capture Record
------------------

Capture writes each frame as a record of 130 words of 32 bits at
consecutive SDRAM word addresses. The record is listed below.

=======  ===================================================================
Word     Content
=======  ===================================================================
0        frame index, counting every frame delivered since ``rst_proc``
1        frame word 0 with bit 14 clear
2-129    frame words 1 to 128
=======  ===================================================================

The frame index wraps after 2^32 frames (9.3 hours). The SDRAM holds 129,055
records from word address 0.

5. Registers
============

5.1 Access
----------

Registers are 32 bits wide at 16-bit word addresses. Addresses with bit 15
set form the core window, which the shell passes to the beam core. All
registers lie in ``clk_proc``, and requests are executed one at a time. Unused
bits read as zero and are ignored on write. Every register except the WEIGHT,
GAIN and ZONE_EDGE tables takes its reset value at ``rst_proc``. MDIO_RESULT
bit 29 follows the PHY reset instead (section 6.7).

5.2 Shell Registers
-------------------

The shell registers are listed below. Reset values not given are zero.
Addresses not listed answer status 2.

=============  =================  ======  =============  ====================================================
Address        Name               Access  Reset          Fields
=============  =================  ======  =============  ====================================================
0x0000         ID                 RO      0x504D4253     "PMBS"
0x0001         VERSION            RO      0x00010002     release 1.2, [31:16] major and [15:0] minor number
0x0002         LAYOUT             RO      0x8900 (256),  [9:0] records per sample, [13:10] samples per
                                          0x9080 (128)   packet ``K``, [15:14] record types in use
0x0003         CONTROL            RW      0x00000001     [0] imaging enable, [1] internal trigger
0x0004         PING_PERIOD        RW      12800          [31:0] internal trigger period in delivered frames
0x0005         RANGE_SAMPLES      RW      4096           [15:0] outputs sent per ping
0x0006         RESET              WO      -              write 1 to reset one domain alone, section 5.3
0x0008         STATUS             RO      -              section 5.3
0x0009         LOSS_CAUSE         RW1C    0              section 5.3
0x000A         LOSS_COUNT         RO      0              loss events reported
0x000B         PACKETS_SENT       RO      0              frames sent whole (section 3.4)
0x000C         PACKETS_DROPPED    RO      0              packets dropped (section 3.4)
0x000D         PING_COUNT         RO      0              pings started, empty pings included
0x000E         RX_FRAMES_BAD      RO      0              frames received with a bad FCS, a receive error
                                                         or fewer than 64 bytes
0x000F         RX_FRAMES_DROPPED  RO      0              frames dropped because their ring was full
0x0010-0x0014  LANE_DELAY         RW      0              lanes 0 to 4, section 5.3
0x0015         LINK_PHASE         RW      0              section 5.3
0x0016         RX_DELAY           RW      68             section 5.3
0x0017         LINK_TRAINING      RW      0              section 5.3
0x0018         MDIO_COMMAND       RW      0              section 5.3
0x0019         MDIO_RESULT        RO      0              section 5.3
0x001A         PHY_ADDRESS        RW      table          [4:0] polled PHY address, 1 in the default table
0x001B         PHY_LINK_CHANGES   RO      0              changes of the polled link state, either way
0x0020         SOURCE_MAC_HIGH    RW      0x00000200     [15:0] MAC bytes 0 and 1, byte 0 in [15:8]
0x0021         SOURCE_MAC_LOW     RW      0x00000001     [31:0] MAC bytes 2 to 5, byte 2 in [31:24]
0x0022         SOURCE_IP          RW      0xC0A80A02     192.168.10.2
0x0023         HOST_MAC_HIGH      RW      0x0000FFFF     as ``SOURCE_MAC_HIGH``
0x0024         HOST_MAC_LOW       RW      0xFFFFFFFF     as ``SOURCE_MAC_LOW``
0x0025         HOST_IP            RW      0xC0A80A01     192.168.10.1
0x0026         BEAM_PORTS         RW      0x75307530     [31:16] destination, [15:0] source (30000)
0x0027         REGISTER_PORT      RW      30001          [15:0] UDP port of register access
0x0030-0x0036  SDRAM registers    -       -              section 5.5
0x0400-0x05FF  TRIM               RW      see below      element ``e``: ``0x0400 + 2e`` real, ``+ 1`` imaginary
=============  =================  ======  =============  ====================================================

A write to a read-only shell register has no effect and answers status 1. A
read of RESET returns 0.

Each TRIM word holds one part of the complex trim of the specification,
section 4.2, as an 18-bit two's complement value in bits [17:0]. A read
returns it sign-extended to 32 bits. The reset values are 65,536 (real) and 0
(imaginary) for every element.

5.3 Register Fields
-------------------

The bits of STATUS are listed below. STATUS is read in ``clk_proc`` through
synchronizers.

===  =======================  ====================================================================
Bit  Name                     Meaning
===  =======================  ====================================================================
0    link locked              all five lanes locked, no eye training running, link PLL locked
                              and link clock present
1    link PLL locked          lock output of the link PLL
2    link clock present       an edge of ``clk_link`` seen within the last 1 us
3    commit pending           BANK_CONTROL bit 1, the state that the beam core uses
4    Ethernet PLL locked      lock output of the Ethernet and SDRAM PLL
5    RXC present              an edge of RXC divided by 8 seen within the last 512 cycles
6    SDRAM ready              SDRAM_STATUS bit 3 (SDRAM side ready)
7    PHY link up              register 1 bit 2 of the last poll, 0 if it read 0xFFFF
8    auto-negotiation done    register 1 bit 5 of the last poll, 0 if it read 0xFFFF
9    1000 Mb/s full duplex    link up, register 9 bit 9 (advertised) and register 10 bit 11
                              (link partner 1000BASE-T full duplex) of the last polls
10   PHY set up               start-up table written since the last PHY reset
===  =======================  ====================================================================

STATUS bit 3 is taken from the beam core, so it is set in the cycle after the
commit write is accepted and cleared in the cycle of the swap. A poll of
register 1 that reads 0xFFFF is taken as no PHY at PHY_ADDRESS, because MDIO
is pulled up where no PHY answers, so bits 7 to 9 then read 0.

The bits of RESET are listed below. Writing 1 to a bit resets that domain
alone, and writing 0 has no effect. Several bits may be written at once, and
the bits of several RESET writes in one request are collected.

===  ==============
Bit  Domain
===  ==============
0    ``clk_proc``
1    ``clk_link``
2    ``clk_eth_tx``
3    ``clk_eth_rx``
4    ``clk_sdram``
===  ==============

A RESET write answers status 0 at once, and the operations after it in the
same request are executed before the reset, so they see the state before it.
Every request that writes RESET is answered. Its reset is applied when the
transmitter hands the reply slot back after the last FCS byte of the reply, or
after a reset of ``clk_eth_tx`` has cut the reply. The reply waits behind the
beam packets queued and the pause of section 6.6, so the reset follows the
request by the time that the reply takes to leave. Register access takes no
request meanwhile. Requests that arrive then wait in the request ring, and a
reset of ``clk_proc`` or ``clk_eth_rx`` empties the ring, so those are lost
and must be retried. The reply stays in the repeat store through every reset
that a RESET write requests, so a retry gets it and resets nothing (section
6.4). The pulse length and the outcome of each reset are given in the
specification, section 11.3.

LOSS_CAUSE holds one sticky bit per loss event of the specification, section
3.3, listed below. Writing 1 to a bit clears it.

===  ========================================================================
Bit  Loss event
===  ========================================================================
0    clock missing
1    link PLL unlocked
2    sync missing
3    CRC error
4    counter gap
5    FIFO overflow or link FIFO reset
6    marker missing
7    frame interval
===  ========================================================================

LOSS_COUNT counts loss event reports. Events that reach ping timing in the
same cycle count once. The loss bit of a frame header (section 4.1) carries
events already reported and is not counted again. The counters wrap at 2^32.

The link delay registers hold a written field beside fields that read the
state of the link, which are listed below. The state fields cross from
``clk_link`` and are at most a few microseconds old, and they read zero for
that time after ``rst_proc``. A phase is counted in
steps of 1/64 of the ``clk_link`` period after the configured phase, and a
delay in DELAYF taps.

==============  =======  ======  =============================================================
Register        Bits     Access  Meaning
==============  =======  ======  =============================================================
LANE_DELAY      [6:0]    RW      taps of the lane while LINK_TRAINING bit 0 is set
LANE_DELAY      [14:8]   RO      taps in use
LANE_DELAY      [31:16]  RO      eye map of the last training, bit ``k`` set when point ``k``
                                 was good
LINK_PHASE      [5:0]    RW      phase while LINK_TRAINING bit 0 is set
LINK_PHASE      [13:8]   RO      phase in use
RX_DELAY        [6:0]    RW      taps of the RGMII receive delay cells
RX_DELAY        [14:8]   RO      receive taps in use
LINK_TRAINING   [0]      RW      override: training off, lane taps and phase from the
                                 registers
LINK_TRAINING   [1]      W, RO   writing 1 starts a training, reads 1 while a training runs
LINK_TRAINING   [2]      RO      the last training found a good point on every lane and was
                                 applied (specification, section 3.2), 0 while a training runs
LINK_TRAINING   [15:8]   RO      trainings started since configuration, modulo 256
==============  =======  ======  =============================================================

Point ``k`` of an eye map lies 2k phase steps after the configured phase, with
every lane at 64 taps (specification, section 3.2). The taps and the phase in
use move one step every four cycles of their domain towards their new value.

The fields of the PHY management registers are listed below.

================  =======  ======  ==============================================================
Register          Bits     Access  Meaning
================  =======  ======  ==============================================================
MDIO_COMMAND      [15:0]   RW      data to write
MDIO_COMMAND      [20:16]  RW      PHY register
MDIO_COMMAND      [25:21]  RW      PHY address
MDIO_COMMAND      [28]     RW      1 write, 0 read
MDIO_RESULT       [15:0]   RO      data of the last host read that was not cut
MDIO_RESULT       [28]     RO      cut: the last host operation was abandoned at a PHY reset
                                   and had no effect, cleared when the next is accepted
MDIO_RESULT       [29]     RO      start-up table written since the last PHY reset (STATUS
                                   bit 10)
MDIO_RESULT       [30]     RO      done: set when a host operation ends, cleared when the next
                                   is accepted
MDIO_RESULT       [31]     RO      busy: a host operation is pending or the unit is not ready
================  =======  ======  ==============================================================

A write of MDIO_COMMAND starts one host operation and answers status 0, and a
read returns the last command accepted. While MDIO_RESULT bit 31 is set, a
write of MDIO_COMMAND has no effect and answers status 1. A host write and a
cut host operation keep the read data of MDIO_RESULT. The unit is not ready
while ``rst_proc`` is asserted and until the frame in progress at
``rst_proc`` has ended (section 6.7). PHY_LINK_CHANGES counts every poll of
register 1 whose link state (STATUS bit 7) differs from the one before, and
it wraps at 2^32. A write of PHY_ADDRESS takes
effect from the next poll frame.

5.4 Core Window
---------------

The core window registers are listed below. WEIGHT, GAIN and ZONE_EDGE are
memories loaded at configuration from the generated memory files, and they
keep their contents through ``rst_proc``.

=============  =============  ======  =========  ==================================================
Address        Name           Access  Reset      Fields
=============  =============  ======  =========  ==================================================
0x8000-0x9FFF  WEIGHT         RW      generated  address ``{bank, zone[3:0], phase, k[6:0]}``,
                                                 [15:0] real, [31:16] imaginary, two's complement
0xA000-0xA3FF  GAIN           RW      generated  address ``{bank, index[8:0]}``, [15:0] unsigned
0xA400-0xA41F  ZONE_EDGE      RW      generated  address ``{bank, zone[3:0]}``, [15:0] first output
                                                 ``c`` of the zone, 0xFFFF unused
0xA800         BANK_CONTROL   RW      0          [0] active bank (RO), [1] commit pending (RO),
                                                 write [8] = 1 to commit
0xA801         BANK_REJECTS   RO      0          [31:0] rejected weight-store writes
=============  =============  ======  =========  ==================================================

Other addresses of the core window answer status 2. A write to BANK_REJECTS,
or to BANK_CONTROL with bit 8 clear, has no effect and answers status 0.

5.5 SDRAM Registers
-------------------

The SDRAM registers are listed below. They lie in the SDRAM store, and
0x0038 to 0x003F answer status 2.

======  ================  ======  =====  ==================================================
Addr.   Name              Access  Reset  Fields
======  ================  ======  =====  ==================================================
0x0030  SDRAM_COMMAND     WO      -      [2:0] job code to start, or 7 to abort
0x0031  SDRAM_START       RW      0      [23:0] start word address
0x0032  SDRAM_COUNT       RW      0      [16:0] records
0x0033  SDRAM_STATUS      RO      0      [2:0] running job code, [3] ready, [11:8] status
0x0034  SDRAM_RECORDS     RO      0      records moved by the running or last job
0x0035  SDRAM_MISSED      RO      0      frames skipped (capture), underruns (replay),
                                         packets dropped (host write) in that job
0x0036  READOUT_PORT      RW      30002  [15:0] UDP port for readout and host write
0x0037  SDRAM_LAST_WHOLE  RO      see    record number of the last record written whole by
                                  below  the running or last capture or host write job,
                                         0xFFFFFFFF before its first
======  ================  ======  =====  ==================================================

The job codes are 1 capture, 2 replay, 3 readout and 4 host write. The jobs
are specified in the SDRAM Capture and Replay specification, section 4.
SDRAM_STATUS bit 3 is set while the SDRAM side is out of reset and
initialized and both crossing FIFOs are out of their reset handshake.
SDRAM_RECORDS counts the records written by capture and host write, the
frames delivered by replay and the packets sent by readout, each when its
last word has moved. A write of SDRAM_COMMAND with code 0, 5 or 6 has no
effect and answers status 1, and a read of it returns zero with status 0.

SDRAM_LAST_WHOLE counts a record when the SDRAM controller has taken its last
write, so it follows SDRAM_RECORDS of a capture or host write by about one
record. It reads 0xFFFFFFFF from the start command of a capture or host write
until the first record of that job is written, and it is 0xFFFFFFFF at
configuration. It has no other reset, so it keeps its value through
``rst_proc`` and names a record that the SDRAM side finishes after that reset
(section 6.7) about 0.2 us after it. A host that needs that value reads it in
a request after the one that found SDRAM_STATUS bit 3 set again. Writes still
held in the controller when ``rst_sdram`` resets it are lost, so after a job
that ended with code 4 the last record that it names may lack its last words
(SDRAM Capture and Replay specification, section 4.5). A record whose last
write the controller takes in the first cycle of ``rst_sdram`` is not counted.
A write of it answers status 1.

6. Shared Resources and Ordering
================================

6.1 Weight Banks
----------------

Each bank holds weights, gains and zone edges, and the beam sums of one period
use one bank. A commit write locks both banks until the swap. The swap takes
effect when the snapshot of output 0 of the next ping is committed to the core,
whether that ping is flagged or sent. A write is judged against the bank state
of the cycle in which the core takes it, and its reply status says which
outcome applied. The outcomes are listed below.

==========================================  ============================================================
Requests                                    Outcome
==========================================  ============================================================
write to the inactive bank, no commit       executed, status 0
pending
write to the active bank                    rejected, status 1, BANK_REJECTS counts it
write to either bank between a commit and   rejected, status 1, BANK_REJECTS counts it
the swap, or in the cycle of the swap
commit while a commit is pending            status 0, merged with the pending commit
commit after the swap                       a new commit, the banks swap back at the next ping
read of either bank at any time             executed, status 0, returns the stored word
==========================================  ============================================================

No trigger is issued while imaging is disabled, so no ping starts, a pending
commit waits and both banks stay locked. After ``rst_proc`` bank 0 is active
and no commit is pending, whatever was active before.

6.2 Trims
---------

Conditioning reads the real and the imaginary trim of an element in separate
cycles. A trim write during a period therefore takes effect in that period
either at once or from the next period, separately for each part, and the
order is free. From the next period the new value is always used. During the
512 cycles after ``rst_proc`` in which the trim store is rewritten with its
reset values, trim requests wait and are then executed.

6.3 Settings and Status Registers
---------------------------------

The outcomes where a register write meets the traffic that uses it are listed
below.

================================  ==================================================================
Registers                         Outcome
================================  ==================================================================
LOSS_CAUSE clear and a new event  the bit stays set
of the same cause in one cycle
network settings while packets    the new value applies from the next frame started, including
are queued                        packets already queued
device MAC, address or register   a received frame is judged against one set, taken between
port while frames arrive          frames, and the reply to the request that wrote them may carry
                                  the old or the new values
two network registers written     frames between the two writes carry the new value of one and the
by separate operations            old value of the other, so settings must be changed with imaging
                                  disabled and no packet queued
CONTROL bit 0 cleared in a ping   the open packet closes short and no later output is sent
CONTROL bit 0 set again in a      outputs formed after the write and below RANGE_SAMPLES are sent
ping                              again, the first packet starting at the first of them
CONTROL not 1 at an external      the sync gives no trigger, so no ping starts and no
sync edge                         marker-missing event is raised
RANGE_SAMPLES changed in a ping   applies from the next output formed
PING_PERIOD changed               compared at every frame header, so a value below the current
                                  count triggers at the next header
LINK_TRAINING bit 0 set during a  the training is abandoned, the lanes hunt again and the taps and
training                          phase move to LANE_DELAY and LINK_PHASE
LINK_TRAINING bit 0 cleared       a training starts within a few microseconds, and the link
                                  delivers no frame until it ends
LINK_TRAINING bit 1 written       ignored while a training runs, otherwise a training starts
LANE_DELAY or LINK_PHASE written  the taps or the phase move one step every four cycles, and a
with bit 0 set                    frame on the lanes may fail its checks and raise a loss event
LANE_DELAY or LINK_PHASE written  stored only, and used when bit 0 is set
with bit 0 clear
RX_DELAY changed while a frame    the receive taps move one step every four cycles, and the frame
arrives                           may fail its FCS and be counted as bad
CONTROL bit 0 or 1 changed        the frame count of the internal period is held at 0 until both
                                  bits are set
================================  ==================================================================

6.4 Register Requests
---------------------

Requests are executed one at a time in order of arrival, and the operations of
one request are never interleaved with those of another. A request is
executed only once it has been received whole with a good FCS, so a reset or
an error in mid-request never executes part of it.

A session is the source address, source port and session number of a
request. The repeat store keeps the last request executed and its reply for
each of four sessions. A request is a repeat when the store holds its
session with the same sequence number. A repeat gets the stored reply and is
not executed again, even when it arrives while the original is still
executing or behind requests of other sessions. Any other request is
executed, and its reply replaces the entry of its session. A restarted
client with a new session number is therefore never mistaken for a repeat,
and a request of a stored session with an older sequence number is executed
again.

The rules where sessions and resets meet the store are listed below.

=========================================  ==============================================================
Requests                                   Outcome
=========================================  ==============================================================
request of a fifth session                 executed, and it replaces the session used least recently,
                                           where every request taken, executed or answered from the
                                           store, counts as a use
retry of a session replaced in this way    executed again, so a session must retry before four other
                                           sessions have been used, or send requests whose repetition
                                           does no harm
retry of a request that wrote RESET        answered from the store and resets nothing, while its session
                                           is kept, also across the reset that it requested
PLL unlock of ``clk_proc``, configuration  the store is cleared, and every retry is executed afresh
other resets, RESET writes included        the store is kept
=========================================  ==============================================================

The rules of this section were checked in a Murphi model of the messages,
described in the specification, section 10.3.

6.5 Capture, Replay and Readout
-------------------------------

One SDRAM job runs at a time, so capture and replay never run together. A job
takes SDRAM_START and SDRAM_COUNT at its start command, so later writes to
them apply to the next job. The job status codes of SDRAM_STATUS are listed
below.

====  ===============================================================
Code  Meaning
====  ===============================================================
0     no job since reset
1     job running
2     job done
3     job aborted by the host
4     job aborted by an SDRAM reset
5     command rejected, a job is running
6     command rejected, count 0 or ``start + 130 x count`` above 2^24
7     command rejected, the SDRAM side is in reset or initializing
====  ===============================================================

The outcomes where commands meet a running job or a reset are listed below.
A command rejected with code 5, 6 or 7 answers register status 1, and an
abort answers status 0, also when no job runs. A start is
judged against codes 5, 7 and 6 in that order. A job runs from the command
write that starts it until its end message reaches ``clk_proc``.

=====================================  ===============================================================
Requests                               Outcome
=====================================  ===============================================================
start while any job runs               rejected, code 5, the running job continues
start with a bad count or range        rejected, code 6
start while ``rst_sdram`` is asserted  rejected, code 7
or the SDRAM is initializing
abort while a job runs                 the job ends, code 3, a replay returns to live frames, the
                                       frame, readout packet, capture record or host write packet
                                       in progress is completed first
abort while no job runs                ignored, the status is unchanged
abort after every record of the job    too late, code 2
has moved, before its end arrives
``rst_sdram`` during a job             the job ends, code 4, a replay returns to live frames, a
                                       frame or readout packet in progress is completed with
                                       zero words and not counted in SDRAM_RECORDS
``rst_proc`` during a job              the job stops, the status returns to 0, captured records
                                       survive, and a capture or host write record is written
                                       whole or not at all: one that the SDRAM side had started is
                                       finished, and SDRAM_LAST_WHOLE names the last one written
                                       whole
capture start                          records begin with the first frame whose header the link
                                       receiver delivers after the start message has entered the
                                       FIFO, three cycles after the command
host write packet, no host write job   released without effect, not counted
host write packet that is not the      dropped and counted in SDRAM_MISSED, also when its records
next of the job                        would pass SDRAM_COUNT
readout while beam packets queue       readout packets wait, beam packets are never delayed by them
=====================================  ===============================================================

The loss events of replay, among them every change between live and
replayed frames, are given in the specification, section 3.4.

6.6 Output Buffer
-----------------

The output buffer holds 16 slots of 1,024 bytes and a queue of 16 packet
descriptors for beam and ping status packets, and it sends them in the order
in which they were queued. A ping status packet takes a slot with no records.
Register replies have eight slots of their own, of which the repeat store
uses five, readout packets two readout slots of their own, and ARP and echo
answers wait in an answer ring of 2,048 bytes. The rules below hold between these shares:

* a beam or ping status packet is never dropped because of a reply, answer or
  readout packet,
* a reply, answer or readout packet starts only when no beam or ping status
  packet is queued, so it delays one by at most the frame already on the wire
  (1,538 bytes with preamble and gap, 12.3 us),
* replies, answers and readout packets take turns in a fixed rotation, and
  after each of them none of the three starts for as many byte times as it
  lasted, so together they use at most half of the link,
* one reply is in flight at a time and the next waits in the spare reply
  slot, and register access takes no further request until that reply can
  be queued, so no reply is dropped inside the device, and
* the readout stream is held while both readout slots are full, so no
  readout packet is dropped inside the device.

Requests wait in the request ring meanwhile. A register, ARP or echo request
that finds its ring full is dropped without an answer, and the host must
retry it. How a register reply of 128 operations (1,036 bytes) fits one slot
is given in the specification, section 8.1.

The SDRAM side hands each readout packet to the output buffer on the readout
stream in ``clk_proc``, listed below. A word is transferred in every cycle in
which ``readout_valid`` and ``readout_ready`` are both high, and the sender
holds the word until then. ``readout_ready`` is high at most every second
cycle, and it is low while both readout slots hold a packet and while the
reset handshake of the output buffer holds.

==================  ======  =====  ===============================================================
Port                Dir.    Width  Meaning
==================  ======  =====  ===============================================================
``readout_port``    in      16     ``READOUT_PORT``, taken between frames like the other settings
``readout_valid``   in      1      a word is offered
``readout_ready``   out     1      the word is taken in this cycle if ``readout_valid`` is high
``readout_data``    in      32     payload word of section 3.6, sent most significant byte first
``readout_last``    in      1      word 132, the last of the packet
``readout_cancel``  in      1      with ``readout_last``: the packet is dropped, its slot is reused
==================  ======  =====  ===============================================================

The share of replies, answers and readout is capped at half of the link time.
Beam packets of the 256-beam variant take 57 % of it with both record types,
and because they have strict priority the frame already on the wire is their
only wait. A readout frame lasts 586 byte times with its preamble. The pause
that follows it is 584 byte times, counted from the end of the frame, so it
covers the interframe gap. In the Ethernet unit case ``readout_format``,
readout packets with nothing else queued start every 1,172 byte times
(9.38 us), which adds two byte times for the registered frame choice and moves
520 bytes of records per packet, or 55.5 MB/s. During imaging the beam
packets take part of the pauses and the readout rate is lower. Capture writes
66.56 MB/s, so one second of capture is read out in about 1.2 s, which is
enough for calibration off line.

6.7 Resets
----------

The outcome of each reset on the ports and packets is given in the
specification, section 11.3. The rules for register requests and readout
packets are listed below.

======================================  ==============================================================
Event                                   Outcome
======================================  ==============================================================
``rst_proc`` with a request executing   every register takes its reset value and the request gets no
                                        reply. Such a reset comes from a PLL unlock, which also
                                        clears the repeat store, so a retry is executed afresh
``rst_proc`` with requests queued       the reset handshake empties the request ring, none is executed
request committed in the first cycle    refused by the request ring while its handshake holds, so it
after ``rst_proc``                      gets no reply and the host must retry it (case
                                        ``reset_proc_commit``)
request whose frame starts in the       executed normally, trim requests wait for the trim store
first cycle after ``rst_proc``          rewrite
``rst_eth_tx`` with a reply queued      the reply is lost, a retry gets the stored reply and is not
                                        executed again
request arriving during ``rst_eth_tx``  executed, and its reply is sent after the reset
request in the first cycle after        executed and answered normally
``rst_eth_tx``
``rst_eth_tx`` with readout packets     the packet on the wire ends with an error symbol and the packets
queued or on the wire                   in both readout slots are lost. The rest of a packet that the
                                        stream was handing over is taken after the hold and discarded,
                                        and the next packet is sent normally, so the host finds the
                                        lost records by their record numbers
``rst_proc`` with readout packets       the readout slots are emptied as at ``rst_eth_tx`` and the
queued or on the wire                   readout job stops (section 6.5)
readout word in the first cycle after   taken normally, because ``readout_ready`` rises only when the
either reset                            reset handshake of the output buffer has ended
``rst_eth_rx`` with a request arriving  the request is lost without effect
``rst_eth_rx`` with requests queued     a request that has started is completed and answered, the
                                        others are lost without effect
request in the first cycle after        executed and answered normally, unless a request started
``rst_eth_rx``                          before the reset is still executing
request arriving after ``rst_eth_rx``   lost without effect and counted as a dropped frame, because
while a request started before it       the ring takes no record until register access has
still executes                          released the started one
``rst_link`` or ``rst_sdram``           requests are executed and answered normally, also in the
                                        first cycle after release
RESET write                             every operation of the request is executed and the request is
                                        answered, and the reset follows the reply (section 5.3)
request arriving while the reset of a   waits in the request ring, and is lost when the reset is of
RESET write waits for its reply         ``clk_proc`` or ``clk_eth_rx``
retry of a request that wrote RESET     answered from the repeat store, no second reset
======================================  ==============================================================

A beam or ping status packet cut on the wire by ``rst_eth_tx`` is counted as
dropped, and one whose last FCS byte left within the window of section 3.4
may be counted either way.

The rules for PHY management are listed below.

======================================  ==============================================================
Event                                   Outcome
======================================  ==============================================================
``rst_proc`` with an MDIO frame in      the frame is completed at the pins, at most 64 MDC periods
progress                                (27.8 us), and the unit then takes the reset. MDIO_RESULT
                                        bit 31 stays set and MDIO_COMMAND writes answer status 1
                                        until then. The result of a host operation cut in this way
                                        is lost. A PHY reset in the meantime abandons the frame,
                                        and the unit takes the reset at once
``rst_proc`` with no frame in progress  taken at once, and a host operation not yet started is lost
``rst_proc``, registers                 MDIO_COMMAND, PHY_ADDRESS, PHY_LINK_CHANGES and MDIO_RESULT
                                        bits 31, 30, 28 and 15:0 take their reset values, the poll
                                        starts again with register 1 after a full interval.
                                        STATUS bits 7 to 10 and MDIO_RESULT bit 29 are kept, because
                                        the PHY is not reset, and the start-up table does not run
                                        again
MDIO_COMMAND write in the first cycle   accepted when MDIO_RESULT bit 31 reads 0, so also in the
after the unit is ready                 first cycle after a deferred reset has been taken
processing PLL unlock                   MDC stops, possibly in mid-frame. The unit is reset at once,
                                        ``phy_reset_n`` falls within one ``clk_eth_tx`` cycle, and
                                        after the lock returns the PHY reset, the ready time and the
                                        start-up table follow. STATUS bits 7 to 10 read 0 until the
                                        table and the next polls
Ethernet PLL unlock                     ``phy_reset_n`` falls, STATUS bit 10 is cleared, and the
                                        table runs again after the reset and the ready time. A
                                        frame in progress is abandoned within 40.7 ns (section 2.4)
                                        with the outcome of section 6.8
``rst_eth_tx``, ``rst_eth_rx``,         no effect on PHY management
``rst_link``, ``rst_sdram``
======================================  ==============================================================

The rules for host write packets are listed below. The SDRAM side reads the
host write ring with the same handshake as register access reads the request
ring.

======================================  ==============================================================
Event                                   Outcome
======================================  ==============================================================
``rst_eth_rx`` with a packet arriving   the packet is lost, nothing of it reaches the ring
``rst_eth_rx`` with packets queued      a packet that the SDRAM side has started to read is read
                                        whole, the others are lost
packet arriving after ``rst_eth_rx``    lost and counted as a dropped frame while the SDRAM side
                                        still reads a packet started before the reset, otherwise
                                        taken normally, the first cycle after the reset included
``rst_proc`` with packets queued or     the ring is emptied, every packet in it is lost, and a
being read                              packet arriving meanwhile is lost. Of the packet being read,
                                        a record that the store client had handed whole to the SDRAM
                                        side is written whole, and the others are not written at
                                        all. SDRAM_LAST_WHOLE names the last record written whole,
                                        and SDRAM_STATUS bit 3 stays clear until the SDRAM side has
                                        finished a record that it had started
packet in the first cycle after         taken normally
``rst_proc``
``READOUT_PORT`` written while packets  a packet is judged against one port value, taken between
arrive                                  frames
======================================  ==============================================================

6.8 PHY Management
------------------

The outcomes where the three uses of the PHY management unit meet are listed
below. The PHY sees only whole frames, one at a time, apart from a frame that
its own reset cuts.

======================================  ==============================================================
Requests                                Outcome
======================================  ==============================================================
host operation while a poll or          waits for the end of the frame in progress, then goes before
start-up frame runs                     any poll frame, and behind the rest of the start-up table
host operation while the PHY is in      accepted and busy until the PHY is out of reset, the ready
reset or in its ready time              time has passed and the table is written
second host operation while one is      refused with status 1, no effect, MDIO_COMMAND keeps the
pending                                 first command
poll interval ends while a host         the poll reads follow the host frame, and a later host
operation runs                          operation goes between two poll reads
poll interval ends during a poll        the interval is not counted again
PHY_ADDRESS written during a poll       the frame in progress keeps its address, the next uses the
                                        new one
PHY reset during a start-up frame       the frame is abandoned, and the table starts again from its
                                        first entry after the reset and the ready time
PHY reset during a host frame,          the frame is abandoned, and the operation ends with
its preamble included                   MDIO_RESULT bits 30 and 28 set and bits 15:0 kept. A write
                                        has no effect, because the PHY in reset returns to its
                                        defaults
PHY reset during a poll frame           the frame is abandoned, the same register is read first
                                        after the start-up table, and STATUS keeps the results of
                                        the polls before
host write of register 0 or 9 after     executed in order, so the host can set its own
the start-up table                      advertisement and restart auto-negotiation, until the next
                                        PHY reset brings the table back
======================================  ==============================================================
