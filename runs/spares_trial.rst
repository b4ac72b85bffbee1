.. ============================================================================
.. spares_trial.rst : run record, spare cells for metal-only changes
.. ============================================================================

Spare cells: first trials
=========================

Release 1.1 is to carry spare cells for metal-only changes after tapeout (floorplan notes, section 11).
This record gives the trials of the flow that makes them, on a clone of their own at four flow threads,
beside build B of release 1.0.1. No trial has gone past global route, and release 1.1 has not been
built: the figures below are placement and clock-tree estimates, not sign-off figures.

1 Groups
--------

``flow/spares.tcl`` at the end of global placement made 105 groups on a grid of 14 by 9 tiles of 196 by
191 um (the other 21 of the 126 tiles hold no placed cell, being covered by macros and their halos,
and got none); the cover pass found no cell beyond the planning
reach of 138 um and added none. 105 groups of 14 cells and four tie cells each: 1,470 spare cells with
their 420 tie cells, 1,890 cells and 24,957 um2, 2.2% of build A's routed standard-cell area (1.141
mm2 without fill), above the one to two percent first expected.

At detailed placement, against build A's (same synthesis and floorplan):

============================  ===========  ===========
Figure                        Build A      With spares
============================  ===========  ===========
placed cells                  73,388       75,278
cell area, um2                1,038,238    1,063,195
utilization                   50.1%        50.6%
setup WNS, slow               +0.162 ns    +0.162 ns
hold WNS, fast (before tree)  -0.190 ns    -0.187 ns
============================  ===========  ===========

``make check-spares`` on that database: every placed cell within 137.6 um of a group's centre (limit
150 um), every group complete, outputs open, inputs tied; it failed there, as it must, on the flip-flops'
clocks, which the tree stage connects. The floorplan check (scan chains without the spares) and
``signoff run signoff/ruidoso.toml --early`` on the placed database passed, as ``make ci`` runs them.

2 Clocks of the spare flip-flops
--------------------------------

Three ways were tried, each a clock-tree run from the same placement:

======================================  =====================================================================
Clock pin before the tree               Result at the end of the tree stage
======================================  =====================================================================
domain's root net                       the builder put them in the thin free-running part of the tree: 11
                                        of 105 on inner nets, 64 over 100 um from their driver, up to 489
                                        um; 36 more far-sink buffers than build A; moved afterwards to the
                                        nearest leaf with room, the free leaves they left stayed in the tree
clock net of the nearest register       a few put on leaves over 700 um away (up to 1,135 um), given far-sink
                                        buffers
held by a tie cell, then nearest leaf   the tree is built as without spares (17 far-sink buffers, as build
with room (kept)                        A); 40 of 105 flip-flops stand over 100 um from their leaf's driver
                                        and got a buffer of their own, the farthest 359 um
======================================  =====================================================================

With the kept way, against build A's tree stage:

============================  ===========  ===========
Figure                        Build A      With spares
============================  ===========  ===========
cell area, um2                1,128,978    1,154,463
setup WNS, slow               +0.162 ns    +0.106 ns
hold WNS, fast                +0.042 ns    +0.044 ns
clk_core spread, slow         2.480 ns     2.615 ns
clock slew at sinks, typical  0.149 ns     0.152 ns, 2 of 7,231 pins over 0.150 ns
============================  ===========  ===========

The two sinks over 0.150 ns are registers of the history unit, not spares; the repair rounds' clock
slew section acts on such pins after routing, which these trials did not reach. ``make check-spares``
passed on this database: 105 groups, every placed cell within 137.6 um, flip-flops on 101 ``clk_core``,
2 ``clk_axi`` and 2 ``clk_pix`` leaves, the farthest 99.4 um from its leaf's driver (its own buffer). 96 of
the 105 leaves lie below a clock gate (45 below the FFT engine's three gates, the rest below the units' gates), so
those flip-flops run only with their gate's unit.
``make check-spares-bad`` on the same database: the check failed on all six broken copies (an output
connected, an input open, a flip-flop clocked from the port, the centre group removed, a cell open to
repair, a cell not fixed).

3 Not done
----------

No trial has been routed, repaired or signed off with the spares; their cost in setup and hold at
sign-off, skew, idle power (the spare flip-flops and their 40 clock buffers toggle with their leaves) and
final utilization is not known yet. Whether the sign-off command's checks (equivalence, structure,
the ECO revision's comparison with the base) accept the open-output spares has not been run.

4 Global route
--------------

The kept way went on through global route and its repair (four threads): no overflow, 405 antenna
diodes (417 in build A), setup WNS +0.002 ns and hold WNS +0.001 ns at the fast corner on the global
router's parasitics after its repair, against +0.063 ns and +0.043 ns in build A; 78,568 cells, 52.8%.
The margins at this stage are thinner than build A's by 61 ps of setup and 42 ps of hold. Build A went
from +0.063 ns here to -0.242 ns after detailed routing and +0.204 ns after its repair rounds, so this
does not yet say where a routed build with spares ends; the cause of the lost margin (the 40 spare clock
buffers and the leaves' added loads, or the groups' cells displacing logic at legalization) was not
looked into.
