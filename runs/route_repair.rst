.. ============================================================================
.. route_repair.rst : run record, repair after detailed routing
.. ============================================================================

Repair after detailed routing
=============================

The first full pass ended with no repair after detailed routing, because the repair stage stopped in the
resizer (record "First full pass: make signoff in a fresh clone"). This record covers the trials on that
pass's routed database (``5_2_route.odb`` of the fresh clone, flow files of 8275905) that made the stage
work, four threads each.

Runs and figures
----------------

The figures after repair are those of the finish stage on the repaired database, from its own
extraction, as the flow's table reports them.

======================================  ========================================  =========================
Run                                     Result                                    Figures
======================================  ========================================  =========================
no repair (first pass, finish)          n/a                                       setup -3.424 ns, TNS
                                                                                  -254.9 ns; hold -0.370 ns
diode nets routed globally again,       ``[ERROR EST-0104] inconsistent           none
then extraction, then repair            parasitics state`` at repair_design
diode nets again, extraction, repair,   repair done (48 resized, 34 + 1 buffers,  none
routing in the same session             8 hold buffers), then ``[ERROR DRT-1010]
                                        Unsupported non-orthogonal wire`` on
                                        unchanged nets
extraction in its own session, then     201 cells added or changed, 446 nets      setup -2.554 ns, TNS
diode nets again, placement estimate,   routed again, 0 router violations, 0      -39.4 ns; hold -0.021 ns
the corners' SPEF, repair, routing      antenna nets after two antenna rounds,
                                        19 minutes
======================================  ========================================  =========================

Causes and fixes
----------------

RSZ-0074 (earlier trials): the resizer rebuilds each net that it changes from the global router's routes.
The detailed-routing stage had added 36 antenna diodes after global routing, so the routes of those nets
missed a pin. The stage now connects each diode pin anew inside one incremental global route before the
repair, which routes those nets globally again.

EST-0104: routing nets globally again leaves their parasitics invalid; a placement estimate clears them,
and the extracted SPEF of each corner then replaces it on every net. So the diode nets are routed first,
and the parasitics are read after.

DRT-1010: an extraction in the session changes the routed wires, which the detailed router then refuses
(the finish stage already wrote its views before extracting, for the same reason). The extraction now runs
in a session of its own (``flow/extract.tcl``), and the repair reads its SPEF files.

What the repair cannot see
--------------------------

A changed net is judged on a placement estimate until the finish extracts it again. The repair read setup
+0.051 ns and hold +0.031 ns after its moves, against -2.554 and -0.021 ns after extraction. The worst
path kept an ``sg13g2_a22oi_1`` driving 0.249 pF with a 3.18 ns slew, over the 2.507 ns limit, which the
repair did not change. The stage now repairs to margins of 0.10 ns (setup) and 0.06 ns (hold); a second
round after a fresh extraction was not tried.
