.. ============================================================================
.. second_routing.rst : run record, routed block of the frozen RTL
.. ============================================================================

Routed block of the frozen RTL
==============================

What was run
------------

The flow from synthesis to GDS and the layout picture on the frozen RTL (cff76ce) with the flow files of
d64d35b, in a worktree with an empty build folder: ``make grt`` first, judged at global route, then
``make gds layout-image`` at 140b356, which changes only documents. Then the sign-off command
(``signoff run signoff/ruidoso.toml -j 10 --record``) and, beside it, the project's own checks with the
commands of ``scripts/signoff.sh``. Stages ran on eight threads.

Stages
------

The table gives each stage's own figures: estimates up to global route, a fresh extraction of the
routed database before the repair, and the finish stage's fresh extraction after it.

=======================  =========  ========  ==========  ========  ==============  ==========
Stage                    Time (s)   WNS (ns)  TNS (ns)    Hold      Other           Area (mm2)
=======================  =========  ========  ==========  ========  ==============  ==========
synthesis                77         n/a       n/a         n/a       56,484 logic    n/a
                                                                    cells
placement                290        +0.324    0.000       -0.177                    1.025
clock tree               684        +0.168    0.000       +0.041    125 chain       1.119
                                                                    links
global route, first      1,003      -3.528    n/a         -0.502    overflow 0
route, before repair
global route, repaired              -0.451    -0.762      +0.025    overflow 0,     1.133
                                                                    335 diodes
detailed route           2,379      +0.149    0.000       -0.026    0 violations,
                                                                    451 diodes
repair after routing     777        n/a       n/a         n/a       141 cells,
                                                                    298 nets
finish                   165        +0.282    0.000       +0.045    52.2%           1.136
=======================  =========  ========  ==========  ========  ==============  ==========

The build reached GDS in 5,406 s. The repair stage read its figures on estimates for the nets that it
changed (setup +0.282 ns, hold +0.060 ns); the finish stage's extraction agrees to the picosecond on
setup and within 15 ps on hold.

At global route the only misses were the FFT bank read-out from ``u_fft_bank_0_0.dout`` to ``ro_rdata``
(-0.451 ns). The input stage's calibration select, -2.417 ns before cff76ce, had +0.198 ns or more, and
the paths between ``clk_axi`` and ``clk_core`` +0.25 ns or more. The worst setup path after the finish
runs inside the FFT transform, from ``entry_index[6][0]`` to ``req_din[28]`` (+0.282 ns).

The finish stage's electrical report lists 43 pins over their limits at the slow corner: the test-enable
net into three FFT clock gates (3.36 ns against 2.51 ns), macro data and address pins of the FFT banks,
history and calibration macros (up to 1.09 ns against 0.60 ns), five capture-register outputs, two
nets over the fanout limit of 8 (a repair buffer with 10 loads and a clock buffer with 9) and three over
their capacitance limits by 0.04 to 0.05 pF. The repair stage reads these nets on estimates and did not
change them.

Sign-off command
----------------

The run's last line: ``SIGNOFF FAIL ruidoso (not signed off): 26 passed; failed: slack; open: clocks,
electrical; not applicable: frozen, rebuilt, levels, faults, record``. It took about 40 minutes at ``-j 10`` beside
the own checks, of which DRC 2,286 s. Slack failed on three items: the two pending rows for
functional-mode setup and hold, under which nothing failed any more, and shift-mode recovery, which was
not on the list. ``signoff run --only slack`` with the corrected pending list, on the same database,
ends ``SIGNOFF PARTIAL ... open: slack``. The run wrote its 19 main figures to runs/signoff.csv
(``--record``).

===================================  ========  ==============================================================
Check                                Result    Figure or note
===================================  ========  ==============================================================
design, bench, size, structure       pass      bench 1,199.6 cycles per line, latency 2,657 cycles
placement, macros, grid, routing,    pass      no router violation, open or short
antenna
crossings, equiv, rtl                pass      rtl: the final netlist matches the RTL (first pass: open)
gatesim, coverage, mutants           pass      both netlists; 99.3% lines, 98.0% branches
power, ir                            pass
lvs                                  pass
sdc, constrained, exceptions,        pass
corners, parasitics
slack                                fail      functional mode met at every corner, so its two pending rows
                                               failed as stale; shift mode: setup -0.522 ns and recovery
                                               -0.629 ns on rst_core_n paths, hold -0.253 ns on scan_in[3]
electrical                           open      23 slew and 18 capacitance pins over at the slow corner
clocks                               open      464.72 ps against 150 ps, 33 of 7,094 clock pins
drc                                  pass      the kit's macros are black boxes; density not checked
===================================  ========  ==============================================================

Shift-mode recovery was not on the pending list when the run started: the first pass met it. With the
reset synchronizers bypassed in shift mode, ``rst_core_n`` reaches the reset pins in up to 8.63 ns
against the 8 ns bound; the flow times only the functional mode, where the same pins are reached
through the synchronizers. The pending list now holds that row and drops the two functional-mode rows.

Own checks
----------

The own checks on the final layout, run beside the sign-off command with the commands of
``scripts/signoff.sh``: the record-register clock leaf (fewest sinks 4, limit 7), scan shift through all
eight chains, port comparison of the RTL and of the final netlist against the frozen RTL over all
103,024 cycles of the workload run, port and macro clock arrival, no TopMetal2 shape, four-state reset
and the floorplan check pass. Idle power fails: 8.885 mW in idle against 58.498 mW at full load, 15.19%
against 15% (15.98% in the first pass).
