.. ============================================================================
.. floorplan.rst : outline, macro placement, pins and power grid
.. ============================================================================

==============================
Ruidoso-LCI floorplan
==============================

1 Design
========

The block is one flat level in IHP SG13G2 with 16 SRAM macros. The macros are placed by script from the
data flow, which runs from the pixel port on the west edge to the record port on the east edge. The
calibration macros stand in the west corners, the FFT banks on the north and south edges of a centre
band, the raw-line buffers in the middle of that band and the history macros in the north-east corner.
Every macro has its pins on its bottom edge, so macros are placed in pairs that face their pins across a
channel holding their wrapper logic.

The floorplan is built by ``flow/floorplan.tcl`` from the settings in ``flow/settings.mk``. Macros are
found by their master and the pattern of their instance path, so the script follows the RTL's names and
holds no coordinates.

2 Outline
=========

2.1 Derivation
--------------

The outline is sized from the macro area and the expected standard-cell area after clock tree and
repair, at 52% utilization counted as standard cells plus macros over the core, with an aspect ratio of
1.6:1. The macro area is listed below.

==================================  ==================  =====  ===========
Macro                               Size (um)           Count  Area (mm2)
==================================  ==================  =====  ===========
RM_IHPSG13_1P_512x64_c2_bm_bist     784.48 x 191.34     4      0.600
RM_IHPSG13_2P_512x16_c2_bm_bist     402.61 x 219.77     2      0.177
RM_IHPSG13_1P_256x32_c2_bm_bist     416.64 x 118.78     8      0.396
RM_IHPSG13_1P_512x32_c2_bm_bist     416.64 x 191.34     2      0.159
Total                                                   16     1.333
==================================  ==================  =====  ===========

The plan's first estimate of 0.75 mm2 of standard cells gave a core of 4.006 mm2. The first outline
from the placed full RTL was 2,720 by 1,700 um (placed cell area 1.012 mm2 with 8% for the clock tree and
hold repair). The outline now in use is derived from the routed standard-cell area of the first routed
database, 1.125 mm2 without fill: (1.333 + 1.125) / 0.52 = 4.727 mm2, which at 1.6:1 is 2,750 by 1,719
um (section 2.2). The floorplan rounds the width up to whole sites (0.48 um) and the height up to whole
rows (3.78 um). The die adds a margin for the pins of 10.08 um (21 sites) on the west and east and
11.34 um (three rows) on the south and north.

=============  ==========================  ===========
Item           Size (um)                   Area (mm2)
=============  ==========================  ===========
Core           2,750.40 x 1,719.90         4.730
Die            2,770.56 x 1,742.58         4.828
Core origin    (10.08, 11.34) in the die
=============  ==========================  ===========

2.2 Fixing the outline
----------------------

The outline is fixed at RTL freeze from the standard-cell area measured on a routed database, with the
rule of section 2.1: core area = (1.333 mm2 + cell area) / 0.52, at 1.6:1. ``CORE_WIDTH`` and
``CORE_HEIGHT`` in ``flow/settings.mk`` hold the result. The macro placement below scales with the core
and needs no other change, as long as the core stays above the minimum height of section 4.3.

=================================  ===========  ==========  ===========  ======================
Database                           Logic cells  Cell area   Utilization  Core at 52%
=================================  ===========  ==========  ===========  ======================
placed, plan's outline (TE 16)     61,394       1.136 mm2   61.6%        4.75 mm2
placed, plan's outline (TE 8)      56,099       1.012 mm2   58.5%        4.51 mm2
routed, 2,720 x 1,700 um (TE 8)    56,099       1.125 mm2   53.1%        4.727 mm2 (in use)
=================================  ===========  ==========  ===========  ======================

Logic cells are counted in the synthesized netlist without buffers and tie cells. Cell area is that of
the standard cells without fill. The routed figure is from the record "First routing of the clock-tree
database".

3 Macro placement
=================

The macro groups are listed below from west to east, with the lower-left corner of each group in die
coordinates. In every pair the lower macro is mirrored about the x axis (MX), so that its pins
face up, and the upper macro is upright (R0), with its pins facing down.

=================================  ===========================================  ===================
Group                              Place                                        Lower left (um)
=================================  ===========================================  ===================
``g_cal[0..1]`` calibration        south-west corner                            (10.08, 11.34)
``g_cal[2..3]`` calibration        north-west corner                            (10.08, 1,224.72)
``u_fft_bank_1_*`` FFT set 1       south edge, centre band, two pairs           (874.56, 11.34)
``u_raw_0..1`` raw-line buffers    middle of the centre band, west side         (874.56, 589.68)
``u_fft_bank_0_*`` FFT set 0       north edge, centre band, two pairs           (874.56, 1,368.36)
``u_hist_0..1`` history            north-east corner                            (2,343.84, 1,186.92)
=================================  ===========================================  ===================

Each group is placed for the unit that reads and writes it:

- The calibration pairs feed the input stage and the resampler. They stand in the west corners, and
  the pixel front end and input stage take the 708 um band between them, next to the pixel pins.
- The FFT sets keep one group channel from the calibration pairs. Each set is two pairs side by side,
  banks 0 and 1 to the west and banks 2 and 3 to the east, with the lower bank of each pair mirrored. The
  FFT engine and resampler fill the centre band between the sets, so all four banks of a set are reached
  from the band through the channels at the ends of the pairs.
- The raw-line pair sits in the middle of the centre band on its west side. The input stage writes it
  from the west, and the resampler to its east reads it.
- The history pair takes the north-east corner. The tracker and record register sit east of centre,
  and ``axi_regs`` sits under the north edge between FFT set 0 and the history pair, by its pins.

4 Keep-outs and channels
========================

4.1 Halos
---------

Every macro has a halo of 40 um on each side that faces the core. The rows under a macro and its halo
are cut, and the halo is also a hard placement blockage, so no cell is placed in front of the pins. A
macro edge on the core boundary has no halo.

4.2 Channels
------------

The channels are listed below as placed. A pair's own channel holds its wrapper logic: the capture
register, the arbiter and the request registers. It is the pair channel of 120 um, rounded up to whole
rows, with about 40 um (ten rows) left between the two halos; the history pair's is 160 um, with about
80 um (20 rows) between its halos. At 120 um the history channel's rows were full after the tree stage:
its legalization moved 160 of the channel's cells more than 50 um in release 1.0.1, and with two spare
groups there about 50 history registers across the lower macro, which the repair rounds after routing
could not make good (runs record "Towards release 1.1", sections 3 to 5).

=====================================================  ===========
Channel                                                Width (um)
=====================================================  ===========
Calibration pair, between its two macros               122.40
FFT pair, between its two macros                       123.14
Raw-line pair, between its two macros                  120.43
History pair, between its two macros                   160.20
Calibration pairs to the FFT sets                      80.00
Between the two pairs of an FFT set                    80.16
FFT set 1 to the raw-line pair                         217.64
Raw-line pair to FFT set 0                             218.71
FFT set 0 to the history pair                          555.84
Between the calibration pairs (pixel front end)        708.30
=====================================================  ===========

Any two macros are at least 80 um apart, and a macro is either flush with the core edge or at least one
halo away from it.

A macro's read data arrives 6.8 ns into the 8.51 ns period at the slow corner, so its capture register
must stand at the pins. Left to the placer, the capture registers followed their loads into the centre
band, 300 to 900 um away. ``flow/global_place.tcl`` therefore places each register on a macro's read
data, with the gates between it and its pin and its tie cell, in the rows of the pair channel in front
of the pin edge, each pin's cells together and as near the pin as the rows allow, at most
``CAPTURE_FILL`` of a row, and holds them there through global placement. The rows of a pair
channel are shared by its two macros. With the first 100 um pair channels only five rows lay between the
halos, the capture cells of a calibration pair filled 73% of them, and the legalizer moved some out of
the channel (runs record "Read capture at the macro pins"); at 120 um they take at most 60% of the rows
nearest each macro.

The memory input pins allow 0.60 ns of slew at the slow corner, and the routed nets into them run along
the pin edge and around the halo. ``flow/detail_place.tcl`` gives each memory input whose driver stands
more than 60 um away a ``sg13g2_buf_2`` in the rows in front of its pin, and each capture-register
output whose net spans more than 300 um a ``sg13g2_buf_4`` beside the register. Without them the
routed block of the frozen RTL had memory pins at up to 1.09 ns and capture outputs at up to 349 fF.

4.3 Minimum core height
-----------------------

The centre column is the tallest stack: FFT set 1 (360.70 um), a channel, the raw-line pair
(559.97 um), a channel and FFT set 0 (360.70 um). With channels of 80 um it needs a core of 1,441 um. At
1.6:1 and 52% that holds for any cell area above 0.40 mm2. The west column's two calibration pairs take
1,010 um, which leaves 708 um for the pixel front end between them.

5 Pins
======

The ports are placed by edge, spread evenly over a stretch of that edge with no macro standing within a
halo of it, on the routing tracks and at most 2.4 um apart. Pins on the west and east edges are on
Metal3, pins on the north and south edges on Metal4. The stretches are listed below.

=======  =====================================================  =====  ======================
Edge     Ports                                                  Pins   Stretch (um)
=======  =====================================================  =====  ======================
West     ``clk_pix``, ``rst_pix_n``, ``pix_*``                  23     y 847.56 to 893.76
East     ``rec_valid``, ``rec_data[63:0]``                      65     y 531.72 to 666.12
North    ``clk_axi``, ``rst_axi_n``, ``s_axi_*``, ``irq``       117    x 1,926.72 to 2,205.12
South    ``clk_core``, ``rst_core_n``, ``scan_*``               20     x 1,829.28 to 1,874.88
=======  =====================================================  =====  ======================

The west pins sit between the calibration pairs, the east pins below the history pair, the north pins
between FFT set 0 and the history pair, and the south pins just east of FFT set 1. The east stretch
follows the lower history macro, so the 160 um history channel of release 1.1 moved it 18.90 um down
from release 1.0.1's y 550.62 to 685.02.

6 Routing layers
================

Signals use Metal1 to Metal5. The global router is given Metal2 to Metal5, since Metal1 carries the
rails and the cell pins. The macros block Metal1 to Metal4 and Metal5 runs horizontally, so no signal
crosses a macro vertically, and each group leaves vertical channels at its ends. TopMetal1 carries only
the supply straps and the block's supply pins. Nothing is drawn on TopMetal2, which belongs to the chip.

7 Power grid
============

7.1 Structure
-------------

The grid is built by ``flow/pdn.tcl`` on the layers listed below.

===========  ===========  ==========  ================  ================================================
Layer        Direction    Width (um)  Pitch (um)        Use
===========  ===========  ==========  ================  ================================================
Metal1       horizontal   0.44        3.78, alternate   cell rails on every row boundary
Metal5       horizontal   2.2         52.92 each net    straps over the macros only
TopMetal1    vertical     5.0         75.6 each net     straps and the block's supply pins
===========  ===========  ==========  ================  ================================================

Rails join TopMetal1 by via stacks wherever they cross its straps, so each rail is joined every 75.6 um.
The macros' supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) run upright on Metal4; Metal5 straps cross
each macro, are joined to those pins and rise to TopMetal1 where they cross it. ``VDD!`` and
``VDDARRAY!`` are on ``VDD``, and ``VSS!`` on ``VSS``.

An earlier grid also ran Metal5 straps over the standard cells, each lying on a rail of its own net and
joined to it by one via array along the rail's whole length. Those arrays walled off every vertical
Metal2 and Metal4 track once every 26.46 um, and global routing overflowed by 38,859 gcells; without
them it routed with no overflow (runs record "First routing of the clock-tree database"). The grid script
fails on any rail without a via and on any via that runs more than one TopMetal1 pitch along a rail.

7.2 IR budget
-------------

The static drop of each rail may be 3% of the supply, from the TopMetal1 pins to any cell or macro pin:
36 mV at the typical corner (1.2 V) and 32.4 mV at the slow corner (1.08 V). An estimate was made on the
placed design at TRACK_ENTRIES 16 in the outline of section 2.1 with OpenROAD's grid analysis, fed over
all TopMetal1 straps, at the slow corner with an activity of 0.1 on every net and 0.2 on inputs. The
results are listed below and are estimates.

==========  ===========  ===========  ===========
Net         Power        Worst drop   Of supply
==========  ===========  ===========  ===========
VDD         77 mW        21.1 mV      1.95%
VSS         77 mW        7.7 mV       0.71%
==========  ===========  ===========  ===========

The macros draw 41% of that power. The worst point of each net is a clock gate, which drives its whole
branch of the clock before the tree is built, so the drop will spread once the tree buffers take that
current.

8 Clock tree
============

``flow/cts.tcl`` builds one tree for each clock from a root buffer at the centre of that clock's loads.
Each unit clock gate and memory-wrapper gate is first moved to the centre of its registers and held
there while the tree is built. No leaf drives more than 8 sinks, the kit's fanout limit, and the tree
builder adds no dummy loads.

The read-capture registers of each macro stand in the pair channel, away from the rest of their unit.
Each macro's capture registers therefore get a buffer at their centre, under which the tree builder
makes a branch inside the channel. Without it, the leaves of one calibration macro ran 600 um from
buffers outside the channel, with 622 ps of clock slew (runs record "Second full pass").

Each clock gate drives a ``sg13g2_buf_16`` of its own beside it, and the gated tree starts from that
buffer. The gate cell drives weakly, and the tree builder had put the first buffer of a gated tree up to
1 mm from its gate, with 1.3 ns of slew on that wire at the typical corner.

The tree builder balances the gated branches against the free ones with chains of its root buffer,
most of them ahead of the gates, where they toggle in idle. After the tree, the links of each chain
except the last are replaced by delay cells (``sg13g2_dlygate4sd3_1``, then ``sg13g2_dlygate4sd1_1`` for
the rest) that give the same delay at the slow corner. A link that drives more than 60 um of wire stays a
buffer. The free part of every tree, from the roots down to the gates and the whole ``clk_axi`` and
``clk_pix`` trees, is then built of ``sg13g2_buf_8`` instead of ``sg13g2_buf_16``. After that, each gated
branch whose mean arrival lies more than 0.10 ns from its clock's mean at the slow corner is moved up
one level or delayed by one buffer, until all lie within it.

The macros' clock pins leave the tree while it is built and then get a tree of their own from the
``clk_core`` root: a buffer at the clock pins of the macros behind each gate and a repeater every
400 um, all ``sg13g2_buf_8``. Each wrapper's ``read_pending`` register runs on its macro's clock and
joins the macro's leaf, so that these registers, one beside each macro, no longer share leaves that run
across the block. Delay buffers at its root bring the macros' lead over their capture
registers down to 0.40 ns at the slow corner, and global routing moves the buffer of a macro that has
fallen behind up its tree. Delay buffers at the ``clk_axi`` root bring that clock's mean arrival to that of
``clk_core``, with which it is timed.

The estimates from placement to global routing use the wire capacitance by layer that was fitted to
the extraction of the first routed block, scaled by corner as the final extraction is, and a clock wire
from the routed clock's layer mix.

After routing, each of the three rounds of repair reads the clock-pin slew at the typical corner on a
fresh extraction. Where a pin lies within 10 ps of the 150 ps limit, its driver is placed at the centre
of its sinks if it stands more than 100 um from it, and otherwise gets a ``sg13g2_buf_16``. A leaf
buffer that the tree builder left on the far side of a macro from its sinks was routed around the
macro with twice its neighbours' wire.

9 Scan chains
=============

The flip-flops become scan flip-flops at the floorplan, before the power grid, and the eight chains
are stitched after global placement by ``flow/global_place.tcl``. Chains 0 to 5 are on ``clk_core``,
chain 6 on ``clk_axi`` and chain 7 on ``clk_pix``, each between ``scan_in[n]`` and ``scan_out[n]``. The
flip-flops of a clock are cut into strips from west to east with an equal share each, and a chain runs
north through the west half of its strip and back south through the east half, so that it starts and
ends near the scan pins on the south edge. The first stage of a synchronizer (``*.stage1*``) is always
followed in its chain by the flip-flop that it drives, so that it feeds nothing else and never ends a
chain. ``build/ruidoso/reports/scan_chains.txt`` lists every chain in shift order.

10 Checks
=========

``scripts/check_floorplan.tcl`` holds the placed design and the flow settings to the rules below. It
runs in CI on the placed database and fails on any miss.

=======================  ======================================================================
Item                     Rule
=======================  ======================================================================
Utilization              cells and macros over the core within 3 points of 52%
Macros                   4, 2, 8 and 2 of the four masters, fixed
Halos                    no cell within 40 um of a macro, inside the core
Core edge                a macro flush with the edge or at least 40 um from it
Channels                 any two macros at least 80 um apart
Orientation              each macro paired with one of its master above or below it, lower MX, upper R0
Pins                     each port on its edge, none beside a macro within 40 um of that edge
Layers                   no signal pin, route or routing setting above Metal5
TopMetal2                no shape
Scan chains              8 chains by clock, each flip-flop on one chain, each chain on one clock,
                         a synchronizer's first stage followed by its second, no spare
                         flip-flop (section 11) on a chain
=======================  ======================================================================

11 Spare cells
==============

The block carries spare cells so that a fix after the masks are made can be a metal-only change. They
are made by the flow, by ``flow/spares.tcl`` at the end of global placement (after the scan chains are
stitched), and not in the RTL, for three reasons. The groups are set on a grid over the placed core,
which exists only after placement. Synthesis and the RTL comparisons read the netlist without them, so
the frozen RTL and its checks stay as they were. And the tree builder must connect the spare
flip-flops' clock pins, which it does for any register that is on a clock net when the tree is built,
but not for a cell held from repair (the flip-flops are held only from the end of the tree stage).

A group holds two ``sg13g2_inv_2``, two ``sg13g2_nand2_2``, two ``sg13g2_nor2_2``, one each of
``sg13g2_and2_2``, ``sg13g2_or2_2``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``,
``sg13g2_mux2_1`` and ``sg13g2_buf_4``, and one scan flip-flop with reset, ``sg13g2_sdfrbpq_1``: 14
cells, and four tie cells of its own. The tie-high cell holds the flip-flop's reset inactive and seven
more inputs (the flip-flop's others, the buffer's and the multiplexer's); three tie-low cells hold the
other 22 inputs, at most eight pins each, the kit's fanout limit. Every output is open.

The grid is the fewest tiles over the core whose centre lies within the planning reach, 138 um, of
each corner of its tile: 14 by 9 tiles of 196 by 191 um. A tile with no placed cell gets no group, and
a tile whose centre lies in a macro or its halo gets its group at the nearest row point. Any cell that
the grid then leaves farther than the planning reach gets a group of its own at its nearest row point;
none did in the first trials (runs record "Spare cells: first trials"). The cells of a group are set in three rows centred on the group's point
and legalized with the rest. From the end of detailed placement every spare is fixed, and every spare
but the flip-flop is held from repair (dont_touch) from the moment it is made, after its supply pins are
connected (the global connection skips held cells), the flip-flop from the end of the tree stage. The ECO stage's repair, which holds every cell outside its cone while it runs,
gives the held cells their hold back afterwards.

The flip-flops are clocked from the nearest leaf of their domain's tree. While the tree is built, a
spare flip-flop's clock pin is held by the group's tie cell with the fewest loads, and its domain is kept
on it as a property. After the tree, before its repairs, the tree stage (``flow/cts.tcl``) connects each
to the nearest leaf of its domain's tree that has fewer than eight sinks (the fanout limit), by the
distance from its clock pin to the leaf's driver, and a flip-flop more than 100 um from that driver
(``SPARE_CLOCK_REACH``) gets a clock buffer of its own (``clkspare``) beside it. The leaf may lie below a
clock gate, and the flip-flop then runs when that gate's unit runs; ``reports/spare_clocks.txt`` gives
each spare flip-flop's leaf, its distance and the gate above it. Two other ways were tried first and
left: joined to the domain's root net before the tree, the builder put the spares in the free-running
part of the tree, which is thin (11 of 105 on inner nets, 64 over 100 um from their driver, up to
489 um); joined to the clock net of their nearest register, it put a few on leaves over 700 um away. The
two groups nearest the centre of the ``clk_axi`` registers (the register block) take ``clk_axi``, the
two nearest the centre of the ``clk_pix`` registers (the pixel front end) take ``clk_pix``, and all
others ``clk_core``. The spare flip-flops are on no scan chain: a chain through them would change the
chains' lengths and order, which the tester's patterns and the shift checks follow, and a later metal
change that uses a spare would have to cut it out of its chain again. Their scan inputs are tied like
the data input.

``make check-spares`` (``scripts/check_spares.tcl``) holds a final database to the rules: every group
complete, every output open, every input but the clock held by one of the group's tie cells (at most
eight pins each), every spare fixed and held, each spare flip-flop on a leaf of its domain's tree (a net
driven by a tree buffer that reads register clock pins and at most tree buffers and antenna diodes
besides, traced back to
the domain's clock pin through buffers, inverters and clock gates), with the domains counted as above, and every placed standard cell (filler cells aside) within 150 um of a
group's centre. ``make check-spares-bad`` runs it on six copies of the base's final database, each
broken in one of these ways (``scripts/spares_break.tcl``), and passes only if it fails on all six.
Both run in ``make signoff``, the check on both revisions.
