.. ============================================================================
.. release_1_1.rst : run record, the release 1.1 builds (spare cells)
.. ============================================================================

Towards release 1.1: the builds with spare cells
================================================

Release 1.1 adds spare cells for metal-only changes after the masks are made (floorplan notes, section
11; integration notes, section 10). The trials of the flow that makes them went as far as global route
(runs record "Spare cells: first trials"). This record gives the builds of ``make signoff`` with the
spares, all at eight flow threads and seven sign-off jobs, on the 15-core host of the earlier builds.

1 First build, stopped in the first repair round
------------------------------------------------

``make signoff`` in a fresh clone of e947180 on an empty build folder, started at 19:18. Up to detailed
route every stage ended as in the trials, to the figure (the trials' global route too: setup +0.002 ns,
hold +0.001 ns, overflow 0, 405 diodes), so the trials' four threads and the build's eight gave the same
databases up to there:

===============================  =========  ===========  ================================================
Stage                            Time       Build A of   Result
                                            1.0.1
===============================  =========  ===========  ================================================
synthesis                        74 s       98 s         same netlist as 1.0.1 (spares come later)
floorplan, grid                  16 s       22 s
global placement, scan, spares   149 s      165 s        105 spare groups
detailed placement               118 s      138 s
clock tree                       895 s      829 s        setup +0.106 ns, hold +0.044 ns; 40 spare clock
                                                         buffers
global route                     1,039 s    1,524 s      setup +0.002 ns, hold +0.001 ns, overflow 0,
                                                         405 diodes
detailed route                   1,938 s    2,296 s      0 violations, 0 antenna nets, 512 diodes
===============================  =========  ===========  ================================================

The first repair round read setup -0.077 ns and hold -0.044 ns (fast corner) on the routed extraction,
moved one clock driver, and then stopped with ``[ERROR ODB-0370] Attempt to disconnect term CLK of
dont_touch instance spare_85_sdfrbpq_1_0``: the round routes again every net of a cell that it changed,
and connects each pin of such a net anew so that the global router marks it; the moved driver's net was
the leaf of ``spare_85``'s flip-flop (``clknet_4_11_0_net33039``, reports/spare_clocks.txt), and the
database refuses to disconnect a pin of a held cell. No trial had reached a repair round. The build
stopped at 21:00 after 6,180 s with ``0 passed, 1 failed``.

Fix (3991fc1): ``reconnect_iterm`` in flow/route_guard.tcl connects such a pin anew with the hold of its
cell and of its net lifted for that and given back. The same procedure serves the ECO stage's routing.
Tried in a scratch session on that build's routed database: a plain disconnect of
``spare_85_sdfrbpq_1_0/CLK`` fails with ODB-0370, ``reconnect_iterm`` leaves it on its leaf with the
cell held, and on the group's tie-high cell it leaves the tie cell and its net ``spare_85_high`` held.

2 The build on the fix, resumed from the repair rounds
------------------------------------------------------

The first build's clone was brought to 3991fc1 and ``make signoff`` run again in it at 21:00. The stages
are stamped by their inputs' content, and only the repair rounds' inputs had changed, so the build
began at the first repair round on the same routed database; it is therefore not a fresh-clone build.
The repair rounds (each read on the routed and extracted database at its start, and estimated after its
changes on placement parasitics for the nets that it changed):

===============  ==========================  ========================  ==========================
Round            At its start (routed)       After it (estimated)      Changes
===============  ==========================  ========================  ==========================
first            setup -0.077, hold -0.044   setup +0.181, hold        101 cells, 207 nets, 61
                                             +0.061                    diodes removed
second           setup +0.156, hold +0.056   setup +0.197, hold        16 cells, 41 nets
                                             +0.061
third            setup -0.208, hold -0.013   setup +0.269, hold        10 cells, 22 nets
                                             +0.061
finish           setup -0.501 (TNS -3.547),
                 hold +0.061
===============  ==========================  ========================  ==========================

(ns, setup at the slow corner, hold at the fast corner.) In build A of release 1.0.1 the rounds read
-0.242, +0.095 and +0.204 at their starts and the finish +0.204. Here the second and third rounds each
left a worse routed database than they found, and the finish, on a fresh extraction, read setup
-0.501 ns and three clock sinks over the 150 ps slew limit (worst 0.191 ns at
``u_history.write_unwrap[22]``); the rounds' clock-slew reports, read at each round's start, give none
over the limit after detailed route, four (0.264 ns) after the first round and two after the second.
The base's sign-off run of this database therefore cannot pass; the lanes were left to run for what the
other checks say about the spares (section 4). No release bar was run.

3 Cause: the channel between the history macros
-----------------------------------------------

Every failing path at the finish starts at ``scan_en`` and ends on the scan-enable pin of a history
register (``u_history.u_hist_0.dout[24..27]``, ``u_history.write_unwrap[22..27]``): 4.4 ns of clock
latency at the input and then 13 buffers of the scan-enable tree, whose last levels drive eight
registers each on nets of 0.31 to 0.33 pF (slew 1.0 to 2.0 ns). Those registers stand in a column at
x 2,668 to 2,750 um from y 1,157 to 1,493 um, on both sides of ``u_hist_0``'s macro (y 1,225 to 1,416),
so each such net runs round the macro; the buffers that the second and third rounds added for the
kit's fanout limit (``fanout34109`` to ``fanout34114``) lengthened the chain, and the estimates of their
nets were 0.4 to 0.8 ns short of the routed figure. The clock sinks over the slew limit are history
registers in the same column.

The history pair's channel (x 2,344 to 2,761 um, y 1,416 to 1,539 um, between ``u_hist_0`` and
``u_hist_1``) holds two spare groups, 95 and 96 (points at 2,465.8 and 2,662.3 um, y 1,459.1 um),
475 um2 of spares. Counting the cells whose centre lies in that channel, and the history cells among
them, stage by stage (scratch OpenROAD sessions on each stage database):

===================  =====================  =====================  ======================
Stage                1.0.1 build A: cells,  With spares: cells,    Below ``u_hist_0``
                     history cells          history cells          (y 1,100 to 1,225 um):
                                                                   history cells, A / spares
===================  =====================  =====================  ======================
global placement     654, 403               690, 403               14 / 14
detailed placement   773, 419               809, 419               14 / 14
clock tree           837, 432               817, 382               15 / 59
global route         828, 417               801, 363               30 / 78
finish               830, 415               804, 359               32 / 83
===================  =====================  =====================  ======================

Up to detailed placement the history logic stands as in build A. The tree stage adds 59 clock cells to
the channel in both builds, and its legalization then has less room there by the spares' 475 um2; with
spares it moved about 50 history cells out of the channel, most of them below ``u_hist_0``, across the
macro from the rest of their logic. The repair rounds then worked on nets that run round the macro.
The spare groups are made after global placement, so the global placer never saw them; in this channel,
which is narrow (its rows between the macros' halos are about 40 um high) and full after the tree, the
tree stage's legalization had to make the room.

The other 103 groups stand in open rows; no other region was looked at in this way.

How far cells moved at the tree stage (from detailed placement to the tree stage's database, by name,
Manhattan distance of the cell centre), over the whole block:

=====================================  ======  ======  =======  ==========================================
Build                                  >20 um  >50 um  >100 um  Where the moves over 50 um came from
=====================================  ======  ======  =======  ==========================================
1.0.1 build A                          592     182     17       160 from the history channel, 10 from the
                                                                raw-line pair's channel
with spares (first build)              829     308     114      264 from the history channel, 29 from the
                                                                raw-line pair's channel
=====================================  ======  ======  =======  ==========================================

So the history channel was already full after the tree in release 1.0.1, whose tree stage moved 160 of
its cells more than 50 um; the spares there took the last room.

4 Two probes at the tree stage
------------------------------

Both in scratch clones of 3991fc1 with the first build's synthesis, floorplan and grid, run to the tree
stage at eight threads; neither change was committed.

- Without the history channel's groups: the groups whose point lies in that channel were dropped, and
  the cover pass was kept from adding them back. The channel then held, after the tree, 837 cells with
  432 history cells and 15 history cells below ``u_hist_0``, exactly build A's figures, and the moves
  over 100 um fell from 114 to 17, build A's count. This confirms the cause, but is no fix: the
  channel's cells east of x 2,420 um are then over 150 um from every group.
- Footprints held before global placement: every group's footprint (its three rows and one site on each
  side) was held free by a hard placement blockage during global placement, and the groups made in
  them afterwards, so that the placer would place the logic round them. The placer left 321 cells in
  the footprints all the same, and after the tree the channel held only 264 history cells, with 180
  below ``u_hist_0``: worse than without the blockages. Left. (With every tile that holds rows planned
  before placement, this probe also made 114 groups, nine more than the 105 tiles with placed cells.)

5 A wider history channel
-------------------------

The history channel was full after the tree stage already in release 1.0.1, and its groups are needed
for the 150 um reach, so the channel was widened: ``HIST_CHANNEL`` of 160 um for the history pair
(flow/settings.mk, flow/floorplan.tcl), the other pairs keeping the 120 um pair channel. The upper macro
stays against the core's top edge and the lower one moves down by 37.80 um to y 1,186.92 um; the
channel's rows between the halos go from 10 to 20. The outline and the other macros stay. The east
pins (``rec_valid`` and ``rec_data``), whose stretch is placed below the history pair, move with the
lower macro: 18.90 um down, to y 531.72 to 666.12 um (read from the release build's hand-off pin list,
section 9). The change's commit message said the pins stay; that was wrong.

Trial in a scratch clone of 3991fc1 with this change, from floorplan on the first build's synthesis,
eight flow threads, beside the first build's sign-off lanes (run at a lower priority) and another
four-thread run:

=====================================  ==================  ==================  ==================
Figure at the tree stage               1.0.1 build A       Spares, 120 um      Spares, 160 um
=====================================  ==================  ==================  ==================
setup / hold (ns)                      +0.162 / +0.042     +0.106 / +0.044     +0.106 / +0.044
``clk_core`` spread, slow (ns)         2.480               2.615               2.326
cells moved over 50 / 100 um           182 / 17            308 / 114           66 / 11
of them from the history channel       160                 264                 0
history cells below ``u_hist_0``       15                  59                  0
=====================================  ==================  ==================  ==================

The 160 um channel holds the history pair's logic and its two spare groups after the tree with no cell
moved over 50 um from it. The moves over 50 um that are left come mostly from the raw-line pair's
channel (51, against 29 with spares and 10 in build A), where a spare group stands too; two of them
moved over 100 um, as in both other builds. The farthest move in all three is the tree stage's own
placement of the FFT engine's clock gate (555 to 568 um).

At global route (after its repair), against the same stage of the first 1.1 build and of 1.0.1 build A:

=====================================  ==================  ==================  ==================
Figure at global route                 1.0.1 build A       Spares, 120 um      Spares, 160 um
=====================================  ==================  ==================  ==================
setup WNS / TNS (ns)                   +0.063 / 0          +0.002 / 0          +0.192 / 0
hold WNS / TNS, fast (ns)              +0.043 / 0          +0.001 / 0          -0.083 / -0.083
overflow                               0                   0                   0
antenna diodes                         417                 405                 385
cell area (um2)                        1,139,449           1,164,255           1,161,446
=====================================  ==================  ==================  ==================

The worst setup paths now run inside the FFT transform and the CORDIC (+0.192 ns and more); the
history's scan-enable paths are no longer among them. One hold miss is left after the global route's
repair, -0.083 ns at the fast corner on a scan-shift connection inside the FFT transform
(``upper_re[1][8]`` to the scan input of ``req_din[103]``, no gate between them); the first build's
first repair round after routing, which repairs hold to a margin of 0.06 ns, repaired its 43 hold
misses from -0.044 ns to +0.061 ns (the round's own estimate), so this one is left to the repair
rounds. Why the global route's own hold repair left it
was not looked into.

The trial went on to GDS (same clone, eight threads). Its repair rounds read setup -0.010, +0.260 and
+0.260 ns and hold -0.088, -0.006 and +0.061 ns at their starts, and the finish, on a fresh extraction,
setup +0.260 ns, hold +0.061 ns (both modes), 1,162,856 um2 of cells, utilization 52.8%, and no clock
sink over the 150 ps slew limit (worst 0.131 ns). No sign-off run or own check was run on it.

6 The sign-off lanes of the resumed build
-----------------------------------------

The resumed build of section 2 (120 um channel) ran its lanes to the end: ``18 passed, 7 failed``.
What they say about the spares, read from its logs:

- Base sign-off: ``SIGNOFF FAIL ruidoso: 26 passed; failed: clocks, electrical`` (setup +0.281 ns in
  the sign-off's own timing, hold +0.061 ns). The equiv, rtl, gatesim, structure, drc
  and lvs checks passed with the spares in the netlist. The ECO revision: ``SIGNOFF FAIL ruidoso_eco:
  27 passed; failed: clocks, electrical``, setup +0.067 ns; its frozen check passed.
- ``make check-spares`` failed on both revisions: ``spare_85_sdfrbpq_1_0: clock net
  clknet_4_11_0_net33039 is no leaf of a tree`` (the leaf whose driver the first repair round moved,
  section 1); the other 104 flip-flops, the ties, the open outputs and the reach (137.6 um) passed.
  Why the check no longer finds that net a leaf was not looked into.
- ``make scan-shift`` failed on both revisions: ``105 scan flip-flops of the netlist are on no chain,
  first spare_0_sdfrbpq_1_0``. The shift check counts every scan flip-flop and does not know the
  spares, which are kept off the chains by design; it must learn them.
- ``make check-repair-idle`` failed: its idle round changed three cells, so it judged nothing.
- The spares' own failing copies (``check-spares-bad``), both RTL comparisons, the fringe runs, idle
  power, port clock, TopMetal2, four-state, floorplan and the hand-off passed.

These three own checks and the two sign-off misses were left for the next build; none has been tried
on the 160 um trial.

7 The three own checks mended, tried on the 160 um trial
---------------------------------------------------------

Read on the resumed build's databases and logs (section 6), then mended in f9972d3:

- ``make check-spares``: the leaf net of ``spare_85_sdfrbpq_1_0`` carried, besides the clock pins of
  four registers of the fourth calibration wrapper and of the spare, and one spare clock buffer, two
  antenna diodes (``sg13g2_antennanp``) that antenna repair had put on it after the first repair round moved its
  driver; the check took any other load as a sign of no leaf. It now takes antenna diodes on a leaf as
  part of it. On the resumed build's final database it then passes (105 groups, reach 137.6 um).
- ``make scan-shift``: tests/scan/chains.py counts the spare flip-flops (named ``spare_<group>_...``)
  that are on no chain apart, and fails as before on any other scan flip-flop that is on no chain. A new
  unit case (tests/unit/run_scan_chains.sh, part of the unit tests in ``make ci``) runs it on one good
  and three bad inputs: a functional flip-flop off the chains, and two names that only resemble a
  spare's; the three fail, the good one passes.
- ``make check-repair-idle``: its idle round in the resumed build moved one clock driver and resized
  two loaded drivers, answering the clock slew misses of that build's history registers (three sinks
  over 0.150 ns, section 2), which the rounds before it had left. The check is not changed.

On the 160 um trial's final database (section 5), with the mended scripts, read from a scratch run of
each: ``make check-spares`` passed (``104 groups, 1456 spare cells and 416 tie cells, 24719 um2``,
flip-flops on ``clk_core`` 100, ``clk_pix`` 2, ``clk_axi`` 2, every placed cell within 137.4 um of a
group); the scan shift simulation passed (``SCAN PASS chains=8``, 7,094 flip-flops on the chains, 104
spares on none); the idle repair round, replayed by hand on a copy of its repaired database at four
threads, changed no cell, routed no net again, and the two databases' routing digests were equal
(77,272 nets, 491 diodes, 2,612,857 wire entries). The trial has 104 groups, not 105, on the same 14
by 9 tiles of 196 by 191 um; which tile lost its group with the wider channel was not looked into.

8 A sign-off run on the 160 um trial
------------------------------------

``signoff run signoff/ruidoso.toml -j 4`` on the trial's final files (its scratch clone; four jobs,
beside the release build's eight flow threads) ended ``SIGNOFF FAIL ruidoso (not signed off): 27
passed; failed: rtl, record``. Slack, clocks, electrical, equiv, structure, gatesim, drc, lvs, power
and ir passed: setup +0.2600 ns (slow corner), hold +0.0615 ns (fast corner), clock slew 130.9 ps at the
typical corner, 0 of 7,198 register clock pins over 150 ps, port skew within its limits, placed cell
area 1,162,856 um2, utilization 52.76%.

- record: ``excepted_endpoints: 5790, recorded as 5798``, the count of endpoints under exceptions
  against release 1.0.1 build A's figures in runs/signoff.csv, which the check holds exactly. A
  ``make signoff`` renews that file by its own ``--record`` runs; this run did not.
- rtl: ``88 of 7059 registers' next states differ from the RTL: u_fft_engine.u_transform.big, ...``,
  with ``3 registers of the RTL have no partner: ...big[0], ...upper[0][17], ...big[1]`` and ``2
  registers of the final netlist have no partner: ...big[0], ...big[1]`` (rtl/points.txt lists the 88).
  Synthesis merges ``upper[0][17]``, the sign bit of ``upper[0]``, into bit 16, which it always
  equals; in the passing runs of release 1.0.1 and of the first 1.1 build the check handled that merge
  and listed neither register. The same check on the same files, run alone (``--only rtl -j 7``,
  381 s), passed: ``6651 of 7068 registers' next states proved equal to the RTL``, ``0 differences
  from the RTL in 64 random runs of 20000 cycles``, the same 417 points on random runs as in release
  1.0.1 build A. A third run of it alone, from a copy of the configuration with an added ``[[retimed]]``
  entry for ``upper[0][17]``, passed with the same figures; that entry was not adopted. The final
  netlist is proved equal to the synthesized one by the equiv check of the failing run itself, and the
  synthesized netlist is byte for byte release 1.0.1's. The sign-off command's rtl check thus gave two
  verdicts on the same files; the full run's 2,957 s to the check's end, against 381 s alone, point at
  load, but the cause inside the command was not looked into.

9 Release 1.1: the fresh-clone build of f9972d3
-----------------------------------------------

``make signoff`` in a fresh clone of f9972d3 on an empty build folder, eight flow threads and seven
sign-off jobs, started at 02:59 and ended ``25 passed, 0 failed`` after 13,126 s. Its steps, from the
build's results file:

================  =======  ==========================================================================
Step              Time     Result
================  =======  ==========================================================================
build             7,109 s  synthesis to GDS and layout picture; finish setup +0.260 ns, hold +0.061 ns
signoff           2,856 s  ``SIGNOFF PASS ruidoso: 28 passed``
spares            7 s      ``SPARES PASS: 104 groups, 1456 spare cells and 416 tie cells, 24719 um2``,
                           76,668 placed cells within 137.4 um of a group
spares-bad        13 s     ``SPARES BAD PASS: the check failed on all six broken copies``
scan-shift        204 s    8 chains, 7,094 flip-flops, 104 spare flip-flops on none, ``SCAN PASS``
idle-power        507 s    12.38% (7.012 of 56.648 mW), limit 15%
repair-idle       263 s    ``REPAIR IDLE PASS: no cell changed, every wire and diode as read``
eco-build         1,841 s  ECO stage on the base's final database
eco-signoff       2,764 s  ``SIGNOFF PASS ruidoso_eco: 29 passed``
eco-scan-shift    202 s    8 chains, 7,095 flip-flops, 104 spare flip-flops on none, ``SCAN PASS``
eco-spares        6 s      ``SPARES PASS``, 76,699 placed cells within 137.4 um of a group
eco-idle-power    488 s    12.38% (7.012 of 56.648 mW)
handoff           378 s    hand-off views of both revisions and their check
================  =======  ==========================================================================

The other steps (clock leaf, both RTL comparisons of each revision, the fringe runs, port clock,
TopMetal2, four-state, floorplan, the ECO revision's tree) passed as well. The base's stage databases
repeat those of the 160 um trial (section 5): global route read the same figures, and the final
netlist and final DEF have the same SHA-256 as the trial's. The repair rounds read setup -0.010,
+0.260 and +0.260 ns and hold -0.088, -0.006 and +0.061 ns at their starts; the first round's guard
routed one net without wires (``net33991``) on its pins' box.

The base's sign-off against release 1.0.1 build A (both from their ``--record`` runs):

====================================  ==================  ==================
Figure                                1.0.1 build A       1.1
====================================  ==================  ==================
setup, slow corner (ns)               +0.2038             +0.2600
hold, fast corner (ns)                +0.0615             +0.0615
register clock pins of the tree       7,112               7,216
clock slew, typical corner (ps)       120.5               130.9
``clk_core`` arrival spread (ns)      2.180               2.163
worst port skew (ns)                  0.310               0.452
workload power (mW)                   26.35               26.60
clock power (mW)                      11.88               12.00
placed standard cells                 76,827              78,540
placed cell area (um2)                1,140,804           1,162,856
utilization (%)                       52.29               52.76
endpoints under exceptions            5,798               5,790
====================================  ==================  ==================

The worst port skew is the shift mode's ``clk_core`` at the slow corner (limit 1.5 ns); in the
functional mode the worst is ``clk_axi``'s 0.231 ns against 0.511 ns. The ECO revision read setup
+0.2109 ns (build A: +0.0386 ns) and hold +0.0615 ns; its frozen check passed with 174 cells added,
143 removed, 0 resized and 0 moved. In that check's own listings of its start and final databases
(build/signoff/ruidoso_eco/frozen, start.txt and final.txt for place and orientation, start.v and
final.v for connections), all 1,872 spare and tie cells stand with the same cell, place, orientation
and connections; this was read by a short script over those files, not by a check of the project.

Release bars on the same build: ``signoff run signoff/ruidoso.toml -j 4 --release``, started once the
base's sign-off run had passed and run beside the ECO lane, took 2,237 s and ended ``SIGNOFF PASS
ruidoso: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``, with its record check 21
of 21. ``signoff run signoff/ruidoso_eco.toml -j 7 --release``, after ``make signoff`` ended,
took 1,631 s and ended ``SIGNOFF PASS ruidoso_eco: 30 passed; not applicable: lock, rebuilt,
levels, faults``, with its record check 21 of 21.

The layout picture of the README is this build's base (build/ruidoso/6_final.png), and runs/signoff.csv
holds the figures of its two ``--record`` runs. runs/build_1_1 is its record (scripts/build_record.sh):
routing digests of every stage database, file hashes, stage summaries and times, worst paths. The kit's
density rules on this build's base GDS are in the runs record "Density rules on the final GDS".
