.. ============================================================================
.. release_1_0_1.rst : run record, towards release 1.0.1
.. ============================================================================

Towards release 1.0.1: repair rounds, route repeat and ECO margin
=================================================================

Release 1.0 (bb3d2f3) did not rebuild from a clean checkout. This record gives the cause, the change
to the repair rounds and the check that holds it, the repeat runs of routing, and the ECO stage's
changes for setup margin. Every run below used eight flow threads unless it says otherwise, on the
databases of the release build (the fresh-clone ``make signoff`` of bb3d2f3, runs record "Closure of
the sign-off misses by class", section 14), whose folder is kept outside the repository.

1 The rebuild that did not finish
---------------------------------

``make signoff`` was run once in a fresh clone of 4d78946 (the design and scripts of bb3d2f3), on an
empty build folder, with nothing else running. That build's folder is not on this machine; its figures
are quoted as they were written down with it and were not checked here.

- Synthesis to global route gave the release build's stage summaries (global route: setup +0.063 ns,
  hold +0.043 ns, shift hold +0.050 ns, 417 diodes, no overflow).
- Detailed routing gave 564 antenna diodes (release build 527) and no violation.
- First repair round: setup -0.199 ns before, 68 cells and 138 nets changed. Second round: 12 cells, 22
  nets; its guard routed one net without a wire.
- Third round: ``repair: 0 cells added or changed, 0 nets routed again``, so the round skipped its
  detailed route, and the guard then found 314 nets without wires, among them ``rst_core_n``, clock
  nets, macro data nets and ``hw_unwrap[18]``. Routed on guides over their pins' boxes, they left 22,651
  violations after the first iteration and 2,602 after the fifteenth, falling by about 1% an
  iteration. The build was stopped there.

2 Cause
-------

Each repair round, and both ECO stages, first connect every antenna-diode pin anew inside an
incremental global route (``global_route -start_incremental`` ... ``-end_incremental``), so that the
global router's routes hold the diode pins, which the resizer needs (RSZ-0074 otherwise).

A probe on the release build's ``5_3_repair.odb`` (a routed block that needs no repair; four threads)
counted the signal nets of two or more pins without a wire at each step:

=========================================  =====
Step                                       Nets
=========================================  =====
database read                              0
536 diode pins on 290 nets connected anew  0
``global_route -end_incremental``          290
=========================================  =====

All 290 were diode nets: the end of the incremental route destroys the wire of every net that it
marked. A round that changes a cell runs a detailed route, which routes those nets again from the new
guides, so in every earlier build each round rerouted every diode net, clock and reset nets among them,
and the fault stayed hidden. A round that changes nothing skips the route and leaves them without
wires.

With each marked net's wire detached before the pins are connected anew and attached again after the
global route (``odb::dbWire_detach`` and ``odb::dbWire_attach``), the same probe ended with 0 nets
without wires, and the routing digest of the written database (``scripts/route_digest.tcl``: each net's
wire entries and global-route guides, every cell's master and place, the diodes) equalled that of the
database read.

3 Change and check
------------------

``flow/route_guard.tcl`` now holds the procedures that the base's repair rounds and both ECO stages
use:

- ``route_diode_nets_globally``: the diode nets' incremental global route, each wire detached and
  attached again.
- ``reroute_nets``: a net routed again loses its wire and its antenna diodes, and its pins are
  connected anew. The base's repair rounds now remove the diodes of the nets that they route again, as
  the ECO repair has done since bb3d2f3. The ECO edit keeps them (``reroute_nets`` with its second
  argument 0), since one of its nets is the clock leaf that takes the new register.
- The guard routes a net without a wire on the global router's guides where it has them, and stops the
  stage at once, naming the nets, when it finds more than ``ROUTE_GUARD_NETS`` (8).

``make check-repair-idle`` runs one repair round (extraction, clock-driver report and
``flow/route_repair.tcl``, four threads) on the base's ``5_3_repair.odb`` in a folder of its own and
passes only if the round changed no cell and the digests of its input and output are equal. It is a
step of ``make signoff``. On the release build's database:

=====================================================  ==============================================
Scripts                                                Result
=====================================================  ==============================================
this change                                            ``REPAIR IDLE PASS: no cell changed, every
                                                       wire and diode as read`` (4 min 13 s)
bb3d2f3's ``route_repair.tcl`` with the new guard      the round's guard stopped: ``290 nets without
                                                       wires, more than the guard's 8``; the check
                                                       failed (3 min 53 s)
=====================================================  ==============================================

Not yet run: a whole build with these scripts. The repair rounds' results change with them, since the
diode nets are no longer routed again in each round.

4 Route repeat
--------------

Each stage was run twice from one database of the release build, one after the other, each time in a
fresh clone of 4d78946 (scripts of bb3d2f3) by ``make route`` or ``make grt`` under ``setarch
"$(uname -m)" -R`` (address-space randomisation off), and the written databases were compared by
``scripts/build_compare.sh`` (routing digests: every net's wire and global-route guides, every cell's
master and place, the diodes):

=============================  =========  ======  ==============================================
Run                            Time       Diodes  Result
=============================  =========  ======  ==============================================
detailed route, first          2,210 s    527     equal to the release build's ``5_2_route.odb``
detailed route, second         1,839 s    527     equal to the first and to the release build's
global route, first            1,295 s    417     equal to the release build's ``5_1_grt.odb``
=============================  =========  ======  ==============================================

The release build's own stages ran without setarch. So from one database, both stages gave the same
result three times, with and without randomisation: these runs do not show that the address-space
layout moved the routes, and they do not show where the earlier builds parted. The flow now runs every
OpenROAD, Yosys and sby step under setarch all the same, which costs nothing, and the two release 1.0.1
builds are compared stage by stage from synthesis on (section 6).

5 ECO margin
------------

Trial of the ECO stage on the release build's base (``make eco`` in a clone with this change, six flow
threads, base files held with ``make -o``): new gates placed at the mean of their inputs' drivers and
their outputs' readers, and a new gate whose readers stand over 100 um away given an ``sg13g2_buf_4``
beside it that drives them.

========================================  ================  =================
Figure                                    Release build     Trial
========================================  ================  =================
long nets buffered                        n/a               20
edit, setup before repair                 -1.439 ns         -0.949 ns
repair, setup estimated after             +0.104 ns         +0.113 ns
buffers in series removed                 47                0
cells added or changed by the repair      43                20
finish, setup                             +0.054 ns         +0.034 ns
cells added (ECO report)                  177               176
========================================  ================  =================

The trial's worst path ends at ``u_tracker.record_fields[58]`` through ``eco_80`` (xor2_1) and its new
buffer ``eco_long_2``, which works as meant (the gate drives 5 fF); the path is slower in the chain of
new gates before it (``eco_16`` to ``eco_79``). The repair judges the cone on placement estimates with
a 0.10 ns margin, and routing took 0.079 ns of it here.
