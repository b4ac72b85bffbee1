.. ============================================================================
.. first_routing.rst : run record, first global and detailed routing
.. ============================================================================

First routing of the clock-tree database
========================================

What was run
------------

All runs started from one clock-tree database of the 2,720 by 1,700 um core (TRACK_ENTRIES 8, the
clock-tree script of that time, with the memories on a clock tree of their own).

1. Global routing alone (``global_route -allow_congestion`` with the flow's layer adjustments, eight
   threads) on that database, and again on a copy from which a scratch script had removed the 364 via
   arrays that joined each Metal1 rail to the Metal5 strap lying on it along its whole length.
2. ``flow/global_route.tcl`` (routing, memory-clock check, repair on global-route parasitics, antenna
   diodes) on the copy without the arrays.
3. ``flow/detail_route.tcl`` on its result, eight threads, and ``flow/finish.tcl`` after it.

The copy without the arrays is not a flow result: the scratch script is not part of the project, and run 3
shows why the arrays could not simply be dropped.

Global routing
--------------

The router's own summary, Metal2 to Metal5 (resources after the layer adjustments):

==========  =====================  ==================  ====================  ==================
Layer       Resources, arrays      Overflow, arrays    Resources, without    Overflow, without
==========  =====================  ==================  ====================  ==================
Metal2      235,014                23,427              290,676               0
Metal3      521,610                381                 526,603               0
Metal4      577,359                14,946              712,060               0
Metal5      814,454                105                 814,454               0
Total       2,148,437              38,859              2,343,793             0
==========  =====================  ==================  ====================  ==================

Diagnosis: the grid put a Metal5 strap on a Metal1 rail of its own net every 26.46 um and joined them
with one via array along the whole rail, 824 um long in the west band. Each array's Metal2, Metal3 and
Metal4 landings are a wall across every vertical track of Metal2 and Metal4, so the vertical layers lost
a fifth of their capacity and every vertical route had to cross walls. This is why the earlier global
routes of 35 to 40 minutes never ended.

Timing after global route (run 2, global-route parasitics): setup WNS -1.462 ns and TNS -5.439 ns at the
slow corner before detailed routing, on 20 endpoints, all on the read data of the calibration macros
(18) and one FFT bank (2). Before repair the worst was -4.047 ns. The capture registers of those macros
stood 300 to 900 um from their pins, in the centre band beside their loads, and the read-data nets ran
around the macros (one net carried 1.74 pF).

Detailed routing
----------------

The router took 1,191 s on eight threads: 20,034 violations after the first pass, 4,232 after the
second, 3,853 after the third, and none at the end. The routing stage's own extraction, made in the
router's session, then read setup WNS +0.491 ns at the slow corner and hold WNS -0.328 ns (TNS -52.9 ns)
at the fast corner. A later run showed that an extraction in that session reads the clock trees up to
1.9 ns faster and setup about 2.5 ns better than a fresh extraction of the written database (record
"Routed-area outline"), so these two figures are not a measure of the routed block; the routing stage no
longer reports timing. The worst hold paths it showed run from ``clk_core`` registers of the input stage
to ``clk_axi`` registers of ``axi_regs``. The two trees had been matched on the platform's clock wire
(2.49 ohm and 0.145 fF per um, a Metal2 wire), while the routed clock nets lay 26% on Metal2, 36% on
Metal3, 20% on Metal4 and 17% on Metal5 (``report_wire_length`` over 400 clock nets, 50 mm).

The finish stage then stopped in the grid check: ``[ERROR PSM-0069] Check connectivity failed on VDD``,
with cells and fillers on the rails under the Metal5 straps reported unconnected (PSM-0039), because the
removed arrays had been those rails' only joints.

Fixes taken into the flow
-------------------------

- Grid: the core grid is Metal1 rails joined to the TopMetal1 straps by via stacks where they cross; Metal5
  straps stand only over the macros, joining their Metal4 supply pins to TopMetal1. Dropping only the
  arrays made the grid generator stop (PDN-0179, rails between straps unjoined). ``flow/pdn.tcl`` now
  fails on any Metal1 rail without a via and on any via that runs more than one TopMetal1 pitch along a
  rail.
- Read capture: each register on a macro's read data, with its gates and its tie cell, is placed in the
  rows in front of the macro's pin edge before global placement and held there through it
  (``flow/global_place.tcl``).
- Clock wire: the flow's estimates use 1.46 ohm and 0.158 fF per um for clock nets, the layer mix above
  (``CLOCK_WIRE_RC``).
- Repair after routing: ``flow/route_repair.tcl`` repairs setup and hold on the extracted parasitics of
  both corners and routes the changed nets again.
