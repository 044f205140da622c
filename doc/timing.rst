..
   ===========================================================================
   timing.rst : clock crossings and I/O timing budgets of parmacety_top
   ===========================================================================

############################################
parmacety-mbs Receive Image: Timing Budgets
############################################

1. Design
=========

The receive image runs on the clocks of the specification, section 11.1.
nextpnr times every path that starts and ends in one of them. The paths
between two clocks and the paths at the pins are bounded here instead. Every
clock crossing of the routed design ends in a synchronizer or in data held
stable by its protocol, and its routed delay is held below a limit derived
from that protocol. Every external interface has a timing budget that combines
the routed delays with the figures of the board and of the devices at the
pins.

Every measured figure comes from the place-and-route runs of both variants.
The crossing check of section 2.4 and the pin paths of sections 3 to 9 come
from the locked release runs of commit 543420b (release 1.2), made by
``make release`` on a clean checkout, four seeds (1 to 4) per variant around
the shell lock (``runs/pnr/543420b/``). Each pin path table gives, for each
variant, the worst delay and the least slack over the four seeds, with the
pin and the seed. The crossing table of section 2.3 gives seed 1 of the same
runs. Three kinds of figure are used and are marked in every table.

=========  ===================================================================
Kind       Meaning
=========  ===================================================================
measured   routed delay of the run, from the SDF that nextpnr writes for the
           routed netlist (the slow end of its delay model)
device     fixed delay of a dedicated path in nextpnr's model of the device,
           the same on every seed
assumed    board, partner device or FPGA figure that nextpnr does not model,
           to be checked against the parts fitted
=========  ===================================================================

nextpnr models the global clock networks of the LFE5U-85F with no delay. Every
figure below that depends on the clock insertion delay from a PLL output or a
clock pin to the cells is therefore assumed.

1.1 Clocks
----------

The clocks of the specification, section 11.1, have the periods below.

==================  ==========  ==========  ===================================
Clock               Frequency   Period      Use at the pins
==================  ==========  ==========  ===================================
``clk_proc``        73.728 MHz  13.563 ns   ``fe_trigger``, MDC and MDIO, status outputs
``clk_link``        73.728 MHz  13.563 ns   link capture, 6.782 ns per bit
``clk_eth_tx``      125 MHz     8.000 ns    RGMII transmit data, 4.000 ns per bit
``clk_eth_tx90``    125 MHz     8.000 ns    ``rgmii_txc``, 2.000 ns after the data
``rgmii_rxc``       125 MHz     8.000 ns    RGMII receive capture, ``clk_eth_rx``
``clk_sdram``       100 MHz     10.000 ns   SDRAM controller and job engine
SDRAM pin clock     100 MHz     10.000 ns   ``sdram_clk``, 7.500 ns after ``clk_sdram``
``clk_ref``         16.384 MHz  61.035 ns   ``fe_ref``
==================  ==========  ==========  ===================================

1.2 Pin Paths
-------------

``tools/io_paths.py`` reads the routed netlist, the SDF, the JSON report and
the log of a run, as the crossing check does (section 2.1), and reports the
routed paths between the pins and the fabric. Every pin of the LPF belongs to
one external interface, and every pin of an interface must have a path in each
direction that it uses. The path kinds are listed below. A delay includes the
clock-to-output delay of the register that launches it and the setup time of
the register or I/O cell that captures it, where there is one.

=============================  =========================================  ==============================
Path                           From, to                                   Slack against
=============================  =========================================  ==============================
pad to input cell              pad to its DDR cell or input register      none, a dedicated route
input cell to first register   DDR cell or input register to the fabric   one period of its clock
pad to first register          pad to a fabric register                   one period of the register's
                                                                          clock
register to output cell        fabric register to a DDR cell or output    one period of its clock
                               register
register to enable cell        fabric register to a tristate register     one period of its clock
register to pad                fabric register to a pad without an I/O    one period of the launching
                               register                                   clock
register to enable pin         fabric register to the tristate control    one period of the launching
                               of a pad without an I/O register           clock
output cell, constant data     DDR cell or output register with fixed     none, a forwarded clock or a
                               data                                       held level
pad to PLL or clock buffer     clock pin to its PLL or global buffer      none, a dedicated route
=============================  =========================================  ==============================

Both data inputs of an output DDR cell are taken on the rising edge, and both
outputs of an input DDR cell leave on it, so every fabric path has a full
period. A path between a register and a pad without an I/O register is not
constrained by nextpnr, and one period of its clock is a bound chosen here. The
tool fails on a run that lacks a file, an LPF pin outside every interface, a
pin without a required path, an SDF line that it does not read, a report
without its clock constraints and a path that misses its bound. nextpnr prints
the worst path between each clock and the pins without an I/O register, and
these must agree with the tool to within 0.02 ns. A self-test plants four
faults in copies of the run (output cell data inputs without a driver, a pin
outside every interface, a log path 0.5 ns longer and a report without clocks)
and requires each to be caught. ``make io-paths`` runs the tool on every locked
run and writes ``build/release/io-paths/``, one report per run and a summary of
the worst path of each interface and kind over the runs. ``make release`` runs
it after the locked runs, and ``IO_PATHS_RUNS`` can name other runs, such as the
free runs of ``make pnr``.

.. code-block:: sh

   make io-paths IO_PATHS_RUNS="build/flow/128/seed1 build/flow/256/seed1"

2. Clock Crossings
==================

2.1 Method
----------

``tools/crossings.py`` reads the routed netlist that nextpnr writes
(``--write``) and an SDF file that nextpnr writes for the same netlist. The
SDF holds the routed delay of every net arc and the delay model of every cell,
and it agrees with the cross-domain paths that nextpnr prints in its log to
within 0.02 ns, which the tool checks on every run.

The clock of a cell is the net at its clock pin. A crossing is any path from a
cell output launched by one clock, through logic, to a cell input checked
against another clock. The lock outputs of the PLLs and the input pins are
launched by no clock and count as asynchronous sources. A LUT RAM is taken as
launched by its write clock, because nextpnr times only its read address.

Each crossing must end in one of the following, or the tool fails.

* The first stage of a synchronizer, a flip-flop whose output net carries the
  ``async_reg`` mark of ``sync_bit``, ``reset_sync`` or the Gray pointer
  registers, with no logic between the source register and the synchronizer.
* The asynchronous reset input of a ``reset_sync`` stage, which is asserted
  asynchronously and released through the chain.
* A register that samples data held stable by its protocol, listed by source
  register in the tool.

A block RAM clocked from two domains must also be listed in the tool. A
synchronizer whose ``async_reg`` mark is lost in logic mapping is reported as
unsynchronized and never passes on its name alone. The receive domain
``clk_eth_rx`` runs on the ``rgmii_rxc`` net and is reported under that name.

2.2 Limits
----------

Each crossing is bounded by the limit below. ``T_dst`` and ``T_src`` are the
periods of the destination and source clocks.

======================  ======================  ==============================================
Method                  Limit                   Reason
======================  ======================  ==============================================
synchronizer            ``T_dst``               The level or toggle then reaches the first
                                                stage within one cycle, so the latency stays at
                                                the stage count plus one cycle, which the reset
                                                handshake and the 74-cycle clock timeout assume.
Gray pointer, each bit  min(``T_src``,          A pointer moves at most once per source cycle.
                        ``T_dst``)              When every bit arrives within one source period
                                                the destination never samples bits of two
                                                increments, and the skew between bits stays
                                                below one period of either clock.
reset assertion         ``T_dst``               The reset is asserted asynchronously and
                                                reaches the chain within one cycle of its
                                                cause.
handshake data          2 ``T_dst``             The data change with the request toggle and are
                                                sampled one cycle after the request leaves its
                                                two-stage synchronizer, so they have settled
                                                for two destination periods plus the request's
                                                own delay.
queue entry             ``T_dst``               The entry is written with the write pointer,
                                                and the reader may register it in the cycle
                                                that the pointer leaves its synchronizer, one
                                                destination period plus the pointer's delay
                                                after the write.
held ring pointer       2 ``T_dst``             A frame ring sends its committed end and its
                                                released pointer as a held value with a
                                                toggle. The value changes with the toggle and
                                                stays until the echo returns, and it is taken
                                                one cycle after the toggle leaves its two-stage
                                                synchronizer, as for handshake data.
reply header            2 ``T_dst``             The reply header registers change only while no
                                                reply is in flight, one ``clk_proc`` cycle
                                                before the reply toggle. The transmitter first
                                                uses them one cycle after the toggle leaves its
                                                two-stage synchronizer, and it returns the
                                                toggle only after the last header byte.
configuration data      2 ``T_dst``             Held by the settings handshake, sampled as for
                                                handshake data.
delay control           ``T_dst``               A register steps the delay cell directly. The
                                                step moves the delay line at once, so only a
                                                glitch-free source is required (section 2.4).
dual-clock block RAM    no routed path          The array is inside the block. A word is first
                                                read at least one destination period after its
                                                write, by the FIFO pointer, by slot ownership
                                                through the queue, by the committed end of a
                                                frame ring or by the reply toggle.
======================  ======================  ==============================================

The LUT RAM of the packet queue is timed only from its output, because
nextpnr has no delay from the write clock to the stored word. The write time
inside the slice is assumed below 2 ns, which leaves the queue entry within
its 8.000 ns limit.

2.3 Crossing Table
------------------

Every crossing of the routed design is listed below with the register that it
enters (the first synchronizer stage where there is one) and its limit. The
figures come from the crossing reports of the locked release runs of commit
543420b, seed 1, for 128 and for 256 beams. The delay is the worst routed
delay of the crossing from the launching clock edge to the register input
including setup, and the bits are its endpoints. Register names are those of
the routed netlist under ``u_shell``, where logic mapping may name a register
after the net that it drives (``u_link_rx.events_seen_cause`` is
``u_link_rx.u_events.dst_data``).

============================  ==============  ========================  =====================================================  ====  =========  =========  =========
Crossing                      From, to        Method                    Destination register                                   Bits  Limit      128 beams  256 beams
============================  ==============  ========================  =====================================================  ====  =========  =========  =========
link FIFO write pointer       link, proc      Gray pointer              ``u_link_rx.u_fifo.wr_gray_meta``                      10    13.563 ns  1.59 ns    1.60 ns
link FIFO read pointer        proc, link      Gray pointer              ``u_link_rx.u_fifo.rd_gray_meta``                      10    13.563 ns  1.51 ns    1.55 ns
link FIFO array               link, proc      dual-clock block RAM      ``u_link_rx.u_fifo.memory``                            -     -          -          -
link events request           link, proc      toggle handshake          ``u_link_rx.u_events.request_chain``                   1     13.563 ns  1.09 ns    1.11 ns
link events acknowledge       proc, link      toggle handshake          ``u_link_rx.u_events.acknowledge_chain``               1     13.563 ns  1.47 ns    1.47 ns
link events data              link, proc      handshake data            ``u_link_rx.events_seen_cause``                        4     27.126 ns  1.63 ns    1.63 ns
link settings request         proc, link      toggle handshake          ``u_link_rx.u_settings.request_chain``                 1     13.563 ns  1.06 ns    1.06 ns
link settings acknowledge     link, proc      toggle handshake          ``u_link_rx.u_settings.acknowledge_chain``             1     13.563 ns  1.41 ns    1.41 ns
link settings data            proc, link      handshake data            ``u_link_rx.settings``                                 43    27.126 ns  1.36 ns    1.34 ns
link state request            link, proc      toggle handshake          ``u_link_rx.u_state.request_chain``                    1     13.563 ns  1.12 ns    1.12 ns
link state acknowledge        proc, link      toggle handshake          ``u_link_rx.u_state.acknowledge_chain``                1     13.563 ns  0.90 ns    0.90 ns
link state data               link, proc      handshake data            ``u_link_rx.state_proc``                               131   27.126 ns  1.60 ns    1.59 ns
lane lock                     link, proc      two-stage synchronizer    ``u_link_rx.u_locked.chain``                           1     13.563 ns  1.33 ns    1.33 ns
clock beat                    link, proc      three-stage synchronizer  ``u_link_rx.u_beat.chain``                             1     13.563 ns  1.20 ns    1.15 ns
link PLL lock                 PLL, proc       two-stage synchronizer    ``u_link_rx.u_pll.chain``                              1     13.563 ns  3.09 ns    3.10 ns
link PLL lock, registers      PLL, proc       two-stage synchronizer    ``u_register_file.u_link_pll_locked.chain``            -     13.563 ns  merged     merged
Ethernet PLL lock             PLL, proc       two-stage synchronizer    ``u_eth_pll_locked.chain``                             1     13.563 ns  5.76 ns    5.51 ns
processing reset              PLL, proc       reset assertion           ``u_clock_reset.u_rst_proc.chain``                     2     13.563 ns  6.54 ns    6.70 ns
link reset                    PLL, link       reset assertion           ``u_clock_reset.u_rst_link.chain``                     2     13.563 ns  3.25 ns    3.25 ns
link clock missing            proc, link      reset assertion           ``u_clock_reset.u_rst_link.chain``                     2     13.563 ns  1.92 ns    1.92 ns
transmit reset                PLL, eth_tx     reset assertion           ``u_clock_reset.u_rst_eth_tx.chain``                   2     8.000 ns   4.69 ns    4.69 ns
transmit reset request        proc, eth_tx    reset assertion           ``u_clock_reset.u_rst_eth_tx.chain``                   2     8.000 ns   3.09 ns    3.09 ns
PHY reset                     PLL, eth_tx     reset assertion           ``u_clock_reset.u_rst_phy.chain``                      2     8.000 ns   5.48 ns    5.48 ns
PHY reset, processing unlock  proc, eth_tx    reset assertion           ``u_clock_reset.u_rst_phy.chain``                      2     8.000 ns   3.66 ns    3.66 ns
PHY management reset          PLL, proc       reset assertion           ``u_clock_reset.u_rst_proc_pll.chain``                 2     13.563 ns  5.84 ns    5.88 ns
PHY out of reset              eth_tx, proc    two-stage synchronizer    ``u_phy_management.u_phy_reset.chain``                 1     13.563 ns  1.47 ns    1.47 ns
RXC missing                   proc, eth_rx    reset assertion           ``u_clock_reset.u_rst_eth_rx.chain``                   2     8.000 ns   3.58 ns    3.58 ns
SDRAM reset                   PLL, sdram      reset assertion           ``u_clock_reset.u_rst_sdram.chain``                    2     10.000 ns  5.55 ns    5.10 ns
SDRAM reset request           proc, sdram     reset assertion           ``u_clock_reset.u_rst_sdram.chain``                    2     10.000 ns  2.21 ns    2.21 ns
packet slots                  proc, eth_tx    dual-clock block RAM      ``u_beam_output.u_buffer.u_slots``                     -     -          -          -
packet queue pointer          proc, eth_tx    Gray pointer              ``u_beam_output.u_buffer.write_gray_meta``             5     8.000 ns   1.60 ns    1.77 ns
packet queue entries          proc, eth_tx    queue entry (LUT RAM)     ``u_beam_output.u_transmit.head_*``                    56    8.000 ns   1.80 ns    1.94 ns
slot returns                  eth_tx, proc    one toggle per slot       ``u_beam_output.u_buffer.returned_meta``               16    13.563 ns  1.77 ns    1.70 ns
settings request              proc, eth_tx    request and acknowledge   ``u_beam_output.u_buffer.request_chain``               1     8.000 ns   2.04 ns    1.91 ns
settings acknowledge          eth_tx, proc    request and acknowledge   ``u_beam_output.u_buffer.acknowledge_chain``           1     13.563 ns  1.73 ns    1.73 ns
settings data                 proc, eth_tx    handshake data            ``u_beam_output.config_eth``                           234   16.000 ns  2.50 ns    2.37 ns
reply slots                   proc, eth_tx    dual-clock block RAM      ``u_beam_output.u_buffer.u_reply_slots``               -     -          -          -
reply request                 proc, eth_tx    toggle handshake          ``u_beam_output.u_buffer.reply_request_chain``         1     8.000 ns   2.00 ns    2.00 ns
reply return                  eth_tx, proc    toggle handshake          ``u_beam_output.u_buffer.reply_return_chain``          1     13.563 ns  1.68 ns    1.68 ns
reply header                  proc, eth_tx    reply header              ``u_beam_output.u_transmit.*``                         205   16.000 ns  5.71 ns    5.70 ns
readout slots                 proc, eth_tx    dual-clock block RAM      ``u_beam_output.u_buffer.u_readout_slots``             -     -          -          -
readout write count           proc, eth_tx    Gray pointer              ``u_beam_output.u_buffer.readout_written_gray_meta``   2     8.000 ns   2.02 ns    2.02 ns
readout return count          eth_tx, proc    Gray pointer              ``u_beam_output.u_buffer.readout_returned_gray_meta``  2     8.000 ns   2.22 ns    2.19 ns
request ring array            eth_rx, proc    dual-clock block RAM      ``u_eth_receive.u_requests.u_memory``                  -     -          -          -
request ring end              eth_rx, proc    toggle handshake          ``u_eth_receive.u_requests.wr_toggle_chain``           1     13.563 ns  1.15 ns    1.15 ns
request ring end echo         proc, eth_rx    toggle handshake          ``u_eth_receive.u_requests.wr_echo_chain``             1     8.000 ns   1.30 ns    1.28 ns
request ring end value        eth_rx, proc    held ring pointer         ``u_eth_receive.u_requests.wr_seen``                   11    27.126 ns  1.53 ns    1.53 ns
request ring release          proc, eth_rx    toggle handshake          ``u_eth_receive.u_requests.rd_toggle_chain``           1     8.000 ns   1.37 ns    1.37 ns
request release echo          eth_rx, proc    toggle handshake          ``u_eth_receive.u_requests.rd_echo_chain``             1     13.563 ns  1.34 ns    1.34 ns
request release value         proc, eth_rx    held ring pointer         ``u_eth_receive.u_requests.rd_seen``                   11    16.000 ns  1.63 ns    1.90 ns
answer ring array             eth_rx, eth_tx  dual-clock block RAM      ``u_eth_receive.u_answers.u_memory``                   -     -          -          -
answer ring end               eth_rx, eth_tx  toggle handshake          ``u_eth_receive.u_answers.wr_toggle_chain``            1     8.000 ns   1.29 ns    1.29 ns
answer ring end echo          eth_tx, eth_rx  toggle handshake          ``u_eth_receive.u_answers.wr_echo_chain``              1     8.000 ns   1.33 ns    1.32 ns
answer ring end value         eth_rx, eth_tx  held ring pointer         ``u_eth_receive.u_answers.wr_seen``                    12    16.000 ns  1.41 ns    1.30 ns
answer ring release           eth_tx, eth_rx  toggle handshake          ``u_eth_receive.u_answers.rd_toggle_chain``            1     8.000 ns   1.33 ns    1.31 ns
answer release echo           eth_rx, eth_tx  toggle handshake          ``u_eth_receive.u_answers.rd_echo_chain``              1     8.000 ns   1.16 ns    1.16 ns
answer release value          eth_tx, eth_rx  held ring pointer         ``u_eth_receive.u_answers.rd_seen``                    12    16.000 ns  1.42 ns    1.42 ns
host write ring array         eth_rx, proc    dual-clock block RAM      ``u_eth_receive.u_hostwrites.u_memory``                -     -          -          -
host write ring end           eth_rx, proc    toggle handshake          ``u_eth_receive.u_hostwrites.wr_toggle_chain``         1     13.563 ns  1.08 ns    1.08 ns
host write ring end echo      proc, eth_rx    toggle handshake          ``u_eth_receive.u_hostwrites.wr_echo_chain``           1     8.000 ns   1.05 ns    1.05 ns
host write ring end value     eth_rx, proc    held ring pointer         ``u_eth_receive.u_hostwrites.wr_seen``                 11    27.126 ns  1.33 ns    1.33 ns
host write ring release       proc, eth_rx    toggle handshake          ``u_eth_receive.u_hostwrites.rd_toggle_chain``         1     8.000 ns   1.34 ns    1.34 ns
host write release echo       eth_rx, proc    toggle handshake          ``u_eth_receive.u_hostwrites.rd_echo_chain``           1     13.563 ns  1.23 ns    1.22 ns
host write release value      proc, eth_rx    held ring pointer         ``u_eth_receive.u_hostwrites.rd_seen``                 11    16.000 ns  1.34 ns    1.57 ns
receive settings request      proc, eth_rx    toggle handshake          ``u_eth_receive.u_settings.request_chain``             1     8.000 ns   1.14 ns    1.28 ns
receive settings acknowledge  eth_rx, proc    toggle handshake          ``u_eth_receive.u_settings.acknowledge_chain``         1     13.563 ns  1.70 ns    1.82 ns
receive settings data         proc, eth_rx    handshake data            ``u_eth_receive.settings``                             112   16.000 ns  1.86 ns    1.88 ns
receive counters request      eth_rx, proc    toggle handshake          ``u_eth_receive.u_counters.request_chain``             1     13.563 ns  1.59 ns    1.59 ns
receive counters acknowledge  proc, eth_rx    toggle handshake          ``u_eth_receive.u_counters.acknowledge_chain``         1     8.000 ns   1.84 ns    1.84 ns
receive counters data         eth_rx, proc    handshake data            ``u_eth_receive.counters``                             64    27.126 ns  1.62 ns    1.62 ns
SDRAM command write pointer   proc, sdram     Gray pointer              ``u_sdram_store.u_command_fifo.wr_gray_meta``          10    10.000 ns  1.56 ns    1.56 ns
SDRAM command read pointer    sdram, proc     Gray pointer              ``u_sdram_store.u_command_fifo.rd_gray_meta``          10    10.000 ns  1.30 ns    1.41 ns
SDRAM command array           proc, sdram     dual-clock block RAM      ``u_sdram_store.u_command_fifo.memory``                -     -          -          -
SDRAM return write pointer    sdram, proc     Gray pointer              ``u_sdram_store.u_return_fifo.wr_gray_meta``           10    10.000 ns  1.11 ns    1.11 ns
SDRAM return read pointer     proc, sdram     Gray pointer              ``u_sdram_store.u_return_fifo.rd_gray_meta``           10    10.000 ns  1.61 ns    1.61 ns
SDRAM return array            sdram, proc     dual-clock block RAM      ``u_sdram_store.u_return_fifo.memory``                 -     -          -          -
SDRAM ready                   sdram, proc     two-stage synchronizer    ``u_sdram_store.u_initialized.chain``                  1     13.563 ns  1.28 ns    1.29 ns
SDRAM last whole request      sdram, proc     toggle handshake          ``u_sdram_store.u_whole.request_chain``                1     13.563 ns  1.06 ns    1.07 ns
SDRAM last whole acknowledge  proc, sdram     toggle handshake          ``u_sdram_store.u_whole.acknowledge_chain``            1     10.000 ns  1.33 ns    1.33 ns
SDRAM last whole data         sdram, proc     handshake data            ``u_sdram_store.whole_value``                          18    27.126 ns  1.29 ns    1.30 ns
RXC beat                      eth_rx, proc    three-stage synchronizer  ``u_clock_reset.rxc_beat_chain``                       1     13.563 ns  1.06 ns    1.06 ns
receive delay controls        proc, eth_rx    delay control             ``rgmii_{rx_ctl,rxd[*]}$tr_io``                        10    8.000 ns   4.48 ns    4.49 ns
external sync                 pin, proc       two-stage synchronizer    ``u_ping_timing.ext_sync_sync.chain``                  1     13.563 ns  1.15 ns    1.00 ns
link FIFO reset               link, proc      reset handshake           ``u_link_rx.u_fifo.u_reset``                           4     13.563 ns  1.45 ns    1.45 ns
link events reset             link, proc      reset handshake           ``u_link_rx.u_events.u_reset``                         4     13.563 ns  1.33 ns    1.53 ns
link settings reset           proc, link      reset handshake           ``u_link_rx.u_settings.u_reset``                       4     13.563 ns  1.62 ns    1.62 ns
link state reset              link, proc      reset handshake           ``u_link_rx.u_state.u_reset``                          4     13.563 ns  1.17 ns    1.05 ns
output buffer reset           proc, eth_tx    reset handshake           ``u_beam_output.u_buffer.u_reset``                     4     8.000 ns   1.85 ns    1.85 ns
request ring reset            eth_rx, proc    reset handshake           ``u_eth_receive.u_requests.u_{wr,rd}_*``               4     8.000 ns   1.31 ns    1.13 ns
answer ring reset             eth_rx, eth_tx  reset handshake           ``u_eth_receive.u_answers.u_{wr,rd}_*``                4     8.000 ns   1.16 ns    1.29 ns
host write ring reset         eth_rx, proc    reset handshake           ``u_eth_receive.u_hostwrites.u_{wr,rd}_*``             4     8.000 ns   1.36 ns    1.32 ns
receive settings reset        proc, eth_rx    reset handshake           ``u_eth_receive.u_settings.u_reset``                   4     8.000 ns   1.14 ns    1.14 ns
receive counters reset        eth_rx, proc    reset handshake           ``u_eth_receive.u_counters.u_reset``                   4     8.000 ns   1.29 ns    1.29 ns
SDRAM command reset           proc, sdram     reset handshake           ``u_sdram_store.u_command_fifo.u_reset``               4     10.000 ns  1.06 ns    1.05 ns
SDRAM return reset            sdram, proc     reset handshake           ``u_sdram_store.u_return_fifo.u_reset``                4     10.000 ns  1.30 ns    1.22 ns
SDRAM last whole reset        sdram, proc     reset handshake           ``u_sdram_store.u_whole.u_reset``                      4     10.000 ns  1.35 ns    1.35 ns
============================  ==============  ========================  =====================================================  ====  =========  =========  =========

A reset assertion reaches both stages of its synchronizer. The second stage is
named after the reset that it drives (``rst_link``, and ``rst_proc`` outside
``u_shell``), so every reset row has two endpoints. From ``clk_proc`` each
synchronizer is asserted by its bit of ``reset_hold``, which holds a reset
requested through the RESET register, and the link and receive synchronizers
also by the clock presence flags ``link_clock_missing`` and ``rxc_missing``,
which the report gives as one path. The link, transmit, PHY and SDRAM
synchronizers are asserted both by a PLL lock and from ``clk_proc``, so their
endpoints appear in two rows. The bits of the table therefore add up to 1,140,
against the 1,132 endpoints of the runs.

The PHY management unit adds the rows of the processing unlock, the PHY
management reset and the PHY out of reset, and section 2.4 gives their worst
delays over the four seeds. ``rst_proc_pll`` is a reset synchronizer of its
own, asserted by the processing PLL lock alone, and its output also asserts
the PHY reset synchronizer in ``clk_eth_tx``. The end of the PHY reset leaves
the ``clk_eth_tx`` register that drives ``phy_reset_n`` and enters a
``sync_bit`` in ``clk_proc`` with no logic between. All three are found by the
rules of section 2.1, so the crossing check needs no new entry for them. In a
first free place and route of 128 beams the PHY reset synchronizer was
asserted by both PLL lock outputs through one logic level, and the path from
the processing PLL, which sits in the opposite corner, took 7.77 ns against
the 8.000 ns limit. It now comes from ``rst_proc_pll``, at most 3.67 ns in the
release runs.

The receive reset is no longer asserted by the Ethernet PLL lock. It is
asserted from ``clk_proc`` when RXC is missing or a reset is requested, so the
row from the PLL into ``clk_eth_rx`` is gone and the RXC missing row takes its
place.

The SDRAM last whole rows carry the record count of SDRAM_LAST_WHOLE from
``clk_sdram`` to ``clk_proc`` in a handshake of its own
(``u_sdram_store.u_whole``, SDRAM Capture and Replay specification, section
4.5). Its data, request, acknowledge and reset synchronizers take the rules of
the other handshakes, so the crossing check needs no new entry for them.

The readout slots and the readout counts are driven by the readout path and
checked in every run. The slots are read after their Gray count, and each
count is a Gray pointer of two bits.

The spread of the routed delays between the bits of a Gray pointer is at most
0.49 ns against 13.563 ns (link FIFO read pointer, 256 beams), 0.72 ns
against 10.000 ns (SDRAM return read pointer, both variants) and 0.54 ns against
8.000 ns (readout return count, 128 beams). The bit skew of the slot returns is
at most 0.58 ns, which does not matter because each slot toggles alone.

The handshake data, the settings of the output buffer and the ring pointer
values are sampled straight from their holding registers (``held_data``,
``config_held``, ``wr_sent`` and ``rd_sent``), with no logic level between.
The report gives the method of the output buffer settings as configuration
data, with the limit of handshake data.

The receive delay controls are the two control inputs of the delay cell of
each of ``rgmii_rx_ctl`` and ``rgmii_rxd[3:0]``, driven from
``rx_delay_move`` and ``rx_delay_direction`` with no logic level between. The
report bounds them by one ``rgmii_rxc`` period. Their rule is given in section
2.4.

Each reset handshake holds four synchronizers, two in each direction. Its row
gives the worst of the four against the limit of the faster clock. The frame
rings use their own copy of the exchange, in ``u_wr_request``,
``u_wr_acknowledge``, ``u_rd_request`` and ``u_rd_acknowledge``.

The reply header is held in ``register_access`` (``reply_slot``,
``reply_mac``, ``reply_ip``, ``reply_port``, ``reply_session``,
``reply_sequence`` and ``reply_count``) and enters 205 registers. Of these, 202
are in ``u_beam_output.u_transmit``: ``other_dest_mac``, ``other_dest_ip``,
``other_dest_port``, the reply lengths (``reply_payload_end``,
``reply_before_last``, ``reply_udp_length`` and ``reply_ip_length``) and the
session, sequence and count of the frame (``frame_fields``, 72 registers).
The other three hold the frame's reply slot, which is named
``u_beam_output.reply_read_address`` after the net that it drives.
The worst of them is ``reply_before_last``, through ten logic levels. Most of
these registers also sample the header during beam packets and answers, when
it may change. The header is then not selected, or the register is loaded
again before a reply frame starts, so such a sample is never used.

One crossing is merged by synthesis in this build. The register file's link
PLL lock synchronizer takes the same input, clock and reset as the one in
``link_rx``, so the two are merged into ``u_link_rx.u_pll.chain``. Its row
keeps its method and limit for a build in which it appears. The receive
counters now have register addresses and ``clk_sdram`` now drives registers,
so the counter handshake and the SDRAM reset synchronizer are no longer
removed.

``clk_ref``, ``clk_eth_tx90`` and the SDRAM pin clock drive only output DDR
cells with constant data, so none of them has a crossing.

2.4 Results
-----------

The eight locked release runs of commit 543420b (``runs/pnr/543420b/``) are
listed below. ``make release`` checked each with the command of section 2.5
and wrote its report to
``build/timing/floorplan/<BEAMS>/seed<SEED>/crossings.txt``. Every run passes.
The last column is the tightest crossing of the run, which in every run is the
assertion of the PHY reset synchronizer in ``clk_eth_tx`` by the Ethernet PLL
lock, against its limit of 8.000 ns. The lock reaches both stages (the second
is ``rst_phy``) with the same delay.

=====  ====  ======  =========  ======  =================  =========  =================
BEAMS  Seed  Groups  Endpoints  Faults  Log paths matched  Self-test  Tightest crossing
=====  ====  ======  =========  ======  =================  =========  =================
128    1     154     1,132      0       11                 4 of 4     5.48 ns
128    2     154     1,132      0       11                 4 of 4     5.27 ns
128    3     154     1,132      0       11                 4 of 4     5.94 ns
128    4     154     1,132      0       11                 4 of 4     5.48 ns
256    1     154     1,132      0       11                 4 of 4     5.48 ns
256    2     154     1,132      0       11                 4 of 4     5.48 ns
256    3     154     1,132      0       11                 4 of 4     5.90 ns
256    4     154     1,132      0       11                 4 of 4     5.27 ns
=====  ====  ======  =========  ======  =================  =========  =================

The tightest crossing of each method over the eight runs is listed below with
its margin against the limit of section 2.2.

==================  ======================================================  =======  ==========================  =========  ========
Method              Destination register                                    Delay    Runs                        Limit      Margin
==================  ======================================================  =======  ==========================  =========  ========
reset assertion     ``u_clock_reset.u_rst_phy.chain``, both stages,         5.94 ns  128 beams, seed 3           8.000 ns   2.06 ns
                    from the Ethernet PLL lock
delay control       ``rgmii_rx_ctl$tr_io``                                  4.49 ns  128 beams, seeds 2, 3, 4,   8.000 ns   3.51 ns
                                                                                     256 beams, seeds 1, 2, 4
Gray pointer        ``u_beam_output.u_buffer.readout_returned_gray_meta``   2.22 ns  128 beams, seeds 1, 4       8.000 ns   5.78 ns
synchronizer        ``u_beam_output.u_buffer.request_chain``                2.06 ns  256 beams, seed 3           8.000 ns   5.94 ns
queue entry         ``u_beam_output.u_transmit.head_bytes``                 2.05 ns  256 beams, seed 2           8.000 ns   5.95 ns
reply header        ``u_beam_output.u_transmit.reply_before_last``          5.73 ns  128 beams, seeds 3, 4       16.000 ns  10.27 ns
configuration data  ``u_beam_output.config_eth``                            2.78 ns  256 beams, seed 2           16.000 ns  13.22 ns
held ring pointer   ``u_eth_receive.u_requests.rd_seen``                    2.06 ns  256 beams, seed 3           16.000 ns  13.94 ns
handshake data      ``u_eth_receive.settings``                              1.92 ns  128 beams, seed 3           16.000 ns  14.08 ns
==================  ======================================================  =======  ==========================  =========  ========

In the release runs of e9e7708 (``runs/pnr/e9e7708/``) the tightest crossing
was the assertion of the transmit reset synchronizer by the Ethernet PLL lock,
at 6.58 ns. With the shell lock of release 1.2 that path takes at most
4.71 ns, and the PHY reset synchronizer, asserted by the same lock, is the
tightest again, as in release 1.0. The least margin of a reset assertion grows
from 1.42 ns to 2.06 ns, and the delay controls gain 0.46 ns of margin. The
margins of the other methods change by at most 0.76 ns. All of these figures
follow the placement of the locked shell, so another lock can move them again.

The spread of the routed delays between the bits of a Gray pointer is at most
0.49 ns against 13.563 ns (link FIFO read pointer), 0.78 ns against
10.000 ns (SDRAM return read pointer) and 0.54 ns against 8.000 ns
(readout return count). The bit skew of the slot returns is at most 0.60 ns.

The crossings of the PHY management unit are listed below with the worst
delay over the four seeds of each variant. The first row repeats the PHY
reset row of section 2.3 over all four seeds.

============================  ============  ========================================  =========  ======================  ======================
Crossing                      From, to      Destination register                      Limit      128 beams               256 beams
============================  ============  ========================================  =========  ======================  ======================
PHY reset                     PLL, eth_tx   ``u_clock_reset.u_rst_phy.chain``         8.000 ns   5.94 ns, seed 3         5.90 ns, seed 3
PHY reset, processing unlock  proc, eth_tx  ``u_clock_reset.u_rst_phy.chain``         8.000 ns   3.67 ns, seed 4         3.66 ns, every seed
PHY management reset          PLL, proc     ``u_clock_reset.u_rst_proc_pll.chain``    13.563 ns  5.87 ns, seeds 2, 4     6.25 ns, seed 3
PHY out of reset              eth_tx, proc  ``u_phy_management.u_phy_reset.chain``    13.563 ns  1.47 ns, seeds 1, 3, 4  1.47 ns, seeds 1, 2, 4
============================  ============  ========================================  =========  ======================  ======================

Against the eight locked runs of 7a6076c (142 groups, 1,047 endpoints and 0
faults in every run, ``runs/pnr/7a6076c/``) the completed shell adds 12 groups
and 85 endpoints. The whole record count of the SDRAM store crosses from
``clk_sdram`` to ``clk_proc`` in a handshake of its own
(``u_sdram_store.u_whole``), which adds 7 groups and 24 endpoints: the
request, the acknowledge, 18 data bits and the four synchronizers of its reset
handshake. The PHY management unit adds 5 groups and 3 endpoints, and the
reply header now enters 205 registers against the 147 of 3aa5820, with the
session, sequence and count of a reply held in
``u_beam_output.u_transmit.frame_fields`` (72 registers). All of them pass
under the rules of section 2.1 and the lists of the tool as they stood. The
shell changes of releases 1.1 and 1.2 add no crossing and remove none, and the
release runs of 83213c4 and e9e7708 gave the same counts.

Earlier, the SDRAM store, the readout share, the host write ring, the
training handshakes and the domain reset requests took the check from 82
groups and 651 endpoints at 55a4c03 to 142 groups and 1,047 endpoints at
3aa5820. On its first run
over these netlists the release target failed every run with 12 faults, as
listed below, and two rules were added before the runs above were checked.

=============================================  ===================  ===================
Item                                           Before the rules     After
=============================================  ===================  ===================
Host write ring block RAMs without a protocol  2                    0
RGMII receive delay controls, unsynchronized   10                   0
Faults                                         12                   0
=============================================  ===================  ===================

The host write ring is a frame ring like the request ring and takes its rule.
The RGMII receive delay cells are stepped from ``clk_proc`` registers
(``rx_delay_move`` and ``rx_delay_direction``). A step moves the delay line at
once with no relation to RXC, so a frame in flight may fail its FCS and is
counted as bad (Interface Specification, section 5.3). The rule accepts a
delay control pin (MOVE, DIRECTION, LOADN) only when it is driven straight from
a register, which cannot glitch, and the self-test now plants a logic level in
front of one and requires the fault.

At 55a4c03 the check had grown from 40 groups and 124 endpoints at cbf4ccc to 82
groups and 651 endpoints. Most of the growth is the receive path and the reply path, and
register access also brings the settings data and the link events data into
use. Before the rules for the frame rings and the reply header were added, the tool failed on the same
netlists, as listed below for 128 beams, seed 1. The new paths are all
protocol-held. None of them was found to be a fault.

=============================================  ===================  ===================
Item                                           Before the rules     After
=============================================  ===================  ===================
Unsynchronized groups, held ring pointers      4 (46 endpoints)     0
Unsynchronized groups, reply header            9 (147 endpoints)    0
Dual-clock block RAMs without a protocol       4                    0
Faults                                         365                  0
=============================================  ===================  ===================

The rules were also checked on a bad input. A 30 ns delay added to one bit of
the request ring's committed end, the answer ring's released pointer and the
reply MAC address is reported over its limit each time (31.31 ns against
27.13 ns, 30.99 ns against 16.00 ns and 31.67 ns against 16.00 ns).

The self-test plants four faults and requires each to be caught. A register
is moved to another clock so that it feeds a plain register, one Gray pointer
bit is made 20 ns slower, a logic level is put in front of a delay cell
control, and an SDF statement that the reader does not know is added. The tool also fails on an SDF that is cut off or lacks a clocked
cell, on a report without clock constraints, on a log whose cross-domain report
is cut off or disagrees with the SDF, and on a synchronizer that has lost its
``async_reg`` mark.

2.5 Commands
------------

The routing run writes the SDF beside its routed netlist (``--sdf``). The
check of every run is one target, which fails when no run has both files.

.. code-block:: sh

   make crossings

For each run of ``build/flow/<BEAMS>/seed<SEED>/`` (free placement) and of
``build/floorplan/<BEAMS>/seed<SEED>/`` (locked shell), with ``BEAMS`` of 128
and 256 and ``SEED`` in ``SEEDS``, the target runs the command below and
writes its report to ``build/timing/<flow|floorplan>/<BEAMS>/seed<SEED>/crossings.txt``.
``make release`` runs it after every locked run has ended.

.. code-block:: sh

   python3 tools/crossings.py --routed build/flow/256/seed1/routed.json \
       --sdf build/flow/256/seed1/routed.sdf \
       --report build/flow/256/seed1/report.json \
       --log build/flow/256/seed1/pnr.log --pins --self-test

``--pins`` also lists the routed pin paths. Sections 3 to 8 take theirs
from ``make io-paths`` (section 1.2).

3. Front-End Link
=================

3.1 Capture
-----------

Each lane is captured by an IDDRX1F cell behind a DELAYF cell, clocked by
``clk_link``, the CLKOS output of the link PLL. Eye training (specification,
section 3.2) steps the phase of CLKOS by 211.9 ps and the delay of each lane
by 25 ps (assumed), until each lane samples midway between the data edges
that it sees at its capture cell. The sampling point is therefore set from
the received data and not from the delays of the device and the board.

In the routed netlists of cbf4ccc ``CLKFB`` was fed from the PLL output
through fabric routing (0.64 to 0.79 ns at the fast and slow ends of the SDF,
measured), so the PLL did not compensate the clock network. CLKOP now only
closes the feedback loop, and whatever lag the capture clock has behind the
pin edge is one of the offsets that training removes.

3.2 Budget
----------

The budget below applies to each lane at each edge after training. The eye is
what the front end and the board leave of the bit at the capture cell, and
the sampling point is placed at its measured centre within the resolution of
the scan.

======================================================  ===============  ========
Item                                                    Value            Kind
======================================================  ===============  ========
Half bit (6.782 ns / 2)                                 3.391 ns         -
Front-end skew between data and clock at its pins       +/-0.400 ns      assumed
Board skew between a lane and the clock                 +/-0.100 ns      assumed
Clock skew between lane capture cells                   +/-0.100 ns      assumed
Eye half-width at the capture cells                     2.791 ns         -
Centre error of the scan, one point and tap rounding    0.500 ns         assumed
PLL static phase error and jitter                       +/-0.200 ns      assumed
IDDRX1F setup and hold, each                            0.500 ns         assumed
Margin on each side (2.791 - 0.500 - 0.200 - 0.500)     1.59 ns          -
======================================================  ===============  ========

The skews above are taken whole into the eye. Training removes their
constant part, which only moves the eye, so the margin holds for any static
lane skew within the range of the delay cells. Lanes whose eye centres differ
by more than 3.2 ns, modulo one bit, are left at the ends of the delay range
and lose margin. The centre error covers a scan point on either side of each
eye edge and a good point marked bad where a lane has to hunt again. The link
unit testbench (cases rx-eye and rx-eye-early, lanes lagging 0 to 6.5 ns at
the pins) places every lane within 0.45 ns of its eye centre. The top-level
testbench moves each lane change to its capture cell by the lane's lag at the
pins and the taps of its delay cell, makes a sample within the setup and hold
window of a change random, and shifts ``clk_link`` by every phase step. Its
eye training case, with lanes lagging 3.0 to 3.6 ns, so that every lane
samples within 0.4 ns of a data edge before training, passes in both
variants. The same case with training turned off by its override fails. In
the cases with lane faults the testbench fails a lane that samples more than
the centre error above from the middle of its eye (Bit-Exact Model, section
7.1).

Lane skew at the pins does not need to be budgeted beyond this, because every
lane finds its own bit and word alignment (specification, section 3.2) and
the lanes are aligned by frame counter.

3.3 Fabric Paths
----------------

The first registers behind the capture cells are timed by nextpnr in
``clk_link``. The worst pin paths of the locked release runs of 543420b,
seeds 1 to 4 (section 1.2), are listed below, with the slack against
13.563 ns.

==================================  ==========  ============================================  ============================================  ========
Path                                Clock       128 beams                                     256 beams                                     Kind
==================================  ==========  ============================================  ============================================  ========
Pad to capture cell, each lane      -           0.050 ns, every lane and seed                 0.050 ns, every lane and seed                 device
Capture cell to first register      clk_link    3.377 ns, ``fe_data_p[4]``, seed 3            3.377 ns, ``fe_data_p[4]``, seeds 1, 2        measured
Least slack of that path            clk_link    10.186 ns, ``fe_data_p[4]``, seed 3           10.186 ns, ``fe_data_p[4]``, seeds 1, 2       measured
``fe_clk_p`` pad to the link PLL    -           0.250 ns, every seed                          0.250 ns, every seed                          device
==================================  ==========  ============================================  ============================================  ========

The worst lane is ``fe_data_p[4]`` in every run. The DELAYF cell shares
the site of its capture cell, and nextpnr gives it no delay, so the delay of
its taps (section 3.1) is not in the pad route.

4. RGMII Transmit
=================

4.1 Timing at the PHY
---------------------

TXD and TX_CTL leave ODDRX1F cells clocked by ``clk_eth_tx``, and TXC leaves an
ODDRX1F cell clocked by ``clk_eth_tx90``. Both clocks come from one PLL whose
outputs differ by one 2 ns VCO cycle, so TXC is centred in each 4 ns data bit.
The PHY must run in the RGMII-RXID mode and add no transmit delay (Interface
Specification, section 2.3). All six pins sit in bank 0 at 3.3 V with the same
drive and slew setting.

4.2 Budget
----------

The budget at the PHY pins is given below. The uncertainties are summed
linearly.

======================================================  ===========  =======
Item                                                    Value        Kind
======================================================  ===========  =======
TXC edge after the data edge, one VCO cycle             2.000 ns     device
Phase error between the two PLL outputs                 +/-0.100 ns  assumed
Skew between the two global networks at bank 0          +/-0.150 ns  assumed
Output cell and buffer mismatch between the six pins    +/-0.150 ns  assumed
PLL output jitter                                       +/-0.100 ns  assumed
Duty-cycle error of ``clk_eth_tx`` (falling-edge data)  +/-0.100 ns  assumed
Board mismatch between TXC and the data lines           +/-0.050 ns  assumed
Total uncertainty                                       +/-0.650 ns  -
PHY setup and hold on TXD and TX_CTL, each              1.000 ns     assumed
Setup margin (2.000 - 0.650 - 1.000)                    0.35 ns      -
Hold margin (4.000 - 2.000 - 0.650 - 1.000)             0.35 ns      -
Hold margin if the PHY adds a 2 ns transmit delay       -1.65 ns     assumed
======================================================  ===========  =======

The last row shows why the PHY's transmit delay must stay off. With it, TXC
samples at the next data transition and every frame is corrupted.

4.3 Fabric Paths
----------------

The registers that feed the output cells are timed by nextpnr in
``clk_eth_tx``. The worst pin paths of the locked release runs of 543420b,
seeds 1 to 4 (section 1.2), are listed below, with the slack against
8.000 ns.

==================================  ==============  ========================================  ========================================  ========
Path                                Clock           128 beams                                 256 beams                                 Kind
==================================  ==============  ========================================  ========================================  ========
Register to TXD or TX_CTL cell      clk_eth_tx      2.925 ns, ``rgmii_tx_ctl``, every seed    2.925 ns, ``rgmii_tx_ctl``, every seed    measured
Least slack of that path            clk_eth_tx      5.075 ns, ``rgmii_tx_ctl``, every seed    5.075 ns, ``rgmii_tx_ctl``, every seed    measured
``rgmii_txc`` cell, constant data   clk_eth_tx90    no data path                              no data path                              measured
``osc_25m`` pad to the PLL          -               0.250 ns, every seed                      0.250 ns, every seed                      device
==================================  ==============  ========================================  ========================================  ========

The worst pin is ``rgmii_tx_ctl`` in every run. Only the clock of the TXC
cell matters to the budget of section 4.2, and its insertion delay is assumed
there.

5. RGMII Receive
================

5.1 Capture
-----------

RXC enters the PCLK pin A12 and reaches five IDDRX1F cells through a global
network without a PLL. The PHY in RGMII-RXID mode delays RXC, so that each RXC
edge at the FPGA pins is centred in the data. The clock insertion delay in the
FPGA then moves the sampling point late, and the data are delayed by about as
much to bring it back. A DELAYF cell on each of RXD and RX_CTL adds the delay
of RX_DELAY, 68 taps at configuration and at reset, which is 1.70 ns at the
assumed 25 ps a tap and lies in the middle of the window found below.

5.2 Budget
----------

The budget at the capture cells is given below.

===========================================================  ===============  =======
Item                                                         Value            Kind
===========================================================  ===============  =======
Data valid before and after each RXC edge at the pins, each  1.200 ns         assumed
Pin to global buffer, RXC                                    0.250 ns         device
Global network to the capture cells                          1.0 to 2.0 ns    assumed
Pin to capture cell, data                                    0.050 ns         device
Capture clock lag behind the RXC edge at the pins            1.20 to 2.20 ns  -
IDDRX1F setup and hold, each                                 0.500 ns         assumed
Hold margin without data delay (1.200 - 2.20 - 0.500)        -1.50 ns         -
Data delay needed for hold (2.20 + 0.500 - 1.200)            1.50 ns          -
Data delay allowed by setup (1.200 + 1.20 - 0.500)           1.90 ns          -
Data delay at 68 taps of 25 ps                               1.70 ns          assumed
Hold margin (1.200 + 1.70 - 2.20 - 0.500)                    0.20 ns          -
Setup margin (1.200 + 1.20 - 1.70 - 0.500)                   0.20 ns          -
===========================================================  ===============  =======

A data delay of 1.50 to 1.90 ns closes both sides, and 68 taps leave 0.20 ns
on each. The window is 16 taps wide, so a tap size off by more than 3 ps from
the assumed 25 ps, or an insertion delay outside its assumed range, moves
the default out of it. RX_DELAY must then be set from a measurement on the
board, for example by stepping it while register requests are sent and
taking the middle of the taps that answer. Without a data delay the receive
path fails hold by 1.50 ns.

The top-level testbench models this budget at the middle of the assumed
lag. Its PHY drives RXC 1.70 ns late at the capture cells and places each
data change after the taps of its delay cell, and a sample taken less than
0.8 ns plus setup or hold from a data change (the data valid time of the
table) is random. The receive path then works at 41 to 95 taps, 1.0 to
2.4 ns, which is the window of the table at a lag of 1.70 ns. Every case
passes at the default of 68 taps. With the taps forced to zero (harness
option ``--rx-taps 0``) no host frame is received whole, and the testbench
self-test and any case with register access fail.

5.3 Fabric Paths
----------------

The first registers behind the capture cells are timed by nextpnr in the RXC
domain. The worst pin paths of the locked release runs of 543420b, seeds 1
to 4 (section 1.2), are listed below, with the slack against 8.000 ns.

==================================  ==============  ========================================  ========================================  ========
Path                                Clock           128 beams                                 256 beams                                 Kind
==================================  ==============  ========================================  ========================================  ========
Pad to capture cell, data           -               0.050 ns, every pin and seed              0.050 ns, every pin and seed              device
Capture cell to first register      rgmii_rxc       4.529 ns, ``rgmii_rxd[3]``, seed 1        4.203 ns, ``rgmii_rxd[3]``, seed 4        measured
Least slack of that path            rgmii_rxc       3.471 ns, ``rgmii_rxd[3]``, seed 1        3.797 ns, ``rgmii_rxd[3]``, seed 4        measured
``rgmii_rxc`` pad to global buffer  -               0.250 ns, every seed                      0.250 ns, every seed                      device
==================================  ==============  ========================================  ========================================  ========

The worst pin is ``rgmii_rxd[3]`` in every run, at 4.018 to 4.529 ns. The
two device figures are those of the budget in section 5.2.

6. SDRAM
========

6.1 Timing at the Pins
----------------------

``sdram_clk`` leaves an ODDRX1F cell clocked by the PLL output that runs
7.5 ns after ``clk_sdram``. Every other SDRAM pin has its register in the
IOLOGIC of the pin, clocked by ``clk_sdram`` (``sdram_pins``). CKE, command,
address, bank, DQM and write data leave OFS1P3DX and OFS1P3BX output
registers, each DQ pin has its own OFS1P3BX tristate register, and read data
enter IFS1P3DX input registers. ``make sdram-ctrl-pack`` places and routes
the job engine, the controller and these registers alone with the LPF sites
of the SDRAM pins. At commit 3ff1b25 every one of the 56 pins had its
registers in IOLOGIC, each DQ tristate register of the set type.

DQ is driven only in the cycle of a WRITE. A WRITE follows a READ by at least
``SDRAM_CAS_LATENCY + 2`` cycles (SDRAM Capture and Replay specification,
section 6.3, rule S4), so one cycle lies between the read data and the write
data. A READ can follow a WRITE in the next cycle, because its data appear
CL cycles later.

The figures below are assumed for the budget.

=============================================================  =============  =======
Item                                                           Value          Kind
=============================================================  =============  =======
FPGA clock-to-pin delay of an I/O register, from the PLL edge  3.0 to 5.0 ns  assumed
FPGA output enable and disable delay of a tristate register    3.0 to 5.0 ns  assumed
Mismatch of that delay between any two SDRAM pins              +/-0.400 ns    assumed
Board flight time, matched to +/-0.100 ns                      0.2 to 0.4 ns  assumed
SDRAM input setup (tIS)                                        1.500 ns       assumed
SDRAM input hold (tIH)                                         0.800 ns       assumed
SDRAM access time from clock (tAC), CAS latency 3              5.400 ns       assumed
SDRAM access time from clock (tAC), CAS latency 2              6.000 ns       assumed
SDRAM output hold (tOH)                                        2.700 ns       assumed
SDRAM output to high impedance (tHZ), CAS latency 3            5.400 ns       assumed
SDRAM output to high impedance (tHZ), CAS latency 2            6.000 ns       assumed
SDRAM output from high impedance (tLZ), at least               1.000 ns       assumed
FPGA capture clock at the input register, after the PLL edge   0.5 to 2.5 ns  assumed
FPGA input register setup and hold, each                       0.500 ns       assumed
=============================================================  =============  =======

6.2 Budget
----------

On the output side the SDRAM samples each command 7.5 ns after it leaves,
less the mismatch between the pins. On the input side the read data are
captured by the ``clk_sdram`` edge CL + 1 cycles after the edge that launched
the READ command, one cycle later than the CAS latency alone would give,
because the SDRAM clock leaves the FPGA 7.5 ns late. The resulting margins
are listed below.

========================================  ===============================  ========
Path                                      Derivation (ns)                  Margin
========================================  ===============================  ========
Command, address, write data, setup       7.500 - 0.400 - 0.100 - 1.500    5.50 ns
Command, address, write data, hold        2.500 - 0.400 - 0.100 - 0.800    1.20 ns
Read data, CAS latency 3, setup           40.5 - 0.500 - 38.7              1.30 ns
Read data, CAS latency 3, hold            43.6 - 42.5 - 0.500              0.60 ns
Read data, CAS latency 2, setup           30.5 - 0.500 - 29.3              0.70 ns
Read data, CAS latency 2, hold            33.6 - 32.5 - 0.500              0.60 ns
DQ turnaround, READ to WRITE, CL 3        53.0 - 48.7                      4.30 ns
DQ turnaround, READ to WRITE, CL 2        43.0 - 39.3                      3.70 ns
DQ turnaround, WRITE to READ, CL 2        31.7 - 15.4                      16.30 ns
========================================  ===============================  ========

All read figures are times after the edge that launched the READ command.
The latest read data (38.7 ns and 29.3 ns) follow from the SDRAM clock at its
pin at 12.9 ns, CL - 1 further cycles, tAC and the flight back. The earliest
change (43.6 ns and 33.6 ns) follows from the SDRAM clock at 10.7 ns, CL
cycles, tOH and the flight back. The capture edge (40 ns or 30 ns) is taken
0.5 to 2.5 ns late by the capture clock. If the parts fitted leave less
margin, the SDRAM pin clock can be moved in 0.25 ns steps of its PLL output
phase.

The turnaround figures are times at the FPGA pins for READ to WRITE and at
the SDRAM pins for WRITE to READ, where each is tighter. After a READ the
SDRAM releases DQ at the latest tHZ after its clock edge CL cycles on, which
reaches the FPGA at 48.7 ns (CL 3) or 39.3 ns (CL 2). The FPGA drives the
write data no earlier than 3.0 ns after the edge ``CL + 2`` cycles after the
READ. After a WRITE, times count from the edge that launched it. The FPGA
releases DQ by 15.0 ns and the release reaches the SDRAM by 15.4 ns. A READ
in the next cycle reaches the SDRAM with its clock no earlier than 20.7 ns,
and the SDRAM drives no earlier than tLZ after the clock edge CL - 1 cycles
later, at 31.7 ns for CL 2.

6.3 Fabric Paths
----------------

The paths from the controller to the output registers and from the input
registers to the return FIFO are timed by nextpnr in ``clk_sdram``. The worst
pin paths of the locked release runs of 543420b, seeds 1 to 4 (section 1.2),
are listed below, with the slack against 10.000 ns.

===================================  ===============  ======================================  ======================================  ========
Path                                 Clock            128 beams                               256 beams                               Kind
===================================  ===============  ======================================  ======================================  ========
Register to output register          clk_sdram        9.593 ns, ``sdram_we_n``, seed 1        9.745 ns, ``sdram_we_n``, seed 1        measured
Least slack of that path             clk_sdram        0.407 ns, ``sdram_we_n``, seed 1        0.255 ns, ``sdram_we_n``, seed 1        measured
Register to DQ tristate register     clk_sdram        8.682 ns, ``sdram_dq[0]``, seed 1       8.834 ns, ``sdram_dq[1:0]``, seed 1     measured
Least slack of that path             clk_sdram        1.318 ns, ``sdram_dq[0]``, seed 1       1.166 ns, ``sdram_dq[1:0]``, seed 1     measured
Pad to DQ input register             -                0.050 ns, every pin and seed            0.050 ns, every pin and seed            device
DQ input register to return FIFO     clk_sdram        4.099 ns, ``sdram_dq[1]``, every seed   4.102 ns, ``sdram_dq[1]``, seeds 1, 3   measured
Least slack of that path             clk_sdram        5.901 ns, ``sdram_dq[1]``, every seed   5.898 ns, ``sdram_dq[1]``, seeds 1, 3   measured
``sdram_clk`` cell, constant data    SDRAM pin clock  no data path                            no data path                            measured
``sdram_cs_n`` cell, constant data   clk_sdram        no data path                            no data path                            measured
===================================  ===============  ======================================  ======================================  ========

All 55 output registers and 32 tristate registers are in the I/O logic of
their pins. The worst output register is that of ``sdram_we_n`` in every run.
Its path from the controller's ``refresh_due`` register, through six LUT
levels, also limits ``clk_sdram`` in every run, and its least slack fell from
0.741 ns in the release runs of e9e7708 to 0.255 ns. The worst tristate
register is that of ``sdram_dq[0]`` in every run but seed 3 of both variants
and seed 4 with 256 beams, where that of ``sdram_dq[5]`` takes 8.310 to
8.333 ns. ``sdram_dq[1]`` equals ``sdram_dq[0]`` with 128 beams on seed 4 and
with 256 beams on seed 1. ``sdram_cs_n`` is held low by the controller and
leaves a register of the set type, so it is high until ``clk_sdram`` runs.

Out of context, with fabric registers standing in for the I/O registers, the
controller and the job engine of commit f630c7e reach 134.1 to 145.3 MHz at
CAS latency 2 and 3 on seeds 1 to 3 (``runs/ooc/``).

The first full place and route (commit 7177020, seed 1) missed ``clk_sdram``
in both variants. The job engine decoded the output of the command FIFO's
block RAM, which has no output register, in the same cycle. The engine now
decodes a register behind the FIFO and compares the read room against a
registered free count (SDRAM Capture and Replay specification, section 5.3).
The out-of-context runs include both crossing FIFOs, at CAS latency 3
and 133 MHz on both clocks. The results are listed below.

===============================  =======  =====  ==================
Run                              Commit   Seed   ``clk_sdram``
===============================  =======  =====  ==================
full design, 256 beams           7177020  1      93.38 MHz
full design, 128 beams           7177020  1      93.19 MHz
engine, controller, FIFOs        5294887  1      93.41 MHz
engine, controller, FIFOs        4d9edb1  1, 2   130.26, 128.44 MHz
full design, 256 beams           4d9edb1  1      111.19 MHz
full design, 128 beams           4d9edb1  1      112.08 MHz
===============================  =======  =====  ==================

The worst ``clk_sdram`` paths of the full runs at 4d9edb1 lie inside the
controller, and about three quarters of each is routing. With 256 beams the
path runs from the bank table's open flag through the write recovery timer
and the lookup load into the lookup class (8.99 ns). With 128 beams it runs
from the issue stage through the WRITE turnaround, the lookup load and the
queue pop into the queue count (8.92 ns). Out of context the target of
133 MHz is missed by 0.16 and 0.26 ns, on paths through the request
handshake and the lookup.

7. Sample Reference
===================

7.1 Clock Quality
-----------------

``fe_ref`` is ``clk_ref`` driven through an ODDRX1F cell with constant data, so
it carries no data timing. The front end locks its own PLL to it and derives
``fe_clk`` from it, so ``clk_link`` has exactly the frequency of ``clk_proc``.
Its budget is therefore one of clock quality, listed below.

=====================  =================================================  =======
Item                   Value                                              Kind
=====================  =================================================  =======
Frequency              24.576 MHz x 24 / 36 = 16.384 MHz                  -
Frequency error        that of the 24.576 MHz oscillator                  assumed
Duty cycle             50 % from the even output divider                  assumed
Jitter                 below the front-end PLL's input tolerance          assumed
Loss of the reference  frame interval check, +/-150 cycles in 256 frames  -
=====================  =================================================  =======

7.2 Fabric Paths
----------------

The pin paths of the locked release runs of 543420b, seeds 1 to 4
(section 1.2), are listed below.

==================================  ==============  ====================  ====================  ========
Path                                Clock           128 beams             256 beams             Kind
==================================  ==============  ====================  ====================  ========
``fe_ref_p`` cell, constant data    clk_ref         no data path          no data path          measured
``osc_24m`` pad to the PLL          -               0.250 ns, every seed  0.250 ns, every seed  device
==================================  ==============  ====================  ====================  ========

8. Trigger and External Sync
============================

8.1 Transmit Trigger
--------------------

``fe_trigger`` leaves a ``clk_proc`` register without an output cell and is high
for 74 cycles (1.004 us). The front end samples it in its own clock domain and
sets the transmit marker in the frame that it samples then. Range counting
starts from the marker, so neither the routed delay nor the front end's
sampling delay shifts the range. The budget is that of the pulse width,
listed below. The routed delay is the worst of the release runs (section 8.3).

========================================  ==================  ========
Item                                      Value               Kind
========================================  ==================  ========
Register to pin, 128 and 256 beams        3.611 ns, 3.698 ns  measured
Pulse width, 74 cycles                    1,003.7 ns          -
Front-end sampling period of the trigger  at most 122 ns      assumed
Samples per pulse, at least               8                   -
========================================  ==================  ========

8.2 External Sync
-----------------

``ext_sync`` is asynchronous. It enters a two-stage synchronizer in
``clk_proc`` that resets high, and a rising edge requests a trigger. Its
routed delay is bounded in section 2.3. The input requirements derived from
the synchronizer are listed below.

=======================================  ==================  ========
Item                                     Value               Kind
=======================================  ==================  ========
Pin to first stage, 128 and 256 beams    1.180 ns, 1.147 ns  measured
Low time before a rising edge, at least  27.2 ns (2 cycles)  -
High time after a rising edge, at least  27.2 ns (2 cycles)  -
Pin edge to ``fe_trigger`` high          2 to 3 cycles       -
=======================================  ==================  ========

Two cycles at each level make sure that at least one clean sample of each
level reaches the edge detector. A first stage that resolves to the old level
adds one cycle to the delay. This uncertainty does not shift the range,
because range counts from the transmit marker.

8.3 Fabric Paths
----------------

Neither pin has an I/O register, so nextpnr reports both paths against the
pins without a constraint. The pin paths of the locked release runs of
543420b, seeds 1 to 4 (section 1.2), are listed below, with the slack against
one ``clk_proc`` period.

==================================  ==========  ==================================  ==================================  ========
Path                                Clock       128 beams                           256 beams                           Kind
==================================  ==========  ==================================  ==================================  ========
Register to ``fe_trigger`` pad      clk_proc    3.611 ns, seed 2                    3.698 ns, seed 4                    measured
Least slack of that path            clk_proc    9.952 ns, seed 2                    9.865 ns, seed 4                    measured
``ext_sync`` pad to first stage     clk_proc    1.180 ns, seeds 3, 4                1.147 ns, seed 3                    measured
Least slack of that path            clk_proc    12.383 ns, seeds 3, 4               12.416 ns, seed 3                   measured
==================================  ==========  ==================================  ==================================  ========

9. PHY Management
=================

9.1 Timing at the PHY
---------------------

MDC, MDIO and the MDIO release leave OFS1P3DX and OFS1P3BX registers in the
IOLOGIC of their pins, and MDIO enters an IFS1P3DX register there, all
clocked by ``clk_proc`` (``io_cells``). Both pins sit in bank 0 at 3.3 V with
drive 4 and slow slew. MDC is ``clk_proc`` divided by 32 (434.0 ns, 2.304
MHz), high for 16 cycles (217.0 ns) and low for 16. MDIO changes 8 cycles
(108.5 ns) before MDC rises, and a read bit is sampled 31 cycles (420.5 ns)
after the rising edge that asks the PHY for it (Interface Specification,
section 2.4). The MDIO input is timed here as an I/O path, because the PHY
answers MDC, which the device drives. It is not a clock crossing.

The figures below are taken for the budget. The clause 22 limits are those of
IEEE 802.3, clause 22.3.4.

==============================================================  ===============  =======
Item                                                            Value            Kind
==============================================================  ===============  =======
MDC period, high and low time at the PHY, at least              400, 160, 160    -
                                                                ns
MDIO setup and hold at the PHY, each at least                   10.0 ns          -
PHY output delay after the MDC rising edge                      0 to 300 ns      -
PHY release of MDIO after the last read bit                     0 to 300 ns      assumed
FPGA clock-to-pin delay of an I/O register, drive 4, slow slew  3.0 to 10.0 ns   assumed
Mismatch of that delay between MDC and MDIO                     +/-2.0 ns        assumed
MDC rise or fall time at the PHY, slow slew and board load      10.0 ns          assumed
Board flight time, each way                                     0.2 to 1.0 ns    assumed
Pin to input register, MDIO                                     0.0 to 1.0 ns    assumed
Input register setup and hold, each                             0.5 ns           assumed
PHY reset pulse needed, at most                                 10 ms            assumed
PHY ready for management after its reset, at most               100 ms           assumed
==============================================================  ===============  =======

``phy_reset_n`` is low for 2^21 cycles of ``clk_eth_tx`` (16.8 ms), and the
first frame follows its rising edge after 2^23 cycles of ``clk_proc``
(113.8 ms) and the two-stage synchronizer. Both cover the assumed PHY
figures above. A PHY that needs longer gets a larger ``PHY_RESET_LOG2`` or
``PHY_READY_LOG2``.

9.2 Budget
----------

The margins are listed below. The write figures are times at the PHY, and
the read figures are times after the ``clk_proc`` edge that launches the MDC
rising edge. Edge rates enter the MDC high and low times and the setup in
full.

==========================================  ================================  =========
Path                                        Derivation (ns)                   Margin
==========================================  ================================  =========
MDC period                                  434.0 - 400.0                     34.0 ns
MDC high or low time                        217.0 - 10.0 - 2.0 - 160.0        45.0 ns
MDIO setup at the PHY                       108.5 - 2.0 - 0.8 - 10.0 - 10.0   85.7 ns
MDIO hold at the PHY                        325.5 - 2.0 - 0.8 - 10.0          312.7 ns
Read bit, latest arrival against sampling   420.5 - (10.0 + 10.0 + 1.0 +      97.0 ns
                                            300.0 + 1.0 + 1.0 + 0.5)
Read bit, earliest change against sampling  13.6 + 3.0 + 0.2 + 0.0 + 0.2 +    16.5 ns
                                            0.0 - 0.5
PHY release before the device drives        325.5 + 3.0 - (10.0 + 10.0 +      6.5 ns
again after a read                          1.0 + 300.0 + 1.0)
Device release before the PHY drives the    108.5 + 3.0 + 0.2 - 10.0          101.7 ns
second turnaround bit
==========================================  ================================  =========

The latest read bit leaves the PHY 300 ns after MDC reaches it, which is at
most 21 ns after the launching edge with the whole rise time, and it reaches the input register with
the flight back and the pin delay. The earliest change of the next bit
follows the next MDC rising edge, one ``clk_proc`` cycle after the sampling
edge, with the shortest delays, no pin delay and a PHY that answers at once. After a read,
the device drives MDIO again 24 cycles (325.5 ns) after the last rising edge,
so a PHY that holds its last bit for the whole 300 ns has released it before
the device drives, with no overlap. The unit testbench (``make mdio-unit``)
drives every read bit from its responder after the rising edge of MDC, with
the line unknown for up to 300 ns, and fails on a sample taken in that time,
on both ends driving MDIO at once and on a setup, hold, high, low or period
time below the clause 22 limit.

9.3 Routed Pin Paths
--------------------

The pin paths of the locked release runs of 543420b, seeds 1 to 4
(section 1.2), are listed below, with the slack against one period of the
clock. The output registers sit in the IOLOGIC, so the fabric paths end at
the register and the clock-to-pin delay is the assumed figure of section 9.1.
The budget above holds for any such delay within its assumed range. The
routed pad to input register delay lies within the assumed pin delay of
section 9.1.

=========================================  ==========  ========================  ========================  ========
Path                                       Clock       128 beams                 256 beams                 Kind
=========================================  ==========  ========================  ========================  ========
``phy_mdc`` fabric to output register      clk_proc    5.967 ns, seed 4          6.007 ns, seed 4          measured
Least slack of that path                   clk_proc    7.596 ns, seed 4          7.556 ns, seed 4          measured
``phy_mdio`` fabric to output register     clk_proc    4.928 ns, seed 3          4.648 ns, seed 2          measured
Least slack of that path                   clk_proc    8.635 ns, seed 3          8.915 ns, seed 2          measured
``phy_mdio`` fabric to tristate register   clk_proc    5.877 ns, seed 2          6.132 ns, seed 3          measured
Least slack of that path                   clk_proc    7.686 ns, seed 2          7.431 ns, seed 3          measured
``phy_mdio`` pad to input register         -           0.050 ns, every seed      0.050 ns, every seed      device
``phy_mdio`` input register to fabric      clk_proc    2.972 ns, seed 3          2.722 ns, seed 3          measured
Least slack of that path                   clk_proc    10.591 ns, seed 3         10.841 ns, seed 3         measured
``phy_reset_n`` register to pad            clk_eth_tx  2.347 ns, seed 2          2.046 ns, every seed      measured
Least slack of that path                   clk_eth_tx  5.653 ns, seed 2          5.954 ns, every seed      measured
=========================================  ==========  ========================  ========================  ========

10. What Is Not Analysed
========================

The following are not analysed or not recorded here. Every figure that
depends on them is marked as assumed above.

* The insertion delay and skew of the global clock networks, which nextpnr
  models with no delay.
* The setup and hold window of the input DDR cells and the delay of the
  DELAYF cells, which nextpnr does not time. The tap size of 25 ps and the
  phase step of the link PLL are taken from the device documentation.
* Whether the link PLL keeps its dynamic phase through a loss of lock. The
  link retrains if it does not (specification, section 3.2).
* The write time of the LUT RAM of the packet queue and the collision window
  between the two ports of a block RAM.
* PLL phase error and jitter, oscillator accuracy, signal integrity, board
  flight times and the timing of the front end, the PHY and the SDRAM.
* Hold at the pins, and any corner but the slow end of nextpnr's delay model.
* Metastability failure rates of the synchronizers.
* The register file's link PLL lock synchronizer, which synthesis merges
  into that of ``link_rx`` in this build (section 2.3).
* ``phy_reset_n`` and the status outputs, which ``make io-paths`` reports
  (register to pad, at most 2.347 ns and 7.715 ns, the latter ``status[1]``
  with 256 beams on seed 3) but which have no budget.
* Commits after the release at 543420b. The crossing check and the pin paths
  must be run again on the routed netlists of each release, and every new
  protocol-held path or dual-clock block RAM must be added to the lists of
  ``tools/crossings.py`` with its limit.
