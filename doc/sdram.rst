..
   ===========================================================================
   sdram.rst : SDRAM capture, replay and controller specification
   ===========================================================================

##############################################
parmacety-mbs SDRAM Capture and Replay
##############################################

1. Design
=========

Raw element frames can be captured to SDRAM for array calibration and played
back through element conditioning in place of the link. The SDRAM subsystem
has two parts. The store client runs in ``clk_proc``. It takes frames from the
link receiver, feeds replayed frames to conditioning, and exchanges records
with the host through the registers and the readout port. The SDRAM controller
runs in ``clk_sdram``. It contains the job engine, which turns a job into word
requests, the command pipeline and the refresh timer. The two parts talk
through one dual-clock FIFO in each direction.

One job runs at a time, so capture and replay never run together. The jobs are
listed below. Their codes are those of SDRAM_COMMAND (Interface Specification,
section 5.5).

==========  ==============================  ==============================
Job         Data path                       End
==========  ==============================  ==============================
capture     link frames to SDRAM            ``count`` records written
replay      SDRAM to conditioning, 128 kHz  ``count`` records delivered
readout     SDRAM to the host by UDP        ``count`` records sent
host write  host by UDP to SDRAM            ``count`` records written
==========  ==============================  ==============================

Live imaging continues during capture, readout and host write. During replay
the link frames are dropped and the replayed frames take their place.

2. Memory
=========

2.1 Device
----------

The memory is a 32-bit SDR SDRAM of 64 MB (4 banks x 8,192 rows x 512 columns
x 32 bits) clocked by ``clk_sdram`` at 100 MHz. The mode register selects a
burst length of 1, sequential order and a CAS latency of 2 or 3, set by the
parameter ``SDRAM_CAS_LATENCY`` (default 3). Every access is a single-word READ
or WRITE to an open row, so a new column can be addressed in every cycle.

The controller uses the timing figures below. They are assumed device
figures and must be checked against the part fitted. Minimum times are
rounded up to whole 10 ns cycles. tWR and tMRD are assumed in cycles, and the
refresh interval is a maximum.

===============================  ======  =======  ======
Parameter                        Symbol  Assumed  Cycles
===============================  ======  =======  ======
ACTIVE to READ or WRITE          tRCD    18 ns    2
PRECHARGE to ACTIVE              tRP     18 ns    2
ACTIVE to PRECHARGE              tRAS    42 ns    5
ACTIVE to ACTIVE, one bank       tRC     60 ns    6
ACTIVE to ACTIVE, two banks      tRRD    12 ns    2
WRITE to PRECHARGE               tWR     -        2
REFRESH to any command           tRFC    70 ns    7
Mode register to command         tMRD    -        2
Refresh interval, at most        tREFI   7.8 us   780
===============================  ======  =======  ======

After ``rst_sdram`` is released, the controller raises CKE, waits 200 us
with NOP commands counted from CKE high, precharges all banks, issues eight
REFRESH commands tRFC apart and loads the mode register. The SDRAM side is
ready (output ``initialized``) tMRD after the mode register is loaded. DQM is
high until then.

2.2 Address Map
---------------

Word address ``A[23:0]`` maps to column ``A[8:0]``, bank ``A[10:9]`` and row
``A[23:11]``. A linear stream therefore moves to the next bank every 512
words, and the row it leaves stays open until a refresh or another row of the
same bank needs the bank.

3. Records
==========

Capture writes each frame as a record of 130 words at consecutive addresses,
in the layout of the Interface Specification, section 4.2. A job covers
``130 x count`` words from its start address.

The frame index of a record counts every frame delivered by the link receiver
since ``rst_proc`` was released. It does not restart when a capture starts,
so two records from different captures never carry consecutive indexes, and
a replay that runs across the boundary between two captures raises a loss
event.

4. Jobs
=======

4.1 Control
-----------

The host controls the jobs through the SDRAM registers of the Interface
Specification, section 5.5. The job status codes and the outcomes where
commands meet a running job or a reset are given in its section 6.5. For
those outcomes a job runs from the command write that starts it until its end
message arrives in ``clk_proc``.

4.2 Capture
-----------

Capture takes every frame delivered by the link receiver from the first frame
after the command. A frame that finds less than 130 free words in the
``clk_proc`` to ``clk_sdram`` FIFO is skipped and counted in SDRAM_MISSED. Its
index is still used up, so replay raises a loss event at the gap. In normal
operation no frame is skipped, because the controller drains far more than
capture needs (section 6.4).

The store client taps the frame stream between the link receiver and
conditioning. The first frame taken is the first whose header arrives after
the start message has entered the FIFO. The record leaves one word behind the
frame, because the frame index takes its first word. The FIFO level is read
through a register, so a frame is taken only when the level one cycle earlier
left 131 free words. The frame index counts every header that the link
receiver hands over, frames dropped during replay included.

4.3 Replay
----------

Replay selects SDRAM as the frame source from the command until the end
message. The replay timer (specification, section 2.2) delivers one record per
tick to conditioning as a frame of the frame stream. Word 0 of that frame is
record word 1 with bit 14 (replay) set. Bit 15 (loss event) is set for the
loss events of replay (specification, section 3.4), which the store client
detects.

The client raises the source change event when it switches the frame source,
not by comparing the source of a frame with that of the frame before it,
because a replay can end before its first frame while live frames are dropped
(section 7.5, M-1).

A replayed frame starts only when a whole record is in the ``clk_sdram`` to
``clk_proc`` FIFO. The client takes the frame index (record word 0) for the
gap check and passes the other 129 words to conditioning. The first frame
leaves as soon as its record is complete, and the timer starts when
conditioning takes its header. Every later header follows the one before by
exactly 576 cycles. A tick that finds no whole record is an underrun. It is
counted in SDRAM_MISSED, no frame is sent at that tick, and the next frame
carries the loss event. An underrun needs the SDRAM side to stall for more
than two ticks without a reset, which the controller never does, so it
cannot occur in a working device (section 8.4).

The 1 ms limit of the specification, section 8, holds for replayed pings as
well. Their frames do not come from the link, so the latency of a replayed
beam sample counts from the end of the delivery of its newest frame, the
cycle in which conditioning takes the last word of that frame. The ping
status packet of a flagged replayed ping counts from the delivery of the
newest frame of the last output before the flag.

The frame source changes only between frames. A frame in progress when replay
starts or ends finishes from its own source, and a new link frame is held
back while the change waits, so the link framing is kept while link frames
are dropped. Link loss events are not passed to ping timing while replay is
selected or still feeds conditioning. A replayed frame that ``rst_sdram``
cuts is completed with zero words, as the link receiver does after a reset of
its FIFO, and is not counted in SDRAM_RECORDS.

4.4 Readout and Host Write
--------------------------

Readout and host write packets have the layout of the Interface Specification,
section 3.6. Readout packets wait while beam packets are queued and use their
own share of the output buffer (Interface Specification, section 6.6). While
they wait, the full FIFO holds the job engine, so no record is lost inside the
device. The host resends dropped host write packets from the record number in
SDRAM_RECORDS.

A readout packet starts only when its whole record is in the FIFO, and the
client holds each word until the output buffer takes it. The record number
counts from 0 within the job, and the address is that of the record's first
word.

A host write packet is read from its receive ring header first. It is
accepted when a host write job runs, its first record number equals
SDRAM_RECORDS, its address is the job's start address plus 130 words per
record already written, and its one or two records do not pass SDRAM_COUNT.
The client then waits until the FIFO has room for every record word of the
packet and sends them without a break. Any other packet is released from the
ring and counted in SDRAM_MISSED, and a packet that arrives while no host
write job runs is released without being counted.

4.5 Whole Records
-----------------

A capture or host write record that ``rst_proc`` cuts is written to the SDRAM
whole or not at all. The job engine starts the writes of a record only when
all 130 of its words are in the command FIFO and the engine's two prefetch
registers, and the command FIFO takes a reset from ``clk_proc`` only when the
engine has no record in progress (section 5.3). A record that the client had
sent whole before the reset is therefore written whole, also when the reset
comes while the engine writes it, and the words of a record that the client
was still sending are cleared with the FIFO. The client finishes a capture
record or host write packet that it has started also when the host aborts
the job, and sends the abort after it. Otherwise the engine would wait for
words that never come (section 7.5, M-8).

SDRAM_LAST_WHOLE (Interface Specification, section 5.5) gives the record
number of the last record written whole by the running or last capture or
host write job. The engine counts a record when the controller has taken its
last write request, and the count crosses to ``clk_proc`` by a toggle
handshake repeated without pause, within about 0.2 us. The ``clk_proc`` side
of that handshake and the register have no reset but configuration, so the
value is kept through ``rst_proc``, and a record that the engine finishes
after the reset shows in it once it has crossed. The register takes a value
only outside ``rst_proc``, and the engine takes no record into its count
while ``rst_sdram`` is asserted, so a record whose last write request is
taken in the first cycle of that reset is not counted. ``rst_sdram`` loses the
writes still held in the controller (section 5.2), at most seven (request
register, four queue entries, lookup and issue stages), so after a job that
ended with status 4 the last record counted can lack its last words.

This is the cheapest of the designs that were considered. A client that
finishes its record through ``rst_proc`` needs ``clk_proc``, which a PLL
unlock stops, and an engine that holds a record until its last word needs a
block RAM. The rule chosen keeps the records streaming through the FIFO and
costs the engine a wait of three cycles before each record (section 5.3). The
FIFO holds back the reset in the way that the host write ring already does
for a record that its reader has started.

5. Clock Crossing and Resets
============================

5.1 Messages
------------

Commands, record words and job ends travel in band, in one FIFO in each
direction. A start or abort can then never overtake record words, and an end
message always arrives behind the last record of its job. Each FIFO is one
EBR of 512 words of 34 bits, with bits [33:32] giving the kind of word. The
messages are listed below.

=========  ==================  =============================================
Message    Direction           Content
=========  ==================  =============================================
start      to ``clk_sdram``    two words: start address, then job and count
abort      to ``clk_sdram``    one word
word       to ``clk_sdram``    one record word (capture, host write)
record     to ``clk_proc``     one record word (replay, readout)
end        to ``clk_proc``     outcome: done or aborted
=========  ==================  =============================================

Each side expects only the messages below. Any other message is a protocol
error, which the testbench reports.

===========================  ==================  =============================================
State                        Message             Action
===========================  ==================  =============================================
engine idle                  start               run the job
engine idle                  abort               drop it (its job has already ended)
engine running a write job   word                write it at the next address
engine running               abort               stop and send end (aborted)
client running a read job    record              deliver it (replay) or send it (readout)
client aborting a read job   record              discard it
client running or aborting   end                 job over, status 2 or 3
===========================  ==================  =============================================

To abort, the client finishes the capture record or host write packet that
it is sending, then sends abort as soon as the FIFO has room, so an abort
never lies inside a record. It then discards records until the end message
arrives. The engine
sends end only when the ``clk_sdram`` to ``clk_proc`` FIFO has room for it, and
before that it accepts nothing more.

5.2 Resets
----------

A reset of either domain resets both sides of the crossing through the reset
handshake. Both FIFOs empty, the job engine and the client go idle, and both
ports stay not ready until both sides are out of reset and the SDRAM is
initialized. The outcome of each reset is listed below.

=============  ===========================================================================
Reset          Outcome
=============  ===========================================================================
``rst_sdram``  a running job ends with status 4, replay returns the source to live, a
               replayed frame in progress is completed with zero words, a readout packet
               in progress is completed with zero words and cancelled, so it is never
               sent, and the controller initializes the SDRAM again without writing the
               array
``rst_proc``   the client resets with status 0, the job engine finishes a write record that
               it has started and then stops through the handshake, the controller keeps
               refreshing, so captured records survive (section 4.5)
=============  ===========================================================================

The requests already in the controller queue complete after a reset of the
crossing, and their read data are discarded. ``rst_sdram`` itself resets the
controller with its queue, so writes not yet issued are lost with the job
that ends with status 4. Records survive ``rst_sdram`` only while the refresh
gap stays inside the retention time of the device, which is at least the
200 us wait plus the time that the reset is held.

The controller takes ``rst_sdram`` through two registers of its own before it
uses it. The reset is asserted asynchronously, and a command caught half
changed at the output registers could write the array.

5.3 Job Engine
--------------

The job engine reads the ``clk_proc`` to ``clk_sdram`` FIFO and writes the
``clk_sdram`` to ``clk_proc`` FIFO. A word carries its kind in bits [33:32].
The words are listed below.

======  ==========  ==============  ==================================================
Kind    Direction   Name            Bits [31:0]
======  ==========  ==============  ==================================================
00      to SDRAM    word            one record word (capture, host write)
01      to SDRAM    start address   [23:0] first word address
10      to SDRAM    start job       [31:29] job code, [16:0] record count
11      to SDRAM    abort           zero
00      to client   record          one record word (replay, readout)
01      to client   end             [3:0] status, 2 done or 3 aborted
======  ==========  ==============  ==================================================

A start is always a start address followed by a start job. No word leaves
the FIFO until the controller is initialized, and in its idle state the
engine takes a word only when no read of an earlier job is still in the
controller. It acts on each word as listed below, in addition to section 5.1.
Any other word is dropped.

====================  ==============  ==============================================================
State                 Word            Action
====================  ==============  ==============================================================
idle                  start address   keep the address for the next start job
idle                  start job       count 0: send end (done) at once. Codes 1 and 4: write job.
                                      Codes 2 and 3: read job. Other codes: dropped
write job, first      word            wait until the whole record is in the FIFO and the prefetch
word of a record                      registers and two cycles have passed since the previous record
                                      or the start, and neither hold nor the hold register is high,
                                      then open the record and go on as below from the next cycle
write job             word            offer a write request at the next address, take the word
                                      when the controller takes the request
write job, last word  word            as above, then send end (done)
read job              (none)          offer a read request at the next address while room is held
read job              abort           stop offering reads, then send end (aborted) behind the
                                      records of the reads already offered
end                   (none)          hold the end until the FIFO takes it, take nothing else
====================  ==============  ==============================================================

A job covers 130 words per record at consecutive addresses from its start
address. Read data pass from the controller to the FIFO as records, in
request order. A read is offered only while the free count of the
``clk_sdram`` to ``clk_proc`` FIFO covers every read in flight, the new read,
the end message and two more words. The free count is registered before the
compare, so the room is judged from the free count of two cycles before and
the reads in flight of the cycle before. Over those cycles one record written
and one new read can each take a word that the compare does not see. The
engine therefore never waits for the FIFO with a record or an end in hand.
Reads in flight are counted from the request until the word leaves the
controller.

The engine decodes each word from a command register, with a spare register
behind it, and never from the FIFO output. The FIFO block RAM has no output
register, and its data settle 4.85 to 5.05 ns after the clock, which left
too little of the cycle for the decode. A word is popped whenever the spare
register is empty and the controller is initialized. It reaches the command
register at the end of the cycle of the pop, or moves up from the spare
register when the command register is taken. The two registers add one
``clk_sdram`` cycle between the FIFO and the engine and still pass one word
per cycle. They are emptied by ``rst_sdram`` and while the FIFO holds its
read port in the reset handshake, so the rules of section 5.1 treat them as
two more FIFO words.

While either FIFO holds its ports in the reset handshake, the engine returns
to idle and discards read data as they leave the controller. Inside a write
record it goes on instead. It keeps its prefetch registers, offers the
requests of the record and takes its words, and it returns to idle in the
cycle after the last word, without an end message. The command FIFO, built
with ``READ_BUSY``, serves those words through a reset of its write side.
It answers the reset only while ``down_busy`` is low, and only in a cycle
after the one in which its hold rose. A record is open, and ``down_busy``
high, from the cycle before its first word is offered until its last word is
taken. The engine opens it only in a cycle in which neither FIFO hold nor its
hold register is high. A hold of the command FIFO therefore either rises
before the record opens, and empties the prefetch registers before any word
of the record is taken, or finds ``down_busy`` high, and the FIFO goes on
serving the record. The record count that judges a whole record is the FIFO
fill and the prefetch registers of two cycles before, so it counts a word
taken in between twice. The engine therefore ignores it for two cycles after
each record and each start and opens the record in the cycle after them, so
three cycles pass without a word. The engine runs
on a copy of ``rst_sdram`` one cycle late and sees the FIFO holds through a
hold register, which is loaded with ``rst_sdram`` or either hold, so it is
high in every cycle in which the reset copy is. Without the register,
``rst_sdram`` and the holds reached the controller's request queue through
the engine's request in one cycle. A reset therefore stops the engine one
cycle after the FIFOs see it. In that cycle no word crosses, because each
FIFO holds its own ports combinationally (``rd_valid`` and ``wr_ready`` low
while its hold is high), and the command and spare registers are still
emptied by ``rst_sdram`` and the command FIFO hold directly. The engine may
still hand one request of the ending job to the controller, which the
controller accepts only when initialized. Its write goes to its own address,
and its read is counted in the reads in flight and discarded on return, so
no job starts before it is back. At the release of the hold, the command
FIFO offers no word for two cycles, because its pointer synchronizer was
held at zero, so the late fall of the hold register loses no word. The
bring-up bench asserts these rules in every cycle (section 9).

The ports of the engine are listed below. All are in ``clk_sdram``.

=====================================  ===  ======================================================
Port                                   Dir  Meaning
=====================================  ===  ======================================================
``rst_sdram``                          in   synchronous reset
``down_valid, down_ready``             -    read side of the ``clk_proc`` to ``clk_sdram`` FIFO
``down_data[33:0], down_in_reset``     in   head word, reset handshake of that FIFO
``down_fill[9:0]``                     in   words in that FIFO (``rd_fill``)
``down_busy``                          out  a write record is open, the FIFO keeps serving it
``up_valid, up_ready``                 -    write side of the ``clk_sdram`` to ``clk_proc`` FIFO
``up_data[33:0]``                      out  record or end
``up_free[9:0], up_in_reset``          in   free words (``wr_free``), reset handshake of that FIFO
``request_*``, ``return_*``            -    controller request port (section 6.5)
``initialized``                        in   from the controller
``whole_job``                          out  toggles at every start of a capture or host write
``whole_count[16:0]``                  out  records of that job written whole
=====================================  ===  ======================================================

5.4 Store Ports
---------------

``sdram_store`` holds the store client, both FIFOs, the job engine, the
controller and the pin registers. It sits in the shell between the link
receiver and conditioning. Its ports are listed below. All but the SDRAM pins
are synchronous to ``clk_proc``.

=========================  ===  =====  ==============================================================
Port                       Dir  Width  Meaning
=========================  ===  =====  ==============================================================
clk_proc, rst_proc         in   1      processing clock and reset
clk_sdram, rst_sdram       in   1      SDRAM clock and reset
link_valid, link_ready,    -    -      frame stream from the link receiver (specification,
link_data, link_last                   section 9.1), dropped during replay with link_ready high
link_loss_event,           in   1, 6   loss events of the link receiver
link_loss_cause
frame_valid, frame_ready,  -    -      frame stream to conditioning, live or replayed
frame_data, frame_last
loss_event, loss_cause     out  1, 6   link loss events for ping timing, held back during replay
sdram_write, sdram_read,   in   -      register requests for 0x0030 to 0x003F from the register
sdram_addr, sdram_wdata                file
sdram_ack, sdram_status,   out  -      answer one cycle after the request, status as the register
sdram_rdata                            access codes
readout_port               out  16     READOUT_PORT
readout_valid,             -    -      readout packets of 133 words, readout_last on the last, held
readout_ready,                         until taken, readout_cancel with readout_last for a packet
readout_data,                          cut by rst_sdram
readout_last,
readout_cancel
hostwrite_busy,            -    -      host write ring, the handshake of the register request ring,
hostwrite_available,                   data two cycles after the address
hostwrite_base,
hostwrite_address,
hostwrite_data,
hostwrite_release,
hostwrite_length
sdram_ready                out  1      SDRAM initialized and both FIFOs out of their reset handshake
sdram_dq ... sdram_cke     -    -      SDRAM pins (Interface Specification, section 2.1)
=========================  ===  =====  ==============================================================

6. Controller Pipeline
======================

6.1 Stages
----------

The controller keeps one bank table, read in the lookup stage and written one
stage later in the issue stage. The stages are listed below.

===========  ====================================================================================
Stage        Work
===========  ====================================================================================
queue        a request register and four requests (write, bank, row, column, write data)
             from the job engine
lookup       holds the head request and compares it with its bank's entry in every cycle,
             registering the class: hit (row open), miss (other row open) or idle (bank closed)
issue        issues one command per cycle for its request or for refresh, holds the request
             until its READ or WRITE, and writes the bank table on ACTIVE and PRECHARGE
pins         command, address and write data in I/O registers
return       read data captured in I/O registers, entering the return FIFO (8 words)
             ``SDRAM_CAS_LATENCY + 2`` cycles after the READ
===========  ====================================================================================

Requests are never reordered, and read data return in request order at a
fixed latency, so the job engine matches them to its requests by order alone.

The bank table holds, per bank, the open flag and the open row. Timers give
the cycles since each bank's last ACTIVE, PRECHARGE and WRITE, and since the
last ACTIVE, REFRESH and READ of any bank.

6.2 Command Choice
------------------

In every cycle the issue stage takes the first case below that applies.

====================================  ===========================================================
Case                                  Command
====================================  ===========================================================
refresh due, a bank open              PRECHARGE all when every open bank meets tRAS and tWR
refresh due, all banks closed         REFRESH when tRP and tRC are met
inside tRFC                           none
request hit                           READ when the return FIFO has room for it and for every
                                      read in flight, WRITE when ``SDRAM_CAS_LATENCY + 2``
                                      cycles have passed since the last READ, both after tRCD
request miss                          PRECHARGE of its bank when tRAS and tWR are met
request idle                          ACTIVE when tRP, tRC and tRRD are met
====================================  ===========================================================

The refresh timer runs freely and is not restarted by REFRESH, so the mean
interval is exactly 7.8 us.

6.3 Stalls and Bypass
---------------------

The pipeline has exactly the stalls and the bypass below, and the model of
section 7 contains no others.

====  ===============================================================================
Rule  Statement
====  ===============================================================================
S1    While a refresh is due, the issue stage issues no command for its request.
S2    The issue stage takes a new request only in a cycle in which it does not write
      the bank table.
S3    A READ is issued only when the return FIFO has room for it and every read in
      flight.
S4    A WRITE is issued no earlier than ``SDRAM_CAS_LATENCY + 2`` cycles after a READ,
      which leaves one idle cycle on DQ.
B1    The lookup compares against the bank table as written at the end of the same
      cycle, so the issue stage's write of that cycle is bypassed into it.
====  ===============================================================================

Rule S2 applies only to PRECHARGE all with an empty issue stage, because
READ and WRITE, the commands that release a request, never write the table.
Rules S1, S2 and B1 are each required. Without any one of them the model
finds a command to a closed bank or a late refresh (section 7.4).

6.4 Bounds
----------

The REFRESH is issued within 7 cycles of the refresh falling due. A request
in the issue stage is released within 10 cycles, counted outside refresh,
tRFC and a full return FIFO. Both bounds are the longest waits that the
pipeline model reaches at CAS latency 3, and the model checks them. A refresh
that falls due between a request's ACTIVE and its access closes the row
again, so the request must open it once more.

With a PRECHARGE and ACTIVE at each change of bank and up to 20 cycles per
refresh, the controller sustains more than 95 Mword/s on a linear stream.
Capture and replay each need 16.64 Mword/s.

6.5 Ports and Timing as Built
-----------------------------

``sdram_controller`` is built exactly to sections 6.1 to 6.3. Each command of
the issue stage is decided by its own signal, the timers are kept as
thermometer codes whose bits mark the limits of section 2.1, and the room
in the return FIFO is kept as one count of words held and reads in flight.
None of these changes the cycle in which any command is issued. The
initialization commands leave a register one cycle after their step ends,
which moves the whole sequence by one cycle and keeps its spacing.

A request enters a request register first and is pushed into the queue from
there in the next cycle, so the queue push, count and row keys are computed
from registers only. The register is refilled in the cycle in which it is
pushed, so one request per cycle still passes. It lies ahead of the queue,
and the queue lies ahead of the lookup stage, so it delays a request by one
cycle but changes none of rules S1 to S4 and B1. These concern the lookup
and issue stages and the return FIFO only. A read is counted by the engine
from its request, so the read in the register is one of the reads in flight.

The READ chosen by the issue stage in cycle ``n`` leaves the output
registers at the edge that ends cycle ``n`` and reaches the SDRAM 7.5 ns
later. Its data are captured by the input registers ``SDRAM_CAS_LATENCY + 1``
cycles after that edge and written into the return FIFO at the end of cycle
``n + SDRAM_CAS_LATENCY + 2``. A return FIFO word can leave in the next cycle.
The parameters are listed below.

=====================  ========  ================================================
Parameter              Default   Meaning
=====================  ========  ================================================
``SDRAM_CAS_LATENCY``  3         CAS latency, 2 or 3
``POWER_UP_CYCLES``    20000     NOP cycles after CKE high (200 us at 100 MHz)
``REFRESH_INTERVAL``   780       cycles between refreshes falling due
=====================  ========  ================================================

The refresh timer runs from the release of the reset and raises a refresh due
only once the controller is initialized. The ports of the controller are
listed below. All are in ``clk_sdram``.

===================================  ===  ===================================================
Port                                 Dir  Meaning
===================================  ===  ===================================================
``rst_sdram``                        in   reset, re-timed by two registers inside
``request_valid, request_ready``     -    request handshake, ready only when initialized and
                                          the request register is empty or the queue has room
``request_write``                    in   1 for a write
``request_address[23:0]``            in   word address (section 2.2)
``request_wdata[31:0]``              in   write data
``return_valid, return_ready``       -    read data handshake, request order
``return_data[31:0]``                out  read data
``initialized``                      out  initialization done, low in reset
``pin_cke, pin_cs_n, pin_ras_n``     out  to the output registers
``pin_cas_n, pin_we_n``              out  to the output registers
``pin_ba[1:0], pin_a[12:0]``         out  to the output registers
``pin_dqm[3:0]``                     out  to the output registers
``pin_dq_out[31:0], pin_dq_enable``  out  write data and its output enable
``pin_dq_in[31:0]``                  in   from the input registers
===================================  ===  ===================================================

``sdram_pins`` holds every I/O register, each packed into the IOLOGIC of its
own pin. Command strobes, DQM and the DQ tristate registers are of the set
type, so that from configuration until ``clk_sdram`` runs the SDRAM sees
deselect and DQ is not driven. CKE, address, bank and write data registers
are of the reset type, so CKE is low until the first edge after reset. DQ is
driven only in the cycle of a WRITE, and every DQ pin has its own tristate
register. The pin timing is budgeted in the timing specification, section 6.

7. Model Checking
=================

The message rules of section 5 and the pipeline of section 6 are checked in
two Murphi models in ``verif/murphi``. ``make model`` runs both, together with
the planted faults, outside CI. It uses rumur with two threads for the checks
and one for the planted faults, compiles the verifier with ``-O2 -mcx16`` and
stops any run after five minutes, which counts as a failure.

7.1 Message Model
-----------------

``sdram_messages.m`` contains the store client, the job engine, both FIFOs,
both resets with the handshake, a live link whose flex drops a frame and
flags the next, and a check on every frame that reaches conditioning. It runs
at the smallest size at which jobs collide: two record slots, counts of 1 and
2, FIFOs of two messages, and frame index and time modulo 2. The command and
spare registers of the engine (section 5.3) count as words of the FIFO in
front of them, because they keep its order and are emptied with it. A
capture or host write record travels as two word messages, a head with its
index, loss bit and time and a tail. The client sends the head only when the
FIFO has room for both, and the engine writes the head only when the tail is
behind it. ``rst_proc`` clears the return FIFO and the client at once, and it
leaves the command FIFO to the engine until the engine has written the tail
of a record whose head it has written. The start
states give budgets of zero or one host abort and zero to two resets. Once a run has
spent its budget, no abort or reset can rescue it, so the deadlock check
covers every state reached with up to one abort and two resets. The checks
are listed below.

===========  ================================================================================
Check        Statement
===========  ================================================================================
messages     every message is one its receiver expects (section 5.1)
ownership    the engine runs only the job the client started, never capture beside replay
order        words reach the engine and records reach the client in job order
data         a frame reaching conditioning without the loss bit comes from the same source
             as the frame before it and follows it in time
deadlock     from every state, client, engine and both FIFOs can all become idle
whole        no record is stored in part, except the one that the engine is writing and
             one that ``rst_sdram`` cut, and the records that the last write job counted
             as whole are stored whole
===========  ================================================================================

The model leaves out the words of a record beyond head and tail, the content
of readout records (only their order is checked), the replay
timer and underruns, readout packet loss, status codes, the range check, SDRAM
initialization, and the cycles of the reset handshake. A rejected command
changes no state and is not modelled.

7.2 Pipeline Model
------------------

``sdram_pipeline.m`` advances the lookup and issue stages, the bank table, the
refresh logic and the return FIFO by one ``clk_sdram`` cycle per rule. A device
model keeps its own bank state and checks every command against the timing of
section 2.1, the open row and DQ contention. It runs with two banks of two
rows, a return FIFO of two words and one watched location, chosen by the start
state, whose one-bit data every read of it must return. Banks and rows are
symmetric. Each cycle may offer any read or write, pop the return FIFO and
raise a refresh.

The checks are: no illegal command, the bank table equal to the device's
banks, correct read data, every read returned once, the refresh bound and the
request bound of section 6.4 (no deadlock). The model is run at CAS latency 2
and 3.

The model leaves out the request queue (the job engine offers requests
straight to lookup), the read latency (data enter the return FIFO in the cycle
of the READ, while S4 keeps the CAS latency), the 780-cycle refresh interval
(a refresh may fall due in any cycle at least 12 cycles after the previous
REFRESH), initialization, columns, and the controller's own timers, which are
shared with the device model.

7.3 Results
-----------

The run of ``make model`` recorded in ``runs/model/README.md`` gave the
results below.

==============  =========  =====  ======
Model           States     Time   Result
==============  =========  =====  ======
messages        4,943,261  92 s   pass
pipeline, CL 2  1,757,848  135 s  pass
pipeline, CL 3  1,866,212  128 s  pass
==============  =========  =====  ======

The messages model held 1,076,192 states (20 s) before records were split
into head and tail.

7.4 Planted Faults
------------------

Each planted fault is selected by the constant ``FAULT`` of its model and must
make the run fail with the error below.

=====  =========  ====================================================  ==============================
Fault  Model      Change                                                Error
=====  =========  ====================================================  ==============================
1      messages   ``rst_sdram`` not passed to the ``clk_proc`` side     unexpected word
2      messages   start, abort and end beside the FIFOs, as a           end before every record arrived
                  handshake, so they can overtake data
3      messages   frame index restarted at each capture                 frame gap without loss
4      messages   engine writes the head without the tail behind it     everything settles (liveness)
5      messages   ``rst_proc`` clears the command FIFO under a record   record written in part
6      messages   client sends an abort between head and tail           record written in part
1      pipeline   no refresh priority (S1)                              refresh late
2      pipeline   no lookup bypass (B1)                                 access to an idle bank
3      pipeline   no transfer stall on a table write (S2)               access to an idle bank
=====  =========  ====================================================  ==============================

7.5 Findings and Decisions
--------------------------

The models found the failing cases below, in an earlier form of the rules
(M-1, M-2 and M-7) or in the alternative kept as a planted fault (M-3 to M-6
and M-8 to M-10).
Each led to the rule now stated.

====  =====================================================================  ===================
ID    Failing case                                                           Decision
====  =====================================================================  ===================
M-1   A replay is started, and ``rst_sdram`` ends it before its first        loss on every
      frame. The mux judged a source change by the source of the last        change of source
      frame delivered, which was live, so the next live frame passed         (4.3)
      without a loss bit across the frames dropped meanwhile.
M-2   Capture 1 writes slots 0 and 1, capture 2 overwrites slot 0. With      index counts
      continuity judged inside each capture, slot 1 still follows slot 0,    from ``rst_proc``
      and a replay of both splices two captures unflagged.                   (3)
M-3   With start, abort and end on a handshake beside the FIFOs, the end     commands and ends
      of a one-record replay reaches the client before the record, which     in band (5.1)
      is still in the FIFO.
M-4   Without the reset handshake to ``clk_proc``, words of a capture cut    reset handshake
      by ``rst_sdram`` stay in the FIFO and reach the idle engine.           (5.2)
M-5   A read to an open row waits in lookup while the issue stage is         S2 and B1
      empty. The refresh precharges all banks in that cycle, the request
      moves to issue as a hit, and after tRFC it reads a closed bank.
M-6   With request commands ahead of refresh, an ACTIVE issued while the     S1
      refresh is due holds PRECHARGE all off for tRAS, and the REFRESH
      comes later than the bound.
M-7   A refresh due right after each ACTIVE closes the row before its        refresh interval
      access, so with refreshes back to back a request never completes.      of 780 cycles
                                                                             (6.4)
M-8   The host aborts a capture while the client sends a record. The head    client finishes
      and the abort fill the FIFO, the engine writes the head and ends the   the record before
      job on the abort, and the slot holds part of a record.                 the abort (5.1)
M-9   ``rst_proc`` comes while the engine writes a host write record. Both   FIFO serves a
      FIFOs and the engine are cleared, and the slot holds the head alone.   started record
                                                                             (4.5)
M-10  With M-9 fixed, an engine that writes the head before the tail is in   whole record
      the FIFO waits for a tail that the reset took from the client, so      before the first
      the FIFO never leaves its reset handshake.                             write (4.5)
====  =====================================================================  ===================

Case M-7 cannot occur at a 780-cycle interval, and the pipeline model keeps
12 cycles between a REFRESH and the next due time. Cases M-3 to M-6 are kept
as the planted faults of section 7.4, M-2 as message fault 3, and M-8, M-9
and M-10 as message faults 6, 5 and 4. In the RTL an abort inside a record
either leaves part of it in the SDRAM, as in M-8, or stops the engine before
the record, whose 130 words never arrive.

The models were cut down to stay under five minutes. The first pipeline model
(request queue of two entries, all four locations with data, read latency
modelled) was stopped after 30 minutes at 87.6 million states. Rumur's
liveness proof on 1.2 million states ran at about 1,500 states per second, so
the pipeline model checks bounded progress by invariants instead.

7.6 Testbench Cases
-------------------

Each counterexample became a testbench case. T-1 to T-5 run in the controller
testbench and T-6 to T-10 in the top-level testbench (section 8). The cases
are listed below.

=====  ===============================================================  =================================================
Case   Stimulus                                                         Expected
=====  ===============================================================  =================================================
T-1    read to the open row offered with the issue stage empty, a       PRECHARGE all, REFRESH, ACTIVE, READ, right data
       refresh falling due in the same cycle (M-5)
T-2    refresh falling due while a request could issue ACTIVE (M-6)     no ACTIVE, READ or WRITE until REFRESH, REFRESH
                                                                        within 7 cycles
T-3    refresh falling due one cycle after an ACTIVE (M-7)              row opened again after tRFC, data right
T-4    WRITE to the row just read, at CAS latency 2 and 3               WRITE ``SDRAM_CAS_LATENCY + 2`` cycles after READ
T-5    readout with the host holding the return path                    no return FIFO overflow, no record lost
T-6    replay of two records aborted with both in the FIFO (M-3)        no record after the abort reaches conditioning,
                                                                        status 3, next live frame with loss
T-7    ``rst_sdram`` during a capture with words queued, then a new     first record of the new capture holds its first
       capture at the same address (M-4)                                frame, status 4 for the old one
T-8    two captures, the second overwriting the first record of the     second replayed frame carries a loss event
       first, then a replay of both (M-2)
T-9    replay started, ``rst_sdram`` before the first replayed frame    next live frame carries a loss event
       (M-1)
T-10   capture through a 300 us link loss, then its replay              every ping that spans the loss is flagged
T-11   host write abort in the middle of a record (M-8)                 record whole, status 3, SDRAM_RECORDS 1
T-12   ``rst_proc`` while the engine, slowed, writes a host write       record finished after the reset, store not ready
       record, the client sending the next (M-9)                        until then, SDRAM_LAST_WHOLE names it
T-13   ``rst_proc`` while the client sends a host write or capture      record not written, SDRAM_LAST_WHOLE names the
       record that the engine has not started (M-10)                    one before, the store ready again
=====  ===============================================================  =================================================

Where each case runs is listed below.

=====  ================================================================================
Case   Test
=====  ================================================================================
T-1    ``make sdram-unit``, refresh sweep, read to the open row
T-2    ``make sdram-unit``, refresh sweep, read and write to a closed bank
T-3    ``make sdram-unit``, refresh sweep, request opened one cycle before the refresh
T-4    ``make sdram-unit``, WRITE after READ, at CAS latency 2 and 3
T-5    ``make sdram-unit``, 3,000 reads with the return path held
T-6    case ``sdram_switch``, replay of two records aborted at once
T-7    case ``sdram_reset``, reset in mid-capture, then a capture at the same address
T-8    case ``sdram_gap``, a second capture overwriting record 100 of the first
T-9    case ``sdram_reset``, reset right after a replay start
T-10   case ``sdram_outage``, capture through a 300 us stop of the link clock
T-11   ``make sdram-client-unit``, cut run, abort in the middle of a host write record
T-12   ``make sdram-client-unit``, cut run, record finished by the engine after ``rst_proc``
T-13   ``make sdram-client-unit``, cut run, records cut in the client, and the bring-up
       bench (section 9), ``rst_proc`` inside the second record of a host write
=====  ================================================================================

Case T-8 overwrites record 100 instead of record 0, so that the index gap
falls inside a replayed ping and shows in its packets. At record 0 the source
change of the replay start would flag the same frames.

8. Testbenches
==============

8.1 Device Model
----------------

The SDRAM device model (``tb/top/sdram_device.cpp``) stores every word
written, sparsely over the 64 MB, and serves both the controller testbench
and the top-level testbench. It samples the command pins at each rising edge
of the SDRAM clock pin, 270 degrees after ``clk_sdram``, and drives read data
with the figures of the I/O Timing Budgets, section 6.1. Read data of a READ
at edge ``n`` are valid from tAC after edge ``n + CL - 1`` to tOH after edge
``n + CL``, with CL taken from the mode register. Outside that window DQ
carries a changing pattern, so data captured at the wrong edge are wrong.
Read DQM masks its bytes two cycles later, and write DQM at once.

The model fails the run on each of the rules below. Minimum times are checked
in cycles of the SDRAM clock, with the cycle column of section 2.1.

===============================  ==================================================================
Rule                             Check
===============================  ==================================================================
Timing                           tRCD, tRP, tRAS, tRC, tRRD, tWR, tRFC and tMRD
Banks                            ACTIVE to an open bank, READ or WRITE to a closed bank, REFRESH
                                 or mode register with a bank open
Power-up                         first command PRECHARGE all, at least 200 us after the clock
                                 starts, 8 REFRESH, then the mode register, and nothing else before
Mode register                    burst length 1, sequential, CAS latency 2 or 3 and equal to
                                 ``SDRAM_CAS_LATENCY`` of the build, reserved fields zero
Refresh interval                 the m-th REFRESH after the first of a run no later than
                                 m x 780 + 7 cycles after it, and the first within 787 cycles
                                 of the mode register
Retention                        every row refreshed within 64 ms, by the row counter of REFRESH
DQ                               contention between the controller's enables and the device's
                                 drive, and WRITE without write data enabled
Pins                             setup of 1.5 ns and hold of 0.8 ns at the pin clock edge
Clock                            a period shorter than 10 ns by more than 0.1 %
Other                            BURST TERMINATE and auto precharge, which the controller never uses
===============================  ==================================================================

The refresh rule is the mean interval of section 6.2 with the bound of
section 6.4, so it also catches a timer that restarts at each REFRESH. The 64 ms rule
of the device is checked as well, but only the release run of section 8.5 is
long enough to reach it. A new power-up sequence after 200 us without a
command is taken as a reinitialization after ``rst_sdram``, and the refresh
rule starts again from its mode register. A missed REFRESH is therefore
reported at the next command that does not begin such a sequence, or at the
end of the run if it ends less than 200 us after the last command.

``make sdram-unit`` first runs the self-test of the model, 26 illegal and
4 legal command sequences, each of which must give its own error or none.

8.2 Controller Testbench
------------------------

The controller testbench (``tb/unit/sdram``) runs ``sdram_controller`` with
``sdram_pins`` in Verilator against the device model, at CAS latency 2 and 3.
Every request accepted is kept in a shadow memory. Each access that reaches
the device must be the next request in order, at its bank, row and column,
and every word returned must be the shadow value. The testbench also checks
that reads issued and not yet returned never exceed the return FIFO of 8
words, that every REFRESH lies 0 to 7 cycles after a multiple of 780 cycles
from the REFRESH of an idle stretch, and that no ACTIVE, READ or WRITE goes
out between that point and the REFRESH.

The point at which a refresh falls due is not visible at the pins, so T-1 to
T-3 offer their request in every cycle from 16 cycles before the idle REFRESH
point to 4 cycles after it, and each case must meet its command sequence at
least once. The request bound of section 6.4 is not measured, because the
issue stage cannot be seen at the pins. The run of ``make sdram-unit`` at commit 2b0e275 gave the results
below, identical at both CAS latencies except where two values are given
(CL 2, CL 3).

===========================================  ==================================================
Test                                         Result
===========================================  ==================================================
T-1, read to the open row                    PRECHARGE all, REFRESH, ACTIVE, READ at 4 of 21
                                             offsets, data right
T-2, request to a closed bank                REFRESH first at 12 of 42 offsets, at most
                                             6 cycles late
T-3, ACTIVE just before the refresh          row opened again at 4 of 42 offsets
T-4, WRITE after READ                        12 of 12 at READ + 4 and READ + 5 cycles
T-5, return path held                        3,000 reads returned in order, at most 8
                                             outstanding
Linear stream                                20,000 writes and reads
Mixed stream                                 30,000 requests over 12 rows with gaps and stalls
Linear write bandwidth                       98.09 and 98.08 Mword/s
Linear read bandwidth                        98.19 and 98.20 Mword/s
===========================================  ==================================================

With the request register of section 6.5 (commit d8931bb) every test passed
again. T-1 met its sequence at 5 of 21 offsets, T-2 at 14 of 42, and the
linear read bandwidth at CAS latency 3 was 98.19 Mword/s. The other results
were unchanged.

``make sdram-unit-faults`` plants the faults of ``tb/unit/sdram/faults.tsv``
in a copy of the controller or the job engine, one at a time, and the
testbench of that unit must fail on each. The five controller faults were
caught with the controller of commit 2b0e275, as listed below, and again at
2f04e46 with the same first errors. The job engine faults are listed in
section 8.7.

==========================================  ==============================================
Fault                                       First error
==========================================  ==============================================
WRITE ``SDRAM_CAS_LATENCY + 1`` after READ  DQ contention (device model)
tRCD of one cycle                           WRITE one cycle after ACTIVE (device model)
refresh interval of 790 cycles              REFRESH 10 cycles after it fell due
seven REFRESH at power-up                   mode register after 7 REFRESH (device model)
read data taken one cycle early             read returned a wrong word (shadow memory)
==========================================  ==============================================

8.3 Top-Level Cases
-------------------

In the top-level testbench the device model sits on the SDRAM pins and
writes every stored word to ``sdram.bin``. Jobs are started by register
requests of the host model (``sdram_job`` entries of a case), and host write
packets are ``host_write`` entries. The checker then applies the rules below.

=============  ==============================================================================
Job            Check
=============  ==============================================================================
capture        every record found among the frames sent, in order, with header, samples and
               consecutive frame index, the loss bit wherever a sent frame is missing, and
               the first record no later than four frames after the command
replay         the replayed records give a frame stream with a loss event at the first frame,
               at each index gap and at each stored loss bit. The model forms its pings and
               packets, flagged by the rule of the specification, section 5.3, and every
               replay packet must equal them apart from the ping number and leave within
               1 ms of the delivery of its frame (section 4.3)
readout        one packet per record, record numbers from 0, the address of each record,
               and the record words equal to the stored ones and to a host write
host write     the records of every packet accepted stored as sent, no word of a dropped one
               stored, each record of a packet cut by ``rst_proc`` stored whole or not at all
               with the whole ones first, and SDRAM_LAST_WHOLE read after the reset equal to
               the number of the last record stored whole. The testbench trace gives the
               record words sent before each ``rst_proc``, and the case fails when the reset
               falls between records
commands       the command status in the reply, and status reads given in the case
=============  ==============================================================================

Live pings run through the existing checks. The frames that a replay replaces
count as a loss window, and live pings after a replay are numbered on past
the replayed pings. The cases are listed below.

====================  ==========  ===============================================================
Case                  Variants    Content
====================  ==========  ===============================================================
``sdram_replay``      128, 256    capture of two clean pings, replay compared packet by packet
``sdram_readout``     128, 256    readout of captured records, host write with a dropped packet,
                                  readout of the written records
``sdram_outage``      128, 256    T-10, with replayed pings before and after the flagged one
``sdram_gap``         128, 256    T-8
``sdram_switch``      128, 256    live to replay in mid-ping and back, T-6
``sdram_end``         128, 256    capture ending at 2^24, rejections with codes 5 and 6
``sdram_flood``       256         readout during imaging with eight 128-read requests
``sdram_traffic``     256         replay between a readout and a host write job, with 128-read
                                  requests three ahead of their replies and host write packets at
                                  the line rate throughout, SDRAM_MISSED 0 after the replay
``sdram_reset``       128, 256    ``clk_sdram`` reset alone in mid-capture, mid-replay and
                                  mid-readout, T-7, T-9
``sdram_release``     128, 256    a readout start at a ``rst_sdram`` release rejected with
                                  code 7, a host write record at another release dropped
``sdram_reset_cut``   128, 256    replay of host-written frame records cut by ``rst_sdram`` in
                                  the last quarter of the newest frame of output 7, which is
                                  flagged, and SDRAM_STATUS code 4
====================  ==========  ===============================================================

The testbench writes the time at which conditioning takes the last word of
each replayed frame to ``sdram_trace.txt``, and the checker times every replay
packet from it. It also writes the first zero word of every replayed frame
that a reset completes to ``cuts.txt`` (Bit-Exact Model, section 7.2). The
first output that holds such a record must then be flagged, so the job must
end with the status packet of its ping at that range index. A ``host_write``
entry with ``frames`` (``index``, ``markers`` and ``noise_rms``) writes
records that replay as frames, with consecutive frame indexes from ``index``,
the counter in the header, a transmit marker in the records listed and
Gaussian element samples. The checker leaves some rules out. It accepts the
replay flag on the status packet of a live ping, whose first flagged output
may be formed from a replayed frame. It cannot see frames reaching
conditioning, so T-6 is judged by the job status and by the flag of the next
live ping. The wait of a beam packet behind a readout frame is judged only by
the 1 ms latency rule.

8.4 Rates
---------

Capture and replay each move 130 words per frame at 128 kHz, which is
16.64 Mword/s. Readout is bounded by the link. A 532-byte payload takes 598
byte times with its headers, preamble and gap, so readout with the whole link
needs at most 27.17 Mword/s. The controller testbench measures more than
98 Mword/s on a linear stream at both CAS latencies (section 8.2), which
covers capture or replay together with readout more than twice over.

A replay cannot underrun. It runs alone, because one job runs at a time, so
its reads meet only refreshes. The engine stops reading when the room check
of section 5.3 fails, with at most four of the 512 words of the
``clk_sdram`` to ``clk_proc`` FIFO free, so after the client takes the 130
words of a frame at least 378 words, two whole records and more, are left
for the next two ticks. The
engine reads the 130 words of a record in 1.33 us at 98 Mword/s, against a
tick interval of 7.8125 us. The longest wait of the controller is a REFRESH
up to 7 cycles after it falls due, tRFC of 7 cycles and the 10-cycle request
bound (section 6.4), 0.24 us in all. An underrun would therefore need the
SDRAM side to deliver nothing for more than two ticks (15.6 us, 1,560 cycles
of ``clk_sdram``) while the job runs. A stop of ``clk_sdram`` that long comes
only with an unlock of the Ethernet and SDRAM PLL, which asserts
``rst_sdram`` and ends the job with status 4. The top-level cases that
replay whole jobs read SDRAM_MISSED as 0 afterwards (``sdram_replay``,
``sdram_traffic``), and the checker's replay model has no underrun, so an
underrun in those cases would also change the flags of the replayed
packets.

8.5 Release Run
---------------

``make sdram-long`` captures the whole SDRAM from address 0 at the frame rate
(129,055 records, 1.008 s) during imaging with ten pings, replays it, and
checks every record and every replayed packet against the model. It runs
outside CI, with 128 beams only, because the replay model does not depend on
the variant. The run at commit 7a6076c passed. It simulated 2.019 s in
4,363 s of wall time, with 258,873 REFRESH commands and no device error, and
all 129,055 records and 1,000 replayed packets over ten pings (500 of type 0
and 500 of type 1) matched the model.

8.6 Store Client Testbench
--------------------------

``make sdram-client-unit`` runs the store client bench ``tb/unit/sdram_client``
in Icarus twice. The first run puts a stand-in for the job engine behind both
FIFOs and checks the jobs, the frame source and the registers of the client.
The second (cut run, ``make sdram-client-cut``) puts the design's job engine
behind both FIFOs, with a stand-in for the controller that takes every
request, or one in five, and holds the array. It runs the cases below, the
counterexamples of section 7.5 among them, and checks every word of the areas
that they write, which are filled with a marker first. The results are those
of commit aea0b3e.

=============================================  ===========================================================
Case                                           Result
=============================================  ===========================================================
capture of two records                         both whole, SDRAM_LAST_WHOLE 1
host write packet of two records, then a       records 0 and 1 whole, records 2 and 3 untouched,
second cut by ``rst_proc`` 60 words into its   SDRAM_LAST_WHOLE 1 in the first cycle after the reset and
first record (T-13)                            after the store is ready again, SDRAM_STATUS 0
host write of two records with the controller  the engine inside record 0 at the reset, the store not
taking one request in five, ``rst_proc`` 60    ready until it has finished it, SDRAM_LAST_WHOLE 0xFFFFFFFF
words into record 1 (T-12)                     after the reset and 0 later, record 1 untouched
abort 40 words into a host write record        status 3, SDRAM_RECORDS 1, the record whole,
(T-11)                                         SDRAM_LAST_WHOLE 0
capture of three records cut by ``rst_proc``   record 0 whole, records 1 and 2 untouched,
60 cycles into record 1 (T-13)                 SDRAM_LAST_WHOLE 0
capture after the cuts                         done, SDRAM_LAST_WHOLE 0
=============================================  ===========================================================

The cut run was seen to fail on three faults planted by hand in copies of
the design. An engine that starts a record without waiting for all of its
words writes part of the record cut in the client and never leaves the reset
handshake. A command FIFO without ``READ_BUSY`` leaves part of the record that
the engine was writing, and the engine then waits inside that record for
words that the cleared FIFO no longer holds. A client that stops sending at
an abort leaves the engine waiting for the rest of the record, so the job
never ends. The cut run passes with the same results at e395617.

8.7 Job Engine Testbench
------------------------

``make sdram-engine-unit``, part of ``make sdram-unit``, runs ``sdram_engine``
alone in Verilator, with both crossing FIFOs and the controller's request
port played by the testbench in ``clk_sdram``. The return FIFO empties and
holds its engine port while its hold is high. The command FIFO keeps
serving an engine that is busy with a record through a reset from
``clk_proc``, and answers the reset, emptying and holding its port, in a
later cycle in which the engine is not busy. It offers no word in the two
cycles after its hold, and its words and fill count show three cycles after
they are written. The two holds can rise and fall up to two cycles apart,
because each FIFO synchronizes the same ``clk_proc`` request through its own
registers. A pop of the return FIFO shows in its free count
three cycles later. The controller returns read data in order nine cycles
after the request, as on a linear stream in an open row, and can refuse
requests at random. The rules below are checked in every cycle.

==============  ================================================================================
Rule            Check
==============  ================================================================================
Initialization  no command word leaves the FIFO while ``initialized`` is low
Room            during a read job, from the third cycle after a hold, the free count covers
                every read in flight and the end message
Full FIFO       from the third cycle after a hold, the engine never offers a record or an end
                to a full return FIFO
Jobs            every request and record belongs to the job whose start words the testbench
                sent, in address order, with the job's words, and the end carries status 2
                for a whole job or 3 after an abort. A request or message while no job runs
                is an error
Whole records   after a crossing reset a write job finishes the record in progress whole,
                with its own words, and starts no other, and the command FIFO answers
                within 2,000 cycles. A record is in progress when a word of it was
                requested before the first hold, or when ``down_busy`` was high in the
                cycle of the first hold and the cycle after. The engine's count of whole
                records equals the records written by the job
==============  ================================================================================

The cases are listed below.

===============  ==================================================================================
Case             Stimulus
===============  ==================================================================================
power-up         a capture offered 200 cycles before ``initialized`` rises
jobs             host write and readout of 3 records across a row, capture and replay of 4
                 records with 30 % of the requests refused
held reads       readout of 6 records with the return path held until no read is offered, then
                 released, and again with an abort
crossing sweep   a readout and a capture, each cut by a crossing reset 0 to 10 cycles after its
                 start words, with either hold up to 2 cycles ahead (110 runs), then 80 idle
                 cycles and a host write
record cuts      a capture of 3 records, its words all offered at once, cut by a crossing reset
                 inside the first or second record, or 0 to 4 cycles after the second ends,
                 with either hold up to a cycle ahead, with the controller taking every
                 request and refusing 30 % of them (54 runs), then a host write
``rst_sdram``    reset in mid-capture, then a readout offered before initialization
===============  ==================================================================================

The run at commit 2f04e46, before the record cuts were added, passed all
seven checks in 40,101 cycles. The
tightest room seen was one word beyond the reads in flight, the word of the
end message, in the held reads, where one record word and one new read each
take a word in the last cycles before the reads stop. ``make
sdram-unit-faults`` plants the three job engine faults that the bring-up
bench missed (section 9) with the faults of section 8.2, and at 2f04e46
each made the testbench fail, as listed below.

====================  ==================================================  ====================================
Fault                 Change                                              First error
====================  ==================================================  ====================================
``command-kept``      command and spare registers emptied by              a read with no job running
                      ``rst_sdram`` only, not in the reset handshake
``read-room-short``   read room one word less (reads in flight plus 3)    no room for the reads in flight and
                                                                          the end
``early-pop``         FIFO popped before the controller is initialized    a command word taken before
                                                                          ``initialized``
``open-in-hold``      record opened when only the hold register is low,   a write with no job running
                      also in the cycle in which a FIFO hold rises
====================  ==================================================  ====================================

The kept command registers matter only when the return FIFO's hold rises
before the command FIFO's. A start job word popped in the cycle before the
command FIFO holds then stays in the command register through the reset and
starts a job after the release that the client never sent. The sweep first
meets it with the holds one cycle apart, one cycle after the start words.
The bring-up bench and the top-level testbench resolve both synchronizers in
the same cycle, so they cannot show it. The early pop has no effect in the
store, because the client sends no word before ``sdram_ready``, which
follows ``initialized``, and the testbench holds the engine to its own rule
of section 5.3. With the room one word short, the engine waits with the end
message for the client to pop. No word is lost, because the controller holds
its read data.

At commit 756b897 the engine finishes a record through a reset from
``clk_proc``, and the record cuts fail in 2 of their 24 runs, in the same
way again at 42075fe. The command
FIFO's hold rises, a cycle ahead of the return FIFO's or with it, in the
cycle in which
the engine takes the first word of the third record, whose words are all in
the FIFO. The record is not yet open in that cycle, so the hold empties the
command and spare registers, and the spare held the record's second word.
The record then goes on with the FIFO's next word, writes every later word
one address early (first error: the write of 0x0A1505 carries the word for
0x0A1506) and waits for a 130th word that never comes. The engine stays
busy, so the command FIFO never answers the reset, and the first word of the
next job is written as the last word of the cut record. At that commit the
other seven checks pass, and ``make sdram-unit-faults`` judges no fault,
because it requires both testbenches to pass on the unchanged design first.

The cause was that the engine judged the start of a record through its hold
register, a cycle late, while the prefetch registers and the FIFO's read port
followed the hold at once and took the record as not yet open. From 14c7e1c
the engine opens a record, raising ``down_busy``, in the cycle before it
offers the first word, and only in a cycle without a hold (section 5.3).
Keeping the prefetch registers in any cycle in which a request is taken, the
other fix considered, passes this testbench as well (tried at 600272c),
because its stand-in for the command FIFO serves a busy engine again at
once. The design's FIFO would still stop its read port under the record for
that cycle, clear its pointer synchronizer and then compare its read pointer
with zero for two cycles, which is harmless only because all the words of
the record are already in it. The first version of the fix cleared the open
record from the last word's request handshake, and ``clk_sdram`` out of
context fell to 136.09 and 133.33 MHz on seeds 1 and 2. e395617 decodes the
open record from the word count again, with a flag only for the cycles before
the first word, and reaches 142.71 and 141.34 MHz (``runs/ooc/``).

At e395617 all eight cases pass in 103,489 cycles. The record cuts were
extended to the 54 runs above, with the rule for a record in progress that
the open record needs. With requests refused, a record was open with its
first word not yet taken when a hold rose in 1 of the 27 runs. ``make
sdram-unit-faults`` catches the four faults of the table above and the five
of section 8.2 at 4756048, and the design before 14c7e1c fails the record
cuts as described. The message model of section 7.1 takes the start of a
record and the hold as separate steps, so it does not reach this cycle, and
it was neither changed nor run again.

The idle engine's start condition taken from the reset copy instead of the
hold register (section 9) passes this testbench as well (tried at 2f04e46).
A word that the idle engine takes while the hold register is high does not
change its state, so it is lost in the same way as the words that the hold
empties, and that term rests on the argument of section 5.3.

9. Bring-up Bench
=================

``make sdram-ctrl-unit`` lints ``sdram_controller``, ``sdram_engine`` and
``sdram_pins`` and runs the bring-up bench ``tb/unit/sdram_ctrl`` in Icarus.
The bench joins the job engine, the controller and the I/O registers to both
crossing FIFOs, with ``clk_proc`` at 73.728 MHz and the return FIFO cut to 32
words, so that a held readout throttles the engine. Its SDRAM model samples
commands 7.5 ns after each ``clk_sdram`` edge, drives read data from tAC
after the edge ``CL - 1`` clocks after the READ until tOH after the next
edge, and checks every command against the timing of section 2.1, the open
rows, the power-up sequence, the mode register, the refresh interval
(``REFRESH_INTERVAL + 7`` cycles at most) and DQ driven by both sides.

The bench runs the jobs below, then 4,000 requests straight on the
controller's request port to two rows of every bank with random gaps, and
compares every record word and read with a reference image.

* a capture across a bank boundary and a host write across a row change,
* a readout with the return path held for long stretches, and a replay,
* a replay aborted after 150 words and a capture aborted after its first
  record, each followed by a job that reads the same area,
* an abort sent to the idle engine,
* ``rst_proc`` during a held readout, and ``rst_sdram`` during a capture,
  each followed by jobs that read the records written before,
* ``rst_proc`` 50 words into the second record of a host write, after which
  a readout finds the first record written and the second as it was.

A capture was aborted after 77 words until the records were made whole
(section 4.5). The engine then waits for the rest of that record, behind
which the abort lies, and the job never ends, so the bench now aborts
between records as the client does.

It also fails if the engine ever waits on a full return FIFO, or if the
issue stage takes a request in a cycle that writes the bank table. In every
cycle it also checks the engine's hold register against its own copy of
``rst_sdram`` and both FIFO holds taken one cycle late. The engine's reset
copy must lie inside the hold register, and while the bench's copy is high
no message may be offered to the return FIFO, and outside a write record no
request of the engine may be accepted and no command word taken. The command
FIFO must not clear its read side while the engine is inside a record. The
power-up wait is shortened to 100 cycles. The runs of commit 4d9edb1 gave the
results below.

========  ================  =====  ======  =========  ======  ======
CL        Refresh interval  READs  WRITEs  REFRESHes  Errors  Result
========  ================  =====  ======  =========  ======  ======
2         780               4,557  3,723   28         0       pass
3         780               4,543  3,739   28         0       pass
3         37                4,507  3,745   765        0       pass
========  ================  =====  ======  =========  ======  ======

The request register of section 6.5 delays every request by one cycle, so
the direct requests meet the refreshes at other points. The runs of commit
d8931bb gave the results below.

========  ================  =====  ======  =========  ======  ======
CL        Refresh interval  READs  WRITEs  REFRESHes  Errors  Result
========  ================  =====  ======  =========  ======  ======
2         780               4,581  3,702   28         0       pass
3         780               4,640  3,642   28         0       pass
3         37                4,521  3,737   757        0       pass
========  ================  =====  ======  =========  ======  ======

With the whole records of section 4.5 and the cases above (commit aea0b3e),
the runs gave the results below.

========  ================  =====  ======  =========  ======  ======
CL        Refresh interval  READs  WRITEs  REFRESHes  Errors  Result
========  ================  =====  ======  =========  ======  ======
2         780               4,846  3,825   30         0       pass
3         780               4,879  3,790   31         0       pass
3         37                4,801  3,855   815        0       pass
========  ================  =====  ======  =========  ======  ======

With each write record opened a cycle before its first word (section 5.3,
commit e395617), the runs gave the results below. Every record now starts a
cycle later, which moves all the requests behind it.

========  ================  =====  ======  =========  ======  ======
CL        Refresh interval  READs  WRITEs  REFRESHes  Errors  Result
========  ================  =====  ======  =========  ======  ======
2         780               4,863  3,808   30         0       pass
3         780               4,821  3,849   31         0       pass
3         37                4,782  3,874   821        0       pass
========  ================  =====  ======  =========  ======  ======

The 37-cycle interval makes refreshes meet requests in every state of the
pipeline. ``make sdram-ctrl-faults`` plants the faults of
``tb/unit/sdram_ctrl/bench_faults.tsv``, one at a time, and each must make a
CL 3 run fail. All eight were caught at f630c7e, each in the run with the
37-cycle interval. The prefetch-order fault was added later and was caught
in the same way at 4d9edb1, with the table extended by its row. The
engine-hold-reset-only fault was added with the hold register and was caught
at d8931bb, first by the request and message checks of the hold. At that
commit all ten were caught in the 37-cycle run. They are listed below.

======================  ==========================================================
Fault                   Change
======================  ==========================================================
turnaround              WRITE one cycle earlier after a READ (S4)
read-latency            read data taken one cycle early
no-bypass-new           no bypass for a request entering lookup (B1)
no-bypass-held          no bypass for a request held in lookup (B1)
no-refresh-priority     request commands while a refresh is due (S1)
no-table-stall          transfer in a cycle that writes the bank table (S2)
no-read-credit          engine reads without room held in the return FIFO
short-power-up          power-up wait two cycles short
prefetch-order          engine's spare register passed over when it holds a word
engine-hold-reset-only  engine's hold register loaded with ``rst_sdram`` alone,
                        without the FIFO holds
======================  ==========================================================

At e395617 the bench catches nine of the ten, and ``make sdram-ctrl-faults``
fails. ``no-bypass-held`` is missed in both runs. Its requests now reach the
controller in other cycles, and the runs no longer meet a request held in
lookup while the issue stage changes its bank, which the fault needs. The
fault was caught at 2876861, whose engine starts records a cycle sooner. The
controller testbench of section 8.2 catches it at both CAS latencies (first
error: a READ to bank 1, which is closed), tried once at 14c7e1c, but it is
not among the planted faults of ``make sdram-unit-faults``.

The bench is a bring-up aid. It does not replace the controller testbench of
section 7.6, and it does not model the retention of the array, the read
data of a READ cut by a reset or any board or device timing beyond the
figures above. DQM is only checked to be low on every access. Three faults
of the job engine were tried once at 4d9edb1 and were not caught by this
bench: the command and spare registers not emptied in the reset handshake,
the read room with one word less (reads in flight plus three) and a FIFO pop
before the controller is initialized. The job engine testbench of section
8.7 catches all three. At d8931bb the idle engine's start condition was
tried once on the reset copy instead of the hold register, and the bench
passed. The command registers are emptied by the FIFO hold itself, so the
idle engine has no word to take, and that term rests on the same argument.
