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
27e62ce                                                ``REPAIR IDLE PASS: no cell changed, every
                                                       wire and diode as read`` (4 min 13 s)
e0d52bd (with the diode renaming of section 6)         ``REPAIR IDLE PASS`` (4 min 56 s)
bb3d2f3's ``route_repair.tcl`` with the new guard      the round's guard stopped: ``290 nets without
                                                       wires, more than the guard's 8``; the check
                                                       failed (3 min 53 s)
=====================================================  ==============================================

No whole build with these scripts has finished: the first attempt stopped in its first repair round
(section 6). The repair rounds' results change with them, since the diode nets are no longer routed
again in each round.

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
global route, second           1,601 s    417     equal to the first and to the release build's
=============================  =========  ======  ==============================================

The release build's own stages ran without setarch. So from one database, both stages gave the same
result three times, with and without randomisation. The flow was then set to run every OpenROAD,
Yosys and sby step under setarch (2fb7099), and a fresh-clone ``make signoff`` of 75b8cfd was started.
Its databases, compared with the release build's as each stage ended:

===============  ===============================================================================
Stage            Against the release build
===============  ===============================================================================
synthesis        netlist equal (``cmp``)
floorplan, pdn   equal
global place     equal
detailed place   cells differ: the same masters, places and orientations, but 251 of the read-capture
                 buffers (``capturenet*``) carry one another's names
===============  ===============================================================================

The cause was in the flow's own script: the search for a memory's capture registers
(``capture_registers`` in ``flow/backend.tcl``) kept its nets in ``lsort -unique`` order of their
handles, which sorts by address, so the buffers were inserted, and numbered, in an order that moved
with the address space. The same pattern stood in the global route's memory-clock moves
(``flow/global_route.tcl``, the branch tops). Both now sort by name (c7836e7), and that build was
stopped at the clock tree. Detailed placement of the release build's global placement with the fix, once
under setarch and once without, eight threads each, gave equal databases (digests equal); with names
that move, every later stage that orders nets or cells by name or by database order may differ, which
fits the earlier builds that parted at the routes from equal stage summaries. The first release 1.0.1
build (c7836e7, section 6) reached the same detailed placement as that run under setarch. Its clock tree
and global route were then run again from its placement without setarch and at seven threads
(``make NOASLR= BACKEND_THREADS=7 grt``, 943 s and 1,370 s): both databases equalled the build's own
(setarch, eight threads). Other such orderings
were searched for in the flow's scripts (``lsort`` and ``array names`` over handles) and none was found;
the tools' own orderings were not looked into. The two release 1.0.1 builds are compared stage by stage
from synthesis on (section 6).

5 ECO margin
------------

The ECO stage was tried on the release build's base (its ``6_final.odb`` and netlist, held with ``make
-o``), six flow threads, in a clone with the changes below, one step at a time:

- placement: each new gate starts at the mean of its inputs' drivers and its outputs' readers. Before,
  an input pulled toward every other reader of its net as well, which left a gate among its siblings.
- long new nets: a new gate whose readers stand over ``ECO_LONG_NET`` (100 um) away gets an
  ``ECO_NET_BUFFER`` (``sg13g2_buf_4``) beside it, which drives them. In the release build the worst
  path ran through ``eco_94``, an ``sg13g2_xor2_1`` driving 61 fF at 0.81 ns of slew to three base
  gates 70 to 150 um away. The buffer goes beside the driver, not among the readers, since the wire's
  load is what the weak gate cannot drive.
- repair: then one round at the old cone margin of 0.10 ns, the same round at 0.20 ns, and a second
  round at 0.20 ns on the extraction of the first's routed database, with the first's repaired cells
  added to the cone.

==========================================  =============  ==========  ==========  =====================
Figure                                      Release build  Trial       Trial       Trial
                                            (one round,    one round,  one round,  two rounds, 0.20 ns
                                            0.10 ns)       0.10 ns     0.20 ns
==========================================  =============  ==========  ==========  =====================
long nets buffered                          n/a            20          20          20
edit, setup before repair                   -1.439 ns      -0.949 ns   -0.949 ns   -0.949 ns
buffers in series removed                   47             0           0           0, 0
cells added or changed by the repair        43             20          22          22, 3
finish, setup at the slow corner            +0.054 ns      +0.034 ns   +0.084 ns   +0.113 ns
sign-off, setup                             +0.0539 ns     not run     not run     +0.1134 ns
==========================================  =============  ==========  ==========  =====================

Each repair estimated +0.113 ns after it, the base's own worst, which lies outside the cone. With one
round at 0.10 ns the worst path ended at ``u_tracker.record_fields[58]`` through ``eco_80`` (xor2_1)
and its new buffer ``eco_long_2``, which works as meant (the gate drives 5 fF); the delay lay in the
chain of new gates before it (``eco_16`` to ``eco_79``). Read on the repair's own view after
legalization (placement estimates for the changed nets, the edit's extraction for the rest), that path
had +0.002 ns at 0.20 ns; the finish read +0.084 ns. So one round's view is not the routed one, in
either direction, and the second round repairs on real wires: it found +0.084 ns, changed 3 cells and
routed 8 nets again, and the finish read +0.113 ns.

``signoff run signoff/ruidoso_eco.toml -j 7`` on the two-round result (the clone's ``build/ruidoso_eco``
pointing to it; 49 min) ended ``SIGNOFF PASS ruidoso_eco: 30 passed; not applicable: lock, rebuilt,
levels, faults``: setup +0.1134 ns, hold +0.0611 ns, 5,800 excepted endpoints; the stage's own report
counted 177 cells added (with antenna diodes), none moved, one base cell resized. The record check
compared the clone's runs/signoff.csv, the release 1.0 figures.

The two rounds of ``flow/eco_repair.tcl`` as ``flow/eco.mk`` now runs them were run once more on the
first trial's edit at three threads (``make ECO_BUILD=...`` with the edit held): the first round
wrote its database under a net's handle, because the fanout section's ``$output`` had overwritten the
output name (fixed in d5f287b); rerun by hand after the fix, the second round gave the same summary as
the two-round trial above (+0.084 ns before, 3 cells, 8 nets), and so did the first (22 cells, 46
nets).

These figures come from one base. The second round adds an extraction and a repair session to the
stage; a round took 589 s at six threads and 1,131 to 1,162 s at three.

6 First release 1.0.1 build
---------------------------

``make signoff`` in a fresh clone of c7836e7, on an empty build folder, eight flow threads, was
started at 04:41 and stopped itself at 06:12 (5,464 s) in the base's first repair round; no other step
ran. Beside it ran the clock-tree and global-route runs of section 4 and one CI run.

======================  =========  ============================================================
Stage                   Time       Result
======================  =========  ============================================================
synthesis to placement  399 s      equal to the detailed-placement trial with the fix (section 4)
clock tree              921 s      setup +0.162 ns
global route            1,335 s    setup +0.063 ns, hold +0.043 ns, no overflow, 417 diodes;
                                   every summary figure equal to release 1.0's
detailed route          2,115 s    549 diodes, no violation
first repair round      stopped    before: setup -0.242 ns; 76 cells and 152 nets changed, 49
                                   antenna diodes removed from those nets; the detailed route
                                   ended with no violation and 11 antenna nets, and the antenna
                                   repair (``repair_antennas``) stopped with signal 11 in
                                   ``odb::dbInst::getBBox`` called from
                                   ``grt::RepairAntennas::setDiodeLoc``
======================  =========  ============================================================

The round had destroyed the 49 diodes (``odb::dbInst_destroy``) inside its incremental global route.
No earlier build had removed diodes in a base round, and the ECO repair, which has removed them since
bb3d2f3, never needed an antenna repair after it (one diode removed in release 1.0, none in the trials),
so the path had not run before.

A first reading, that the router kept a reference to a destroyed diode from the incremental route, was
tried: the diodes were only disconnected inside the global route and destroyed after it, and the same
round on that build's ``5_2_route.odb`` (eight threads) stopped at the same place. The router's antenna
repair (as read in a public copy of its source, not the installed build) names a new diode
``ANTENNA_<n>`` from the first n that no cell has, counting up, and a taken name gives it no cell: the
49 removed diodes left gaps below ``ANTENNA_549``. The round now renames the highest-numbered diodes
into the gaps after destroying the removed ones, so that the names run from 1 without a gap
(``remove_diodes`` in ``flow/route_guard.tcl``). Run again on the same database (eight threads; a first
such run was stopped by hand during its last detailed route and run again whole): the round removed 49
diodes, renamed 34, its antenna repair inserted 20 diodes, and it ended with no router violation, no
antenna net and no net without a wire; setup -0.242 ns before, +0.195 ns estimated after. The second and
third rounds, the finish and both sign-off lanes have not run with these scripts.

In the ECO repair the highest numbers are normally the edit's own new diodes, so a rename there touches
a base diode only when the repair removes more diodes than the edit added; a renamed base diode would
count as a cell removed and one added in the sign-off's comparison with the base.

7 Build A
---------

The release commit is e88c035. ``make signoff`` in a fresh clone of it, on an empty build folder of
its own under /var/cache, eight flow threads and seven sign-off jobs (the README's settings), was
started at 08:58 and ended at 12:59, 14,463 s, with ``22 passed, 0 failed``. It ran without a stop, so
no stage was resumed. Beside it ran small work only: digests and tests of the record scripts on
release 1.0's build, and CI. The same stages ran up to 1.7 times slower than in release 1.0's build,
in an earlier session (next table); whether the machine or its load differed was not looked into, so
times between the two builds compare only roughly.

Stage times of the build step (the flow's ``logs/times.txt``), against release 1.0's fresh-clone build
of bb3d2f3:

===============================  =========  ===========  ===========================================
Stage                            Build A    Release 1.0  Result in build A
===============================  =========  ===========  ===========================================
synthesis                        98 s       57 s         56,468 logic cells, as before
floorplan, grid                  22 s       11 s
global placement, scan chains    165 s      129 s
detailed placement               138 s      93 s
clock tree                       829 s      515 s        setup +0.162 ns, hold +0.042 ns
global route                     1,524 s    1,016 s      setup +0.063 ns, hold +0.043 ns, overflow 0,
                                                         417 diodes
detailed route                   2,296 s    1,824 s      0 violations, 549 diodes
first repair round               1,346 s    891 s        before setup -0.242 ns; 76 cells, 152 nets,
                                                         49 diodes removed, 34 renamed; after
                                                         (estimate) +0.195 ns
second repair round              962 s      856 s        before +0.095 ns; 10 cells, 18 nets, 5 diodes
                                                         removed; after +0.204 ns
third repair round               490 s      515 s        before +0.204 ns; 1 cell, 3 nets
finish and GDS                   186 s      197 s        setup +0.204 ns, hold +0.061 ns
===============================  =========  ===========  ===========================================

Each repair round's time includes its extraction. The ECO stage (``make eco``) took 83 s to synthesize the patched
RTL, 21 s for the patch, 871 s for the edit, 515 and 424 s for its two repair rounds (with 26 and 24 s
of extraction) and 234 s for its finish and GDS. Every round ended with no router violation, no
antenna net and no net without a wire. The first round's figures are those of the rerun in section 6,
on the same database: the build reached the same global route and the same round as the stopped try.

Both lanes and the hand-off then ran:

===============================  =========  ===========================================================
Step                             Time       Result
===============================  =========  ===========================================================
base sign-off (``--record``)     2,499 s    ``SIGNOFF PASS ruidoso: 28 passed``; setup +0.204 ns, hold
                                            +0.061 ns
base own checks                  1,297 s    clock leaf, scan shift, both comparisons, fringes, idle power,
                                            port clock, TopMetal2, four-state, floorplan, repair idle: all
                                            passed
ECO tree and stage               2,251 s    177 cells added (175 and 2 diodes), 0 moved, 142 removed
ECO sign-off (``--record``)      2,687 s    ``SIGNOFF PASS ruidoso_eco: 29 passed``; setup +0.039 ns,
                                            hold +0.061 ns
ECO own checks                   993 s      scan shift, comparison, gates, fringes, idle power: all passed
hand-off                         345 s      views of both revisions and their check: passed
===============================  =========  ===========================================================

Release bars, run in build A's clone once the make had ended, six jobs each:
``signoff run signoff/ruidoso.toml -j 6 --release`` ended ``SIGNOFF PASS ruidoso: 29 passed; not
applicable: lock, frozen, rebuilt, levels, faults`` in 1,654 s, with the record check against the
figures that the make's own run had written (21 of 21 items), and ``signoff run
signoff/ruidoso_eco.toml -j 6 --release`` ended ``SIGNOFF PASS ruidoso_eco: 30 passed; not applicable:
lock, rebuilt, levels, faults`` in 1,869 s, its record check likewise 21 of 21. Build A passed in full.

The build's record is runs/build_a (scripts/build_record.sh): the short routing digest of every stage
database of both revisions, the SHA-256 of the synthesis netlist, final netlist, DEF and GDS, the stage
summaries and times, and the worst-path excerpts of both sign-off runs (scripts/worst_paths.py).
runs/signoff.csv holds the build's sign-off figures, written by its ``--record`` runs, and doc/layout.png
is its base layout picture.

Worst paths at sign-off (runs/build_a, worst_paths.txt):

- Base, setup +0.204 ns at the slow corner: ``u_peak_picker.ro_bin[0]`` to the address of FFT bank 1_1;
  next +0.249 ns inside the CORDIC.
- ECO revision, setup +0.039 ns: ``u_tracker.loop_offset[0]`` to ``u_tracker.hw_position[27]``, and
  +0.064 ns to ``record_fields[57]``. The path runs 5.2 ns through the base's loop-offset adder
  (36 gates, 4.60 to 9.82 ns) and then 2.5 ns through the ECO's logic (``eco_16`` to ``eco_83``, a
  fan-out buffer and a long-net buffer) into the base's ``_213876_``.
- Hold, both revisions, +0.0615 ns at the fast corner, on the pixel inputs into the capture registers.

Notes to settle from the earlier job:

- The guard's guides branch did not run: no repair round of either revision found a net without a wire
  (all five rounds report 0), so its stop and its failure branch did not run either.
- No ECO step removed or renamed a diode. The edit removed 142 dead cells and no diode, both ECO repair
  rounds report 0 diodes removed, and the two diodes that the ECO added are new names
  (``ANTENNA_520``, ``ANTENNA_521``) above the base's. The base's first and second rounds removed 49
  and 5 diodes and renamed 34 in the first; the sign-off's comparison of the ECO revision with the base
  ([frozen]) counts cells of the final databases, where both revisions share those names.
- The integration notes now give build A's hand-off figures, each read from its views and checks by the
  method that gave release 1.0's (which reproduced release 1.0's figures from that build's files). The
  clock insertion delays moved by up to 0.020 ns, the reference arrivals of ``clk_core`` by up to
  0.016 ns, and the port slacks of the views by up to 0.073 ns (the ECO revision's record outputs); the
  pins and the abstract are byte for byte those of release 1.0. In build A the ECO revision's clock arcs
  and mean arrivals equal the base's. One more driver without a load than in release 1.0 appears in
  both revisions' netlists, a buffer on bit 6 of the AXI calibration write data (``fanout34044``); why
  the repair left it was not looked into. The density figures were not redone.

ECO setup against the +0.10 ns aim: +0.039 ns in build A, a miss of 61 ps. It does not hold the release
(both revisions signed off) and stays an open item. The ECO's own repair estimated +0.204 ns after its
second round on placement estimates; the routed and extracted figure lost 0.165 ns on this path, against
0.05 to 0.09 ns in the trials of section 5. Next fix to try: size the ECO cells on this path
(``eco_76`` and2_1, ``eco_82`` nand2b_1, ``eco_83`` xnor2_1) and place ``eco_long_3`` nearer its load
before the ECO's second round, or run that round on the routed extraction rather than estimates.

Where the time of ``make signoff`` goes (build A, 14,463 s):

- The build step, 8,184 s (57%), runs alone at eight flow threads on a 15-core host. Detailed route
  (2,296 s) and global route (1,524 s) are nearly half of it; the three repair rounds take 2,798 s
  (34%), each with a global route of all diode nets and a detailed route, though the third changed one
  cell.
- After the build the ECO lane is the critical one: ECO stage 2,251 s, its sign-off 2,687 s and its
  checks 993 s, 5,931 s against the base lane's 3,796 s. Each sign-off run lasts as long as its DRC
  check (2,492 s in the base run); the others run beside it.
- The hand-off, 345 s, runs after both lanes.

What would bring it well under, not acted on: the build step at 14 threads (its stages scale, and the
thread count would be pinned again at that count); a third repair round only when the second leaves a
violation; the ECO lane's checks run side by side once the base lane has finished and frees its cores;
and the hand-off beside the ECO lane's checks. Together these would take roughly 2,500 to 3,500 s off,
to about three hours on this host; none was tried.

8 Build B and the comparison
----------------------------

``make signoff`` in a second fresh clone of e88c035, on a second empty build folder under /var/cache,
with the same settings, was started at 14:17 and ended at 17:55, 13,093 s, with ``22 passed, 0
failed``. Beside it ran, at different times, the release bars of build A (six jobs each), trial builds
of later work through global placement, clock tree and global route at four threads, and small scripts;
so it ran under a load that differed from build A's throughout.

===============================  =========  =========  ================================================
Step                             Build B    Build A    Result in build B
===============================  =========  =========  ================================================
build step                       7,111 s    8,184 s    detailed route 1,931 s, repair rounds 1,146,
                                                       718 and 400 s with their extractions
base sign-off (``--record``)     2,370 s    2,499 s    ``SIGNOFF PASS ruidoso: 28 passed``
base own checks                  1,343 s    1,297 s    all passed
ECO tree and stage               2,159 s    2,251 s    177 cells added, 0 moved, 142 removed
ECO sign-off (``--record``)      2,642 s    2,687 s    ``SIGNOFF PASS ruidoso_eco: 29 passed``
ECO own checks                   823 s      993 s      all passed
hand-off                         356 s      345 s      passed
===============================  =========  =========  ================================================

Comparison with build A's committed record (runs/build_a), stage by stage with scripts/build_compare.sh,
its output in runs/build_b_compare.txt (written by that script):

- Base: the synthesis netlist, the routing digests of the floorplan, grid, global and detailed
  placement, clock tree, global and detailed route, the three repair rounds and the finish, the stage
  summaries, the final netlist and the final DEF are equal.
- ECO revision: the patched synthesis netlist, the digests of its detailed route, both repair rounds
  and its finish, the summaries, the final netlist and DEF are equal.
- The final GDS files of both revisions differed by SHA-256. They differ only in the write times that
  the GDS writer puts into the library and every structure record: 2,466 bytes, the hour, minute and second
  of those dates. scripts/gds_hash.py now hashes a GDS file with those dates set to zero; it
  fails on a file cut off inside a record, and one changed byte of geometry changes its hash. By that
  hash both revisions' GDS files are equal, and build A's record now holds that hash. The flow's
  stream step still writes the times; writing none would change the GDS of later builds and was left
  for after the release.
- Sign-off figures: runs/signoff.csv as written by build B's two ``--record`` runs is byte for byte the
  file that build A's runs wrote, all 38 figures of both revisions. The own checks agree too (idle power
  12.11% in both lanes of both builds, the hand-off reference arrivals equal).

Release bars on build B, both revisions side by side, five jobs each: ``signoff run
signoff/ruidoso.toml -j 5 --release`` ended ``SIGNOFF PASS ruidoso: 29 passed; not applicable: lock,
frozen, rebuilt, levels, faults`` in 1,661 s, and the same for ruidoso_eco ``SIGNOFF PASS ruidoso_eco:
30 passed; not applicable: lock, rebuilt, levels, faults`` in 1,741 s, each record check 21 of 21.
Build B passed in full.

So the two builds agree at every stage, in every file compared and in every sign-off figure. This shows
repeatability on one host at eight flow threads under different load; another host, or another thread
count, was not tried.
