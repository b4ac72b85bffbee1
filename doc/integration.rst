.. ============================================================================
.. integration.rst : hard macro views and chip integration
.. ============================================================================

==============================
Ruidoso-LCI integration notes
==============================

1 Design
========

The ``ruidoso`` block is delivered to the chip top as a hard macro. It is one flat level in IHP SG13G2
with 16 SRAM macros, routed on Metal1 to Metal5, with its power grid on Metal1, Metal5 and TopMetal1 and
its supply pins on the TopMetal1 straps. TopMetal2 belongs to the chip and the block draws nothing on it.

Two revisions are delivered: the base revision and the functional ECO revision. Both have the cell name
``ruidoso``, the same outline and the same pins, so the chip instantiates the block once and chooses a
revision by the folder of views that it reads (section 8).

The figures of sections 3.2, 5.2 and 9 come from ``make handoff`` and ``make handoff-check`` on the
databases of main's build, the fresh-clone ``make signoff`` begun at c6471dc and brought to 954e995
before its ECO lane (run record "Reset-domain crossings", section 8). The other figures, of the pins,
supply straps, density, scan chains and spare cells, come from the build of release 1.1, the fresh-clone
``make signoff`` of f9972d3 (run record "Towards release 1.1", section 9), and were not read again on
main's build. A figure given once holds for both revisions, and where they differ the ECO revision's
figure is given as well. Where a figure that matters to the chip differs from release 1.1, the text
says so. The few figures that come from other runs name their run where they are given.

2 Outline and pins
==================

2.1 Outline
-----------

The die is 2,770.56 by 1,742.58 um with its origin at the lower-left corner. The core starts at
(10.08, 11.34), and the band between the core and the die edge holds only the pins and their escape
wires. The layers are used as listed below.

===========  ============================================  ======================================
Layer        Block                                         Chip
===========  ============================================  ======================================
Metal1-5     signals, cell rails, macro straps (Metal5)    none over the block; pins at the edge
TopMetal1    supply straps, which are the supply pins      vias down onto the straps only
TopMetal2    nothing                                       free, including the supply straps
===========  ============================================  ======================================

2.2 Signal pins
---------------

Every signal pin is 0.2 um wide and 0.72 um deep and touches the die edge, so the chip reaches it from
outside the outline. The edges and their pins are listed below, each in order of rising coordinate
(south to north on the west and east edges, west to east on the north and south edges). Buses run
from bit 0 upward.

=======  =======  ===========================  =====  ========  =================================================
Edge     Layer    Stretch (um)                 Pins   Pitch     Order
=======  =======  ===========================  =====  ========  =================================================
West     Metal3   y 847.56 to 893.76           23     2.1 um    ``clk_pix``, ``rst_pix_n``, ``pix_chan``,
                                                                ``pix_data``, ``pix_eol``, ``pix_sol``, ``pix_valid``
East     Metal3   y 531.72 to 666.12           65     2.1 um    ``rec_data[0]`` to ``rec_data[63]``, ``rec_valid``
North    Metal4   x 1,926.72 to 2,205.12       117    2.4 um    ``clk_axi``, ``rst_axi_n``, the ``s_axi_*`` ports in
                                                                alphabetical order, ``irq``
South    Metal4   x 1,829.28 to 1,874.88       20     2.4 um    ``clk_core``, ``rst_core_n``, ``scan_mode``,
                                                                ``scan_en``, ``scan_in``, ``scan_out``
=======  =======  ===========================  =====  ========  =================================================

The exact position of every pin is in ``pins.txt`` beside the views. The pins follow the data flow of the
block: pixels enter on the west edge, records leave on the east edge, and the register port is on the
north edge under the history macros.

In release 1.1 the east pins lie 18.90 um lower than in release 1.0.1, and the pins of the other edges
are where they were. The record port is centred on the stretch of the east edge below the history
macros, and the lower history macro moved down by 37.80 um when the channel between the two was widened
to 160 um ("Ruidoso-LCI floorplan", section 4.2).

2.3 Supply pins
---------------

``VDD`` and ``VSS`` are the vertical TopMetal1 straps of the block's grid. Each strap is a pin over the
whole core height, and the chip connects to them from TopMetal2 through TopVia2 wherever its own straps
cross them. The straps are listed below.

=====  =======  ===========  ===========================  =====================  ================
Net    Straps   Width (um)   Pitch, same net (um)         First and last x (um)  Span in y (um)
=====  =======  ===========  ===========================  =====================  ================
VDD    37       5.0          75.6                         25.58 to 2,747.18      11.12 to 1,731.46
VSS    36       5.0          75.6                         63.38 to 2,709.38      11.12 to 1,731.46
=====  =======  ===========  ===========================  =====================  ================

The x figures are the left edges of the straps, and a ``VSS`` strap lies 37.8 um east of each ``VDD``
strap. The span in y is that of most straps in the LEF abstract: seven ``VDD`` straps reach 1,731.87 um
at their north end and twelve ``VSS`` straps start at 10.71 um at their south end (read from the
abstract; why those straps are longer was not looked into). The block's limit of 3% static drop per
rail is counted from these pins to every cell and macro pin, so the drop of the chip's grid down to the
pins adds to it and must be budgeted by the chip.

2.4 Fill and density
--------------------

The block draws no metal or active fill; its rows hold filler cells only. The kit's density rules, run
by themselves on the base's final GDS of release 1.1 (run record "Density rules on the final GDS", section on
release 1.1), put every layer from Activ to TopMetal2 under its global minimum (Activ 29.15%, Metal1 to
Metal5 6.17 to 24.06%, TopMetal1 13.01%, TopMetal2 0%, against 35% and 25%), and the windowed fill rules
of Metal1 to Metal5 fail in 15 to 24 windows each; GatPoly (19.84%, minimum 15%) passes. The ECO
revision's GDS was not run. The chip's fill, drawn over the whole die including the block, must bring
these to the kit's limits. The effect of that fill on the block's timing was not estimated.

3 Clocks
========

3.1 Clock pins
--------------

The three clocks of the functional mode are listed below. In the shift mode every clock runs at 20 MHz
(50 ns).

==========  ==========  ========  ======================================================
Clock       Frequency   Period    Relation
==========  ==========  ========  ======================================================
clk_core    117.5 MHz   8.51 ns   reference
clk_axi     58.75 MHz   17.02 ns  clk_core divided by two, rising edges aligned at the pins
clk_pix     50 MHz      20.0 ns   asynchronous to both
==========  ==========  ========  ======================================================

``clk_axi`` must be made from ``clk_core`` by a divide-by-two in the chip's clock generator, with a duty
cycle of 50% and its rising edges on every other rising edge of ``clk_core`` as seen at the block's two
clock pins. The block passes signals between the two domains without synchronizers and was timed with the
edges coincident at the pins. The only allowance for skew and jitter between the two pins is the clock
uncertainty of the block's constraints, 0.5 ns for setup and 0.05 ns for hold, so the chip's tree to
``clk_core`` and ``clk_axi`` must be balanced to within that. ``clk_pix`` needs no phase relation to the
other clocks, because its only path into the core is the pixel FIFO, but its period must be longer than that
of ``clk_core`` (interface specification, section 10.1). It must run continuously at its rated frequency,
also after a line's last pixel, because a line commits only at the ``clk_pix`` edge after it (interface
specification, section 3).

3.2 Insertion delay
-------------------

The models give the clock insertion delay inside the block from each clock pin to its registers and
macros, which the chip's tree can use to balance the block against its own logic. The rising-edge
figures of the base revision's models are listed below in ns.

==========  ==================  ==================  ==================
Clock       slow, min / max     typical, min / max  fast, min / max
==========  ==================  ==================  ==================
clk_core    2.954 / 4.627       1.877 / 2.934       1.240 / 2.031
clk_axi     4.582 / 5.004       2.864 / 3.160       1.935 / 2.154
clk_pix     0.635 / 0.807       0.399 / 0.504       0.271 / 0.338
==========  ==================  ==================  ==================

The ECO revision's models give exactly the same figures, for the falling edge as well. Against release
1.1 the earliest insertion delay of ``clk_core`` grew by 0.45 ns at the slow corner, that of ``clk_axi``
by 0.51 ns and its latest by 0.27 ns, and that of ``clk_pix`` fell by 0.13 ns; the block was laid out
anew for the reset mend, so a chip balanced to release 1.1's views must balance again.

4 Resets
========

Each reset is active low and may fall and rise at any time, without relation to the clocks. Inside the
block it is sampled by a synchronizer in every clock domain that it clears, so each domain is cleared and
released at its own clock edges (interface specification, section 10.1). The chip therefore needs no
reset synchronizer of its own for the block. Only the register port's handshake outputs and ``irq`` fall
with ``rst_axi_n`` without a clock. A reset must stay low for at least the length given in the
block specification (section 11), listed below, and the clocks named in that length must run while it is
low, also at power-up, because a domain is cleared only at its own clock edges.

==========  ======================================  ================================
Reset       Minimum length                          Clears
==========  ======================================  ================================
rst_pix_n   4 clk_pix cycles                        pixel port, both sides of the FIFO
rst_core_n  4 clk_pix and 8 clk_core cycles         core units, both sides of the FIFO
rst_axi_n   8 clk_axi cycles                        AXI slave and registers, pending
                                                    core requests
==========  ======================================  ================================

Inside the block every path from a reset pin is bounded at 8.0 ns from the pin, without clock latency.
In the models the reset pins carry setup arcs only, so the chip's own constraint on each reset net
should be a bound of the same kind and no hold check.

5 Port budgets
==============

5.1 Budgets
-----------

The block was closed against the port budgets of the block specification, listed below. An input budget
is the latest time after the clock edge at which the chip may change the input, and an output budget is
the time before the next edge at which the chip needs the output. The minimum of every budget is 0 ns.

==================================================  =======  ===========  =============  ============
Ports                                               Mode     Clock        Direction      Budget (ns)
==================================================  =======  ===========  =============  ============
``pix_valid``, ``pix_data``, ``pix_chan``,          func     clk_pix      input          8.0
``pix_sol``, ``pix_eol``
``s_axi_*`` inputs                                  func     clk_axi      input          7.7
``s_axi_*`` outputs, ``irq``                        func     clk_axi      output         7.7
``rec_valid``, ``rec_data``                         func     clk_core     output         3.8
``scan_in[k]``, ``scan_out[k]``                     shift    by chain     both           20 of 50
==================================================  =======  ===========  =============  ============

Inputs are assumed to be driven by an ``sg13g2_buf_2``. Outputs are loaded with 10 fF, and ``rec_valid``
and ``rec_data`` with 20 fF.

5.2 Reference of the budgets
----------------------------

The block counts each budget from the mean arrival of its clock at the block's own registers, not from
the clock pin. Its constraints express this with a reference pin, the register clock pin nearest that
mean, chosen while the constraints are read (``at_mean_arrival``). A chip top cannot use those procedures,
so the hand-off constraints carry the budgets as plain numbers relative to the clock edge at the block's
pin. Each input delay has the reference pin's mean arrival added, and each output delay has it taken
away. The mean is the midpoint of the early and late arrival at the reference pin, measured on the
routed block with its extracted parasitics, at each corner in a session of its own, as sign-off reads
them. The arrivals of the base revision in the functional mode are listed below in ns. Those of the shift
mode are the same. The ECO revision's arrivals are the same too, and its ``clk_core`` arrivals at the
typical and fast corners are taken at reference pins of their own. Against release 1.1 the slow-corner
arrivals are 0.42 ns later for ``clk_core`` and 0.44 ns later for ``clk_axi``, and 0.10 ns earlier for
``clk_pix``. The hand-off constraints of main's build and of release 1.1 therefore differ, and each must
be used with the views of its own build.

==========  =======  =======  =======
Clock       slow     typical  fast
==========  =======  =======  =======
clk_core    4.772    2.946    1.916
clk_axi     4.996    3.113    2.087
clk_pix     0.873    0.540    0.351
==========  =======  =======  =======

At the slow corner, for example, a pixel input may change up to 8.0 + 0.873 = 8.873 ns after the rising
edge of ``clk_pix`` at the block's pin. The arrivals move with the corner, so the constraints are written
once for each mode and corner.

OpenSTA times a reference pin at its late arrival for maximum delays and its early arrival for minimum
delays, while the numbers above are midpoints. At the inputs the hand-off constraints are therefore less
pessimistic than the block's own by half the spread between early and late arrival at the reference pin,
0.24 ns for ``clk_core`` at the slow corner and 0.10 ns at the fast one. At the outputs they are more
pessimistic by the same amount, so the worst hold of the views (section 9.2) is below the figure of the
block's own sign-off. On the routed block of the frozen RTL (flow files of d64d35b), shift-mode hold at
the fast corner read -0.253 ns at ``scan_in[3]`` with the block's own constraints and -0.146 ns with the
hand-off constraints. On the views of main's build the hand-off constraints read +0.370 ns there in both
revisions (+0.401 ns on release 1.1's).

6 Scan
======

Every flip-flop of the block except the spare flip-flops (section 10) is a scan flip-flop on one of
eight chains, and no chain mixes clock domains. In the shift mode ``scan_en`` and ``scan_mode`` are high,
every clock runs at 20 MHz, every clock gate inside the block is open and the reset synchronizers pass
their pins through, so the resets must be held high while shifting. In the functional mode both scan
controls must be held low. Chain k enters on ``scan_in[k]`` and leaves on ``scan_out[k]``. The chains of
the base revision are listed below with their lengths from its chain report.

=========  ==========  ==============
Chains     Clock       Flip-flops
=========  ==========  ==============
0 to 4     clk_core    1,062 each
5          clk_core    1,061
6          clk_axi     524
7          clk_pix     199
=========  ==========  ==============

The chains are stitched in placement order, so their order is given by the netlist of each revision. The
ECO revision adds one flip-flop to chain 5, which then holds 1,062, and the test patterns must be
generated from the netlist of the revision that the chip uses.

7 Revisions
===========

The base revision is the frozen design. The functional ECO revision changes only the tracker's
fringe-order rule, as the block specification describes in section 7. It is made by a script on the
routed base database, which keeps the clock tree and macros as routed. Both revisions keep the same outline,
pins, supply straps and clocks. The ports that differ in function are listed below.

===============  =====================================  =========================================
Port             Base revision                          ECO revision
===============  =====================================  =========================================
``rec_data[1]``  spare bit, driven low by a tie cell    jump flag, from a ``clk_core`` flip-flop
===============  =====================================  =========================================

Record bits [63:32] and [2] keep their meaning in both revisions, but their values follow each
revision's rule. In the base revision ``rec_data[1]`` has no timing arc, and in the ECO revision it has a
clock-to-output arc like the other record bits.

The chip chooses a revision by reading its folder of views, ``build/handoff/ruidoso`` or
``build/handoff/ruidoso_eco``. The file names, cell name and pins are the same in both, so the chip's
netlist and floorplan need no change, but its timing, DRC and LVS must be run again with the views of
the revision chosen.

8 Views
=======

8.1 Building the views
----------------------

``make handoff`` builds the views of every revision that has a final database: the base revision in
``build/ruidoso`` always, and the ECO revision when ``build/ruidoso_eco/6_final.odb`` exists. The list can
be given with ``REVISIONS``, and a revision's folder with ``REVISION_BUILD_<revision>``. Each view that
needs a tool is written by OpenROAD in a session of its own on one thread, three at a time. The views of
one revision are listed below. They are generated and are not committed.

===========================  ===============================================================
File                         Content
===========================  ===============================================================
``ruidoso.gds``              final layout with cells and macros
``ruidoso.v``                final netlist, without supply connections
``ruidoso_CORNER.spef``      extracted parasitics, slow, typical and fast
``ruidoso.lef``              abstract: outline, pins, supply pins, obstructions
``ruidoso_CORNER.lib``       timing model of the functional mode, one for each corner
``ruidoso_MODE_CORNER.sdc``  constraints of ``func`` and ``shift`` for each corner
``arrivals.txt``             reference pins and their arrivals used in the constraints
``pins.txt``                 every signal pin with its edge, order, layer and position
===========================  ===============================================================

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C for the cells and
-55 C for the macros). The typical parasitics are the extraction itself, and the slow and fast ones are
that extraction scaled by the flow's corner spread.

8.2 Abstract
------------

The abstract is written by OpenROAD's ``write_abstract_lef`` and its obstructions are then drawn again. As
written, the bloated escape wires covered every signal pin and one rectangle covered all TopMetal1
straps, so the chip could have reached no pin. Every layer that the block uses, Metal1 to Metal5 and
TopMetal1, is obstructed over the whole die except its pins, each with a ring of that layer's minimum
spacing. The chip can then land on every pin and route nothing over the block below TopMetal2.

8.3 Timing model
----------------

Each model is written by ``write_timing_model`` in a session that holds only its own corner. With several
corners loaded, the fast model took the slow corner's clock-to-output and would have hidden hold at the
chip. The model is written from the functional constraints without their ``set_driving_cell`` line,
because the writer keeps a port's driving cell and would count the buffer on ``clk_core`` into every arc.
The writer's ``VDD`` and ``VSS`` signal pins are turned into supply pins at the corner's voltage.

The model has these limits, which the chip must allow for:

- The writer sets the block's 5% derates aside, so the arcs hold no on-chip variation inside the block.
  A chip derate scales the clock-to-output arcs but not the setup and hold arcs, and the input checks
  read up to 0.33 ns better than the netlist at the slow corner and 0.12 ns at the fast one (section 9.2).
- Each clock-to-output arc is the latest path to the pin at its corner, with no earlier arc for hold.
  At the fast corner the model's output hold agrees with the netlist within 0.016 ns.
- ``scan_en``, ``scan_mode`` and the scan ports have no arcs, since scan is off in the functional mode. Scan
  timing at the chip uses the netlist with the shift constraints.

9 Checks on the views
=====================

9.1 Opening each view
---------------------

``make handoff-check`` opens every view with a tool of the chip's flow and fails on anything it cannot
read or match. The checks are listed below with their results, which were the same on both revisions.

==================  =========  ======================================================  ==========================
View                Tool       Check                                                   Result
==================  =========  ======================================================  ==========================
LEF, each Liberty   OpenROAD   wrapper ``ruidoso_chip`` instantiates the block and     pass at slow, typical and
                               links; pins of LEF, Liberty and netlist match by        fast: 225 signal pins,
                               name and direction; supply pins on TopMetal1 only;      73 supply straps, no pin
                               no TopMetal2; no obstruction over a pin; every pixel,   without a path
                               AXI, record and ``irq`` pin timed through the model
Netlist, SPEF, SDC  OpenSTA    netlist links with the kit's Liberty; every loaded      pass in both modes at every
                               driver annotated; constraints read without a warning    corner
                               and with no block procedure; ``check_setup`` clean;
                               port paths timed
GDS                 KLayout    one top cell ``ruidoso`` within the LEF size;           pass: 2,770.56 x 1,742.58
                               TopMetal1 present; no TopMetal2                         um, 0 TopMetal2 shapes
==================  =========  ======================================================  ==========================

Pins with no arc are allowed only where they are known: ``rec_data[5]`` (the reflector field's top bit at
``TRACK_ENTRIES`` 8), ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` (tied low), the byte address bits
``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` (not read), and in the base revision ``rec_data[1]``. A pin
on that list that has an arc fails the check, and so does a timed pin without one, so the ECO revision's
views fail if record bit 1 is not timed. In the ECO revision's views ``rec_data[1]`` is timed, and through
the netlist it reads setup +3.245 ns at the slow corner and hold +0.162 ns at the fast corner. The check
was seen to fail on the views of the routed block of the frozen RTL (flow files of d64d35b) built as if
they were the ECO revision, on ``rec_data[1]``, and on a copy of those views whose slow model lacked the
pin ``pix_sol``.

When both revisions are present, the check first requires the ECO revision's pins (``pins.txt``) and
outline to equal those of the base revision. The two revisions of main's build passed it, as did those
of release 1.1. It was seen to
fail on a copy of the views of the routed block of the frozen RTL (flow files of d64d35b) in which
``rec_data[0]`` had moved by one pin pitch.

The SPEF leaves drivers of the netlist without parasitics only where they have no load, 1,525 in the
base revision and 1,509 in the ECO revision of main's build. The list below was read on release 1.1's
views (1,527 and 1,511) and not again on main's. In both revisions they were the 1,456 open outputs of the
spare cells (section 10), the four unread address bits, the 32 read-data pins of port A of the two-port
macros, which the block does not use, 16 buffers that keep the tracker's net ``n`` by name, two clock
cells of ``clk_core`` without sinks (the delay buffer ``delaybuf_4_clk_core`` and the balancing delay
cell ``clkbalance33155``), and one fanout buffer on bit 29 of the fourth calibration memory's read data
(``fanout34043``) whose output drives nothing. Why that buffer was left without a load was not looked
into. In the base revision 16 more buffers, which keep bits [15:0] of the tracker's net ``S`` by name for
the ECO, have no load. The ECO revision's logic reads them.

9.2 Timing through the views
----------------------------

The worst slack of each port group of the base revision is listed below in ns, through the model under
the wrapper and through the netlist with the same hand-off constraints of the functional mode. The
model's inputs read better because it holds no on-chip variation (section 8.3).

========  ======================  ==========  ==========  ==========  ==========
Corner    Ports                   Setup,      Setup,      Hold,       Hold,
                                  model       netlist     model       netlist
========  ======================  ==========  ==========  ==========  ==========
slow      pixel inputs            10.214      10.205      0.372       0.258
slow      AXI inputs              5.445       5.155       0.898       0.543
slow      AXI outputs, ``irq``    7.630       7.567       0.080       0.145
slow      record outputs          2.945       2.896       0.464       0.526
fast      pixel inputs            10.935      10.920      0.114       0.078
fast      AXI inputs              7.532       7.400       0.303       0.167
fast      AXI outputs, ``irq``    8.360       8.349       0.005       0.017
fast      record outputs          3.826       3.897       0.207       0.149
========  ======================  ==========  ==========  ==========  ==========

The ECO revision's figures are the same as these, except at the record outputs, which are listed below.

========  ======================  ==========  ==========  ==========  ==========
Corner    Ports                   Setup,      Setup,      Hold,       Hold,
                                  model       netlist     model       netlist
========  ======================  ==========  ==========  ==========  ==========
slow      record outputs          2.944       2.894       0.469       0.531
fast      record outputs          3.826       3.896       0.210       0.152
========  ======================  ==========  ==========  ==========  ==========

Against release 1.1 the AXI outputs' hold at the fast corner fell from 0.029 to 0.005 ns through the
model and from 0.039 to 0.017 ns through the netlist, and the record outputs' hold rose by 0.15 ns at
the slow corner and by 0.07 ns at the fast one. The block was laid out anew for the reset mend; why
these ports moved was not looked into.

The whole netlist with the hand-off constraints reads as listed below, in ns, together with the number
of ports that the check found timed.

=======  =====================  ==========  ==========
Mode     Figure                 Base        ECO
=======  =====================  ==========  ==========
func     setup, slow            0.117       0.117
func     hold, fast             0.017       0.017
func     timed ports            205         206
shift    setup, slow            2.100       2.100
shift    hold, fast             0.017       0.017
shift    timed ports            221         222
=======  =====================  ==========  ==========

The functional setup of each revision equals that of its sign-off run. The worst shift-mode setup path
starts at ``rst_core_n`` in both revisions, and the worst hold in both modes ends at the output
``s_axi_arready``, 0.022 ns lower than release 1.1's worst (at ``s_axi_awready``). The ECO revision
times one port more, ``rec_data[1]``.

9.3 Not checked
---------------

The views of both revisions were built and checked. The abstract has been read by OpenROAD but has not
been placed and routed to in a chip, and the GDS has been opened but not run through DRC or LVS by these
checks, which the block's sign-off covers. The failing cases of section 9.1 were run on the views of the
routed block of the frozen RTL (flow files of d64d35b) and were not repeated on those of release 1.1 or
main's build. No
shift-mode model is written.

10 Spare cells
==============

The block carries spare cells for a metal-only change after the masks are made. The floorplan notes
("Ruidoso-LCI floorplan", section 11) give how the flow makes them; this section gives what the chip's
team needs to use them.

10.1 Contents
-------------

Each group holds 14 cells and four tie cells:

======================  =====  ==================================================
Cell                    Count  Use
======================  =====  ==================================================
``sg13g2_inv_2``        2      inverter
``sg13g2_nand2_2``      2      two-input NAND
``sg13g2_nor2_2``       2      two-input NOR
``sg13g2_and2_2``       1      two-input AND
``sg13g2_or2_2``        1      two-input OR
``sg13g2_a21oi_1``      1      AND-OR-invert
``sg13g2_o21ai_1``      1      OR-AND-invert
``sg13g2_xor2_1``       1      exclusive OR
``sg13g2_mux2_1``       1      two-input multiplexer
``sg13g2_buf_4``        1      buffer
``sg13g2_sdfrbpq_1``    1      scan flip-flop with active-low reset
``sg13g2_tiehi``        1      holds the flip-flop's reset inactive and seven more inputs
``sg13g2_tielo``        3      hold the other 22 inputs, at most eight each
======================  =====  ==================================================

A cell of group ``n`` is named ``spare_<n>_<cell>_<k>``, for example ``spare_42_nand2_2_1``, its tie
cells ``spare_<n>_tiehi`` and ``spare_<n>_tielo_<k>``, and their nets ``spare_<n>_high`` and
``spare_<n>_low_<k>``. Every output is open. The groups' positions, and the clock of each group's
flip-flop, are listed in ``reports/spares.txt`` of the build.

10.2 Grid
---------

In release 1.1 (the fresh-clone build of f9972d3, runs record "Towards release 1.1", section 9) the
groups stand on a grid of 14 by 9 tiles of 196 by 191 um over the core: 104 groups, one at each tile's
centre where the tile holds standard cells, and at the nearest free row outside the macro and its halo
where the centre falls on a macro. The 104 groups hold 1,456 spare cells and 416 tie cells, 24,719 um2,
2.1% of the block's 1,162,856 um2 of placed standard cells. Every placed standard cell lies within
137.4 um of a group's centre, against the 150 um that ``make check-spares`` holds on both revisions'
final databases. The groups' positions, centre to centre, and the clock of each group's flip-flop are
listed in ``reports/spares.txt`` of the build (flow/spares.tcl writes it), and release 1.1's list is kept
with its build record (runs/build_1_1, spares.txt and spare_clocks.txt); a rebuild from the same
commit places them again in the same positions (the 160 um trial of section 5 of that record and the
release build, of the same flow, wrote the same final DEF).

10.3 Clocks
-----------

Every spare flip-flop is on the nearest leaf of its domain's tree that had room (the fanout limit of
eight), with a clock buffer of its own beside it where that leaf's driver stands more than 100 um away
(41 such buffers in release 1.1): two beside the register block on ``clk_axi``, two beside the pixel
front end on ``clk_pix``, the other 100 on ``clk_core``. A leaf may lie below a clock gate; the
flip-flop then runs when that gate's unit runs. In release 1.1, 96 of the 104 flip-flops are below a
gate (the FFT engine's three gates 53, the calibration wrappers' 15, the peak picker's 9, the input
stage's, the history's and the tracker's 5 each, the resampler's 3, the raw-line buffer's 1) and eight are on
free-running leaves (two each on ``clk_pix`` and ``clk_axi``, four on ``clk_core``).
``reports/spare_clocks.txt`` of the build names each flip-flop's leaf as the tree stage left it, its
distance to the leaf's driver and the gate above it; a later repair round may move a leaf's driver, and
``make check-spares`` reads the leaves again on the final database. A change that uses a spare
flip-flop needs no new clock wiring, but must use it in a unit whose clock gating suits it, or take one
on a free-running leaf. The flip-flops are on no scan chain, and their scan inputs are tied, so a change
that uses one leaves it out of the chains; the test patterns of the revision stay as they are. The scan
shift simulation of ``make signoff`` counts them apart (tests/scan/chains.py).

10.4 Using the spares
---------------------

A metal-only change cuts a spare's inputs from its tie nets and connects them, and its output, to the
nets of the change. It may touch Metal1 to Metal5 and the vias between them (Via1 to Via4). The power
grid's straps on Metal5 and TopMetal1 and the vias down to them (TopVia1) stay as drawn, as do the
cells' front-end layers. The flow holds every spare fixed and out of repair through the repair rounds
and the ECO stage, so both revisions carry the full set where it was placed. In release 1.1 the ECO
revision's frozen check in the sign-off command passed with no cell moved or resized, and in that check's
listings of its start and final databases the 1,872 spare and tie cells have the same cell, place,
orientation and connections (run record "Towards release 1.1", section 9). No metal-only change has
been made on the spares yet.
