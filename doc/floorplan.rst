..
   ===========================================================================
   floorplan.rst : shell and core regions and the locked shell placement
   ===========================================================================

########################################
parmacety-mbs Receive Image: Floorplan
########################################

1. Design
=========

The shell keeps one region, one placement and one pinout in both variants,
and the beam core is placed around it. The shell and the core are synthesized
as separate netlists. The shell netlist is a single file, synthesized once
from module ``shell`` with the core left as a black box at its ports, so every
shell cell has the same name and contents in both variants. Each variant joins it with its own core netlist under
``parmacety_top`` without optimizing, and nextpnr places the result with the
shell cells bound to the BELs of a committed lock file and the core cells held
in the core region.

The shell region is a band across the top of the die that follows the pads of
banks 7 and 2 down both edges. The core region is the rest of the die below
the band and holds DSP rows 34 and 58, where the multiply-accumulate units
sit. The lock is written from a 256-beam run in which the shell was placed
freely inside its region.

2. Device Grid
==============

The LFE5U-85F has a grid of 127 columns and 96 rows of tiles (X0 to X126, Y0
to Y95), as nextpnr names its BELs (``X<column>/Y<row>/<site>``). The
resources below were counted from nextpnr's BEL list.

===============  ================================  =========  ======
Resource         Rows                              Per row    Total
===============  ================================  =========  ======
Logic tiles      2 to 93 except the rows below     123        10,455
LUT4, FF         8 each per logic tile             984        83,640
MULT18X18D       10, 34, 58                        52         156
DP16KD           22, 46, 70, 82                    52         208
===============  ================================  =========  ======

Logic tiles take columns 2 to 124. The pads of the banks used by the design
lie as follows in CABGA554.

====  ===========  ================  ===========================================
Bank  Edge         Tiles             Use
====  ===========  ================  ===========================================
0     top          X4 to X65, Y0     RGMII, PHY management, external sync
1     top          X69 to X121, Y0   SDRAM data
2     right        X126, Y11 to Y44  SDRAM address and command, 25 MHz oscillator
3     right        X126, Y47 to Y92  status outputs (Y53)
6     left         X0, Y47 to Y92    24.576 MHz oscillator (Y92)
7     left         X0, Y11 to Y44    link clock and lanes, sample reference
====  ===========  ================  ===========================================

3. Regions
==========

3.1 Boundary
------------

The regions are defined in ``constraints/regions.txt`` as rectangles, both
ends included, and a BEL belongs to the first rule that holds it. The rules
are listed below in that order.

======  ==================  ==========  ========  ==========================================
Region  BEL types           Columns     Rows      Holds
======  ==================  ==========  ========  ==========================================
core    MULT18X18D, ALU54B  0 to 126    34        all DSP blocks of row 34
shell   all                 0 to 126    0 to 31   DSP row 10, EBR row 22, banks 0 and 1
shell   all                 0 to 9      32 to 44  bank 7 pads below the band
shell   all                 117 to 126  32 to 44  bank 2 pads below the band
core    all                 0 to 126    32 to 95  DSP rows 34 and 58, EBR rows 46, 70, 82
======  ==================  ==========  ========  ==========================================

The boundary was set from the free placement of the 256-beam variant
(``runs/pnr/cbf4ccc``). There the shell logic spread over rows 5 to 75, with
90 % of its cells between rows 11 and 37 and columns 16 and 59, and 80 % of
them in rows 0 to 31. The band ends at row 31, above DSP row 34, so all 104
multiplier sites of rows 34 and 58 stay in the core, which needs 98 of them.
The edge strips are 8 logic columns wide and reach row 44, the last pad row of
banks 7 and 2, so the link lanes 3 and 4, the sample reference and the lower
SDRAM address pins have shell logic beside them. The strips cross DSP row 34
at columns 4 to 9 and 117 to 119, and the first rule keeps the six multipliers
and two ALU54B blocks there in the core.

Pads, PLLs and global clock buffers sit on dedicated sites chosen by the LPF
and by nextpnr, and they count as shell cells wherever they lie. The status
pads of bank 3 (Y53), the 24.576 MHz oscillator pad with the processing PLL at
the lower left, and the left clock buffer of ``clk_proc`` (X3/Y46) are such
cells outside the shell region.

3.2 Resources
-------------

The capacity of each region and its use in the locked release runs of commit
543420b (release 1.2, seed 1, ``runs/pnr/543420b/``) are listed below, as the
region check of ``tools/shell_lock.py check`` reports them after routing. The
other three seeds give the same figures. LUT4 counts every TRELLIS_COMB, carry
cells included. The shell rows are the same in both variants, and the core
rows include the split-aperture bearing phase.

======  ========  ========  ========  ========
Region  Resource  Capacity  Use, 128  Use, 256
======  ========  ========  ========  ========
shell   LUT4      29,088    13,838    13,838
shell   FF        29,088    12,081    12,081
shell   EBR       52        38        38
shell   MULT18    52        12        12
core    LUT4      54,552    6,553     11,250
core    FF        54,552    14,269    26,274
core    EBR       156       34        50
core    MULT18    104       50        98
======  ========  ========  ========  ========

The completed shell, with PHY management, the repeat store of register access,
the reply slots and the whole host write records, fills 48 % of the shell
region's logic and 38 of the 52 block RAMs of row 22. It holds 931 LUT4 and
3 block RAMs more than the shell of 3aa5820. Release 1.1 added 12 LUT4s and
one flip-flop for its two shell changes (the flag of a frame cut by a reset
and the start of the receive parser), and its lock of 5fc698b held 26,189
shell cells. In release 1.2 every register that is kept through a domain
reset is also held while that reset is asserted (link training, the RGMII
receive delay stepper, the whole-record count and its ``clk_proc`` copy, and
the RESET stretch counters). Its shell has 13 LUT4s fewer than that of
release 1.1 and two flip-flops more, the event registers that now feed the
whole-record count. The lock of 05364e1 (lock seed 2) holds 26,178 shell
cells, 11 fewer than that of release 1.1. The core is unchanged since
7a6076c. The bearing phase grew the 256-beam core from 8,502 to 11,250
LUT4s and from 21,965 to 26,274 flip-flops in this region, more than the tenth
that the region was sized for, because each unit gained two 48-bit registers
for the half-aperture sum. The core still fills only a fifth of the region's
logic and under half of its flip-flops. The multiplier rows are the tight
resource, with 6 spare sites, and the bearing phase uses none. If the shell
outgrows row 22, its region takes the left end of EBR row 46 and the lock is
written again.

4. Netlists
===========

``make floorplan-synth`` builds the netlists below under ``build/floorplan/``.

==============================  ==============================================
File                            Built from
==============================  ==============================================
``shell/shell.json``            module ``shell`` alone with
                                ``flow/synth_shell.ys``, then
                                ``tools/ff_inputs.py``
``<BEAMS>/core.json``           module ``beam_core`` for one ``BEAMS`` value
                                with ``flow/synth_core.ys``
``<BEAMS>/parmacety_top.json``  both joined by ``flow/combine.ys``
==============================  ==============================================

``flow/combine.ys`` reads both netlists and ``parmacety_top``, flattens and
removes the complementary LVDS ports as the standard flow does. It runs no
optimization, so no shell cell is changed by the constants that the core
drives into it. Because the core is synthesized alone, its register inputs
are real ports and its memory write paths are kept, so this netlist is larger
than the one of ``make synth``, which ties them off through the idle register
bus.

nextpnr packs each flip-flop with the LUT or carry cell that drives its DI
input. Where several flip-flops compete for one slot, the first one that it
visits wins, and that order depends on the core, so the two variants would
pack the same shell differently. ``tools/ff_inputs.py`` therefore moves the
data input to M, where it is never paired, for every shell flip-flop that
could compete: flip-flops whose input is a constant or comes from the core,
all but the first by name of those sharing one LUT, those of a carry chain
whose flip-flops do not share one control set, and those after distributed
RAM. It moves 519 of the 11,145 shell flip-flops at 3aa5820. I/O registers
are left alone, because nextpnr packs them into the IOLOGIC of their pin,
which takes data on DI only. The M input reaches the
flip-flop through general routing, and the Yosys simulation model of
``TRELLIS_FF`` ignores it, so this netlist is for place and route only.

5. Shell Lock
=============

5.1 Lock File
-------------

``constraints/shell_lock.tsv`` holds one line per shell cell after packing:
its lock key, cell type, BEL and, for a flip-flop, the data input that it
was packed with. The key is the cell name. nextpnr adds a carry cell at each
end of a chain that enters or leaves through the fabric and numbers it in
packing order, which differs between the variants, so such a cell is keyed by
the nearest netlist cell of its chain and its distance along the carry
(``<cell>+1`` after the chain, ``<cell>-2`` before it). Pads, their I/O logic,
the PLLs and the global clock buffers are in the file too, so the pinout and
the clock sites are checked with the rest.

5.2 Procedure
-------------

``make shell-lock`` places and routes the 256-beam variant with
``LOCK_SEED`` (2 unless given, the seed of the committed lock) and ``flow/pre_place.py`` holding the shell
cells in the shell region and the core cells in the core region. It then
checks that every placed cell lies in its region and that every clock is met,
and only then writes the lock with ``tools/shell_lock.py write``. The first
line of the file names that command.

``make floorplan-pnr BEAMS=<128|256> SEED=<n>`` places and routes one variant
with the lock. Before placement, ``flow/pre_place.py`` binds every shell cell
to its BEL with ``STRENGTH_LOCKED`` and compares the cells that the LPF and
the packer have already placed, and it constrains every core cell to the
core region. The run writes its summary, placement picture and bitstream in
``build/floorplan/<BEAMS>/seed<n>/``, as ``make pnr`` does. nextpnr passes no
arguments to the script, so ``mk/floorplan.mk`` gives it the region file, the
lock and the check-only switch in the environment variables
``FLOORPLAN_REGIONS``, ``FLOORPLAN_LOCK`` and ``FLOORPLAN_CHECK``.

5.3 Checks
----------

The checks below fail the target that runs them.

=========================  ============================================================
Check                      Fails when
=========================  ============================================================
``make floorplan-check``   a shell cell of either variant is missing from the lock,
                           a locked cell is not in the netlist, or a cell type, data
                           input or preplaced site differs from the lock, or the shell
                           cells of the two variants differ in name, type or parameters
``flow/pre_place.py``      the same before each locked run, and a flip-flop packed with
                           a LUT across the shell boundary
``shell_lock.py check``    after routing, a shell cell away from its locked BEL, a
                           placed cell outside its region, or a region short of its
                           use (core short of its use grown by a tenth)
=========================  ============================================================

``make floorplan-check`` packs both variants and stops before placement, so
it takes about a minute. ``tools/shell_lock.py check --self-test`` also
confirms on a routed run that a lock with one cell removed and one with a
cell moved are both rejected.

5.4 Regeneration
----------------

The lock holds BEL names of packed cells, so it is written again with ``make
shell-lock`` after any of these changes:

- the RTL of the shell (every file outside ``rtl/core``), its memory files,
  ``flow/synth_shell.ys`` or ``tools/ff_inputs.py``,
- the pins or I/O settings in ``constraints/parmacety.lpf``,
- ``constraints/regions.txt``,
- the Yosys or nextpnr version, which can change cell names and packing.

``make floorplan-check`` finds every change that adds, removes or renames a
shell cell. A change that keeps the names, such as a new LUT function, passes
it but still needs a new lock, because the locked placement was timed with
the old logic.
