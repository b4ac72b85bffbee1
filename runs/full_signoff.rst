.. ============================================================================
.. full_signoff.rst : run record, first full pass with make signoff
.. ============================================================================

First full pass: make signoff in a fresh clone
==============================================

What was run
------------

``make signoff`` in a fresh clone of commit 11ba26b (flow files as at 8275905), with an empty build
folder: the flow from synthesis to GDS and the layout picture, then the sign-off command, then the
project's own checks on the final layout. While it ran, the clone was brought to commit 286b0d5, which
changes only documents, the sign-off configuration and pending list, the shift-mode constraints and the
port comparison's reference, none of them an input of the flow. The sign-off step was stopped while it
ran and started again by hand in the same clone (``signoff run signoff/ruidoso.toml -j 8 --record``),
because the shift-mode constraints that it had read put a 20 ns bound on the reset pins, over the
specification's 8 ns; the own checks ran from the script.

Build
-----

The flow reached GDS in 5,697 s (synthesis 81 s, placement 354 s, clock tree 1,023 s, global route
2,106 s, detailed route and antenna rounds about 2,000 s, finish and stream about 230 s), on eight
threads beside other runs. The figures of the finish stage are those of the worktree run of the same
flow files, to the picosecond (record "Routed-area outline"): setup WNS -3.424 ns at the slow corner,
hold WNS -0.370 ns at the fast corner, 51.8% utilization, 1.120 mm2 of cells without fill, 0 router
violations, and the own checks' figures agree too (idle power 15.98%, clock slew 622.42 ps).

Sign-off command
----------------

The run's last line: ``SIGNOFF FAIL ruidoso (not signed off): 24 passed; failed: slack; open: rtl,
clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record``. The slack check
failed on one item that the pending list did not hold when it ran, setup in shift mode (-2.481 ns), whose
row was added while the run went on; ``signoff run --only slack`` with the final pending list, on the
same database, ends ``SIGNOFF PARTIAL ... open: slack``. The lock check is not applicable in a clone
outside the project's folder. The run wrote its 19 main figures to runs/signoff.csv (``--record``), which
later runs are held to.

======================  ========  =========================================================
Check                   Result    Figure or note
======================  ========  =========================================================
design, bench, size     pass      bench 1,199.6 cycles per line, latency 2,657 cycles
structure               pass      with the constant outputs and unread inputs listed
antenna, grid, routing  pass      no router violation, open or short
drc, lvs                pass      the kit's macros are black boxes
crossings, equiv        pass
placement, macros       pass
power, ir               pass
gatesim                 pass      synthesized and final netlists
coverage, mutants       pass
sdc, constrained,       pass
exceptions, corners,
parasitics
slack                   fail      setup -3.424 ns func, -2.481 ns shift; hold -0.370 ns
                                  func, -0.516 to -0.669 ns shift
electrical              open      190 slew and 174 capacitance pins over at the slow corner
clocks                  open      622.42 ps of clock slew against 150 ps
rtl                     open      695 registers' next states differ, 187 without partner
record                  written   19 figures in runs/signoff.csv
======================  ========  =========================================================

Own checks on the final layout (from the script): clock leaf, scan shift through all eight chains, port
comparison of the RTL and of the final netlist against the frozen RTL, port and macro clock arrival, no
TopMetal2 shape, four-state reset and the floorplan check pass; idle power fails at 15.98% against 15%.
