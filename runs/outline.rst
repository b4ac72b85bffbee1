.. ============================================================================
.. outline.rst : run record, routed-area outline
.. ============================================================================

Routed-area outline
===================

Derivation
----------

The first routed database (record "First routing of the clock-tree database") held 1.125 mm2 of standard
cells without fill. With the macros' 1.333 mm2 the core at 52% is (1.333 + 1.125) / 0.52 = 4.727 mm2,
which at 1.6:1 is 2,750 by 1,719 um. The floorplan rounds that up to whole sites and rows. The same run
widened the pair channels from 100 to 120 um (record "Read capture at the macro pins").

Runs
----

``make grt`` at TRACK_ENTRIES 8 from synthesis, six threads to placement and eight after.

=======================  ===========  ===========  ===========  ===========  ==========
Stage                    Setup WNS    Setup TNS    Hold WNS     Cell area    Overflow
                         slow (ns)    slow (ns)    fast (ns)    (mm2)
=======================  ===========  ===========  ===========  ===========  ==========
placement                +0.050       0.000        -0.091       1.007        n/a
clock tree               +0.129       0.000        +0.041       1.104        n/a
global route             +0.001       0.000        -0.229       1.119        3
global route, M3 0.45    -0.285       -0.642       -0.290       1.119        0
=======================  ===========  ===========  ===========  ===========  ==========

Placement and clock tree use placement parasitics, global route its own. Before its repair, the global
route read setup WNS -3.159 ns and hold WNS -0.927 ns: the read capture cells of the calibration pairs
are clocked through the pair channel, which opens only at its east end, and the routed clock reached them
up to 1.2 ns later than the tree's estimate.

The global route ended with three gcells of horizontal overflow (capacity 20 to 22, usage one more), all
at the east end of the north FFT set's second pair channel, where the calibration write data from the
AXI registers passes west beside the FFT banks' read data. The flow stops there by design. The Metal3
adjustment was lowered from 0.50 to 0.45 for the next run.

Trial detailed route and repair
-------------------------------

To try the stages after it, the database of the global route with three overflows was routed in a
scratch folder (``make gds BUILD=build/trial``, eight threads). The router took 1,917 s with its antenna
rounds: 21,069 violations after the first pass, 4,490 after the second, none at the end, with 312 antenna
diodes. The routing stage's own report, from an extraction in the router's session, read setup WNS
+0.614 ns and clock insertion about 2.3 ns at the slow corner. A fresh extraction of the written
database, with the capacitance scaled by 1.12 at the slow and 0.88 at the fast corner as the finish does,
read the clock insertion at about 4.2 ns and:

===========================  ===========
Figure                       Value
===========================  ===========
Setup WNS, slow              -1.923 ns
Setup TNS, slow              -19.230 ns (67 endpoints)
Hold WNS, fast               -0.324 ns
Hold TNS, fast               -1.019 ns
Hold WNS, slow               -0.103 ns
===========================  ===========

The worst setup path runs from ``u_history.ax_rdata[5]`` (``clk_core``) to ``u_axi_regs.s_axi_rdata[5]``
(``clk_axi``) through the AXI read-data select, whose long nets are driven by small cells (one
``sg13g2_nand3_1`` into 0.230 pF takes 2.41 ns). So the routing stage no longer reports timing, and the
figures after routing come from a fresh extraction.

The repair stage (``flow/route_repair.tcl``) was run on that routed database three times and stopped
each time in the resizer: with the global router's incremental mode on, ``[ERROR RSZ-0074] Failed to
build tree from global routes for pin 'place26947/X' and net 'net26946' ... found route to 1 pins,
expected 2``; with it off, signal 11 in ``grt::GlobalRouter::getPinGridPositions`` (removing a buffer)
and, with buffer removal left out, in ``grt::GlobalRouter::addDirtyNet`` (sizing a cell). The stage is
kept outside the flow's chain, and the finish reads the routed database as it is.

With the Metal3 adjustment at 0.45 the global route of the same clock-tree database had no overflow
(2,078 s with its repair). One memory was left clocked after its capture registers at the global route's
estimate, after the memory-clock rounds.

Routed block and sign-off
-------------------------

The global route with Metal3 at 0.45 was routed (``make route``, eight threads, 2,082 s with three
antenna rounds: 21,129 violations after the first pass, none at the end, 323 diodes), then finished and
streamed (``make gds layout-image``, the finish reading the routed database). The finish stage's fresh
extraction and the sign-off command's timing agree on setup to the picosecond:

==================================  ==================  ==========================================
Figure                              Value               Source
==================================  ==================  ==========================================
Placed cells, cell area             74,734, 1.120 mm2   finish report (without fill)
Utilization                         51.8%               finish report
Setup WNS / TNS, slow               -3.424 / -254.9     finish report
Setup, func, slow                   -3.424 ns           signoff slack, 152 of 14,590 endpoints
Hold WNS, fast                      -0.370 ns           finish report and signoff slack (14 endpoints)
clk_core insertion / spread, slow   3.994 / 1.459 ns    finish report
clk_axi insertion / spread, slow    4.261 / 0.407 ns    finish report
Router violations                   0                   routing stage and signoff routing
Filler cells                        143,930             finish report
==================================  ==================  ==========================================

The worst setup paths: ``u_axi_regs.u_core_access.cal_addr[0]`` (``clk_axi``) into the half select of
``g_cal[1].u_cal.ax_rdata`` (``clk_core``), -3.424 ns; ``u_history.ax_rdata`` into
``u_axi_regs.s_axi_rdata``, -2.574 ns; FFT bank capture registers into ``u_fft_engine.ro_rdata``,
-1.598 ns. The spread of ``clk_core`` (1.459 ns at the slow corner) comes from the read-capture registers
of the calibration pairs, whose clock nets run the length of their channels; the sign-off command reads
622 ps of slew there.

The sign-off command (``signoff run signoff/ruidoso.toml -j 8`` on this database) passed lock, design,
bench, size, placement, antenna, crossings, equiv, grid, parasitics, corners, coverage, exceptions,
constrained, macros, sdc, routing, lvs, mutants, power, gatesim and ir, and failed structure (constant
outputs and unread inputs that the configuration then listed with their reasons), electrical, slack,
clocks and rtl. The shift mode's constraints were then changed (the paths between its clocks bounded at
8 ns with hold not timed, as the functional crossings are, instead of being timed as one 50 ns clock):
``--only slack`` on the same database left hold misses in shift mode at 4 to 17 endpoints (worst -0.669
ns at the slow corner) instead of 105 to 122 (worst -2.695 ns), and setup in shift mode at -2.481 ns on
103 endpoints, the AXI-to-core paths of the functional mode under the 8 ns bound. A first form with
clock groups left those paths unbounded and failed the constraints check in CI.
