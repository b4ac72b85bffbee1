.. ============================================================================
.. eco_trial.rst : run record, first trials of the ECO stage
.. ============================================================================

First trials of the ECO stage
=============================

The ECO stage (``make eco``) was tried on the routed block of the frozen RTL (the second pass's
``build/ruidoso``, record "Routed block of the frozen RTL"), with a scratch version of the fringe-order
rule of the specification, section 7, in a copy of the frozen tree outside the repository
(``ECO_TREE``). The scratch change has the same register names and logic as the planned patch (order
beyond 0x1199A and below -0x199A, jump flag on record bit 1). Every stage ran on four threads. The
stage did not close: setup misses by 1.722 ns and the revision adds 315 cells against 250.

What was run
------------

The base's own synthesis script made the revision's netlist (56,100 logic cells against the base's
56,484). ``flow/eco_patch.py`` compared it with the base's netlist, ``flow/eco_edit.tcl`` edited,
placed and routed ``6_final.odb``, ``flow/extract.tcl`` extracted it in a session of its own,
``flow/eco_repair.tcl`` repaired inside the changed cone, and the base's finish and stream rules made
``6_final.odb``, ``6_final.v`` and ``6_final.gds`` in ``build/ruidoso_eco``. The sign-off command then
ran ``--only frozen,goals`` with a copy of the revision's configuration, and the scan shift simulation
ran on the revision's database with the revision's chain report.

Changed registers
-----------------

Synthesis keeps register names, but ABC maps the flat netlist as one network, so the revision's gates
differ almost everywhere. A structural comparison of register fan-in cones found 4,547 changed
register pins, nearly all of them only remapped. The comparison was therefore made by simulation:
both netlists run on the same 16,384 patterns, with every register, macro output and input port
driven a bus at a time with uniform, small signed and sparse values, so that a constant compare on a
sum sees both outcomes. A net stands for another only where each value occurs at least 64 times.

The simulation found 51 changed sinks: the upper halves of ``predecessor``, ``hw_position`` and the
record's position field (48 pins), the correction bit, ``write_correction`` and ``rec_data[1]``, and
one new register, ``u_tracker.record_jump``.

Trials
------

The trials differ in how the new logic reaches the changed registers. The table gives each trial's
figures from its own extraction or finish stage.

==========================================  =========  =========  ==============  =========================
Trial                                       New gates  Cells      Setup WNS slow  Result
                                                       added      (ns)
==========================================  =========  =========  ==============  =========================
whole fan-in cones of the changed           285        n/a        n/a             over 250 before placement
registers
n rewired into the base's order adder,      139        141        -2.946 before   order adder behind the
and one rewiring point                                            repair          new compare
rewiring points no deeper than either       231        315        -1.722 after    setup missed, 82 repair
netlist's path                                                    repair          buffers
==========================================  =========  =========  ==============  =========================

In the second trial a single base net (``_106946_``) was found that lets the base's 16-bit order adder
serve all 39 position registers once it reads the new compare. The routed path then runs through the
32-bit add of S, the new compare (with fanouts of 22 and 30) and the base's adder:

.. code-block:: none

   2    0.014    0.220    0.282   10.093 ^ _114058_/X (sg13g2_xor2_1)
  22    0.107    0.280    0.291   10.769 v eco_116/Y (sg13g2_inv_2)
  30    0.157    0.985    0.904   11.673 ^ eco_117/Y (sg13g2_inv_1)
   ...
                0.079    0.000   15.734 v u_tracker.hw_position[30]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)

The third trial takes a rewiring point only where the rewired path is no deeper in gates than the
register's path in either netlist, plus one. It keeps the revision's own compare and incrementer and
reuses the base's output selects (three gates saved on each position bit). Its routed path still
misses, because the revision's own logic after S is a compare, the kept net ``n`` and a 16-bit
incrementer in series, about 14 gates after the S add ends at 10.08 ns:

.. code-block:: none

  24    0.113    0.558    0.520   10.774 v eco_131/Y (sg13g2_nand2_2)
  16    0.065    0.318    0.439   11.214 ^ eco_141/Y (sg13g2_inv_2)
   ...
                0.096    0.000   14.218 ^ u_tracker.hw_position[31]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                 12.804   data required time

Figures of the third trial
--------------------------

The edit placed 233 new cells (231 gates, the flag's flip-flop and its port buffer) within 20.6 um
of their target, removed 117 dead cells and 1,157 filler cells, and routed 368 nets again with no
router violation or antenna after one diode round, in 700 s. The cone repair resized or added 92
cells and routed 135 nets again in 861 s. Its estimate (-0.859 ns) was 0.86 ns better than the
finish stage's extraction.

The figures below are the finish stages' of the base and of the revision.

======================  ===========  ===========
Figure                  Base         Revision
======================  ===========  ===========
setup WNS slow          +0.282 ns    -1.722 ns
setup TNS slow          0.000 ns     -45.655 ns
hold WNS fast           +0.045 ns    +0.045 ns
hold WNS slow           +0.060 ns    +0.058 ns
cells added             n/a          315
cells moved             n/a          5
cells removed           n/a          117
cells resized           n/a          7
flag's clock leaf       4 sinks      5 sinks
======================  ===========  ===========

The sign-off command gave the same counts (``cells_added 315``, ``cells_moved 5``, ``cells_removed
117``, ``cells_resized 7``, ``nets_rerouted 840``). Its frozen check passed ports, pins, pin order and
outline. The clock tree failed only on the new flip-flop, which the failure names
``u_tracker.record_jump$_DFFE_PN0P_``, while the configuration's exception reads
``u_tracker.record_jump`` and matches no change. The goal ``cells_added`` failed at 315.

The flag's flip-flop hangs on ``clknet_leaf_113_u_tracker.gclk``, the record register's leaf with the
fewest sinks (4 before, 5 after, driver 43 um away). ``scripts/clock_leaf.tcl`` on the revision lists
63 record flip-flops on 12 leaves, none above 8. The flip-flop joined scan chain 5 after
``u_tracker.rec_valid``, which grew from 1,061 to 1,062 flip-flops in the revision's chain report.
The scan shift simulation on the revision's database with that report ended ``SCAN PASS chains=8``
(chain 5: length 1062, delay seen 1062, 0 errors).

The stage's own report (``reports/eco_summary.txt``) stopped ``make eco`` with ``ECO FAIL: 315 cells
added, 5 moved, 117 removed, 7 resized``, which is its test on a bad input. A missing patched tree
stops the synthesis step with ``ECO FAIL: no patched tree``.

Cause and next step
-------------------

Cells added are over the limit because of the repair, and the repair cannot fix the setup miss,
which is logic depth. The patch alone adds 233 cells. The revision's RTL computes n from the compare
and then adds it to the unwrapped phase, so the incrementer waits for the compare. Computing U+1 and
U-1 from ``loop_unwrap`` ahead of the loop stage and selecting among U-1, U and U+1 by the compare
would leave a compare and a select after S. The cone repair can then be held to sizing and pin swaps
(``ECO_MOVES`` without buffering), so that no repair buffers are added.

Not checked
-----------

Equivalence of the revision's final netlist with its synthesized netlist (the patch's matching rests
on simulation until that proof), the RTL comparison, gate simulation, timing by the sign-off command
in each mode and corner, electrical limits, DRC, LVS, antennas by the sign-off command, IR drop and
power were not run on this revision. The scratch change is not the delivered patch, and the
fringe-rule bench case was not run on it.

Run on the fresh-clone base
---------------------------

The stage was run again on the base of the fresh-clone build (ccc5d99, runs record "Closure of the
sign-off misses by class", section 8) with the patch in eco/, whose loop selects among the integer parts
of U less one, U and U plus one after the compares on S (``make -o build/ruidoso/6_final.odb -o
build/ruidoso/1_synth.v eco`` in a second clone on the same build folder, eight threads). The first
attempt stopped in the repair's antenna round (``DPL-0036`` on two diodes that found no free site beside
the filler); the repair now removes the filler before it inserts diodes, and the finish fills again.

=========================  ================  ================
Figure                     Base              Revision
=========================  ================  ================
new cells from the edit    n/a               361
cells added in all         n/a               429 (limit 250)
cells moved                n/a               1 (limit 500)
setup WNS, slow            +0.160 ns         -1.250 ns
setup TNS, slow            0.000             -24.4 ns
hold WNS, fast             +0.060 ns         +0.001 ns
flag's clock leaf          5 sinks           6 (limit 8)
=========================  ================  ================

The edit itself exceeds the cell limit, because its gates come from resynthesizing the patched tracker,
and ABC restructures the whole loop, so 51 register pins change and 361 gates are new where the plan
counts about 60. The repair inside the cone (57 buffers, 8 resized) brought the estimate to -0.371 ns,
and the finish's extraction read -1.250 ns. The stage report failed on the cell count, but its rule left
the report file behind, so a second ``make eco`` counted the stage as built; the rule now removes the
file when the report fails. The revision's sign-off run was started and stopped before it ended, so it
has no verdict. Not run on this revision: the sign-off run, its scan shift, its port comparisons on the
final netlist and its idle power.

Netlist patch from the order logic
----------------------------------

The stage was rebuilt so that its gates come from the planned logic and not from the resynthesis of the
patched tracker. ``eco/tracker_order.sv`` holds the compares on S, the carry and borrow chains of U[31:16]
and the next value of each changed register. ``flow/eco_patch.py`` maps it alone with ABC and binds it to
the base's final netlist: 22 bits of S by name, the 10 that the repairs renamed as the input of the
buffer that drives their copy in n, and the register outputs by register name. Fourteen base nets carry
the old ~P[29:16] into the base's own clear and enable gates of ``predecessor``, ``hw_position`` and the
record. Their readers move to the new logic, whose old drivers the edit then removes, and eight
register inputs (bits 30 and 31, both correction registers) move to it too. The patched netlist is simulated against the ECO's own
synthesis on 16,384 patterns, 72 of them with S on a limit of the rule or one LSB beside it, and every
register input and output port agrees. A change of any one limit by one LSB stops the script. The runs
below were made on a copy of the fresh-clone base with ``make -o build/ruidoso/6_final.odb eco
THREADS=3 BACKEND_THREADS=3``, because the base's placement and routing scripts have changed since that
base was built and make would otherwise rebuild it.

The first mapping gave the patch 130 gates, but ABC treats every input as arriving at once and placed the
compares at the head of the carry chains. The repair's extraction read 12 gates after S:

.. code-block:: none

   edited, routed, extracted: setup WNS slow -2.157 TNS -48.156, hold WNS fast 0.060 TNS 0.000
     3    0.021    0.299    0.330    9.593 ^ _114058_/X (sg13g2_xor2_1)
     1    0.019    0.172    0.255    9.848 v eco_28/Y (sg13g2_nor2_1)
   ...
     4    0.029    0.599    0.711   13.539 v eco_100/Y (sg13g2_nand4_1)
   ...
                   0.288    0.001   14.508 ^ u_tracker.record_fields[61]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)

That run was stopped in its repair. The compares were then split at each limit's upper bits, and the
compares and the chains became kept nets, so that S passes five compare gates, the toggle select and one
XOR. The next run stopped in the edit with ``FLOW FAIL: eco_143 has no placed neighbour``, a buffer that
Yosys had put on a constant kept net with no reader. The script now bridges such buffers and drops gates
that no output needs, and the chains start at bit 1, which leaves 136 gates. On ideal
wires the new logic's latest output moved from 2.59 to 1.79 ns after S[30]. After routing, the repair
found a loop path of 1.6 ns too slow, mostly minimum cells driving the spread-out clear and enable gates,
and closed it with 26 buffers and six larger new gates:

.. code-block:: none

   edited, routed, extracted: setup WNS slow -1.622 TNS -43.711, hold WNS fast 0.060 TNS 0.000
   after repair, estimated    setup WNS slow 0.091 TNS 0.000, hold WNS fast 0.060 TNS 0.000
   ECO PASS: 172 cells added, 0 moved, 142 removed, 0 resized
   CLOCK LEAF PASS: 63 record flip-flops on 14 leaves, fewest sinks 2 (limit 8)

The finish's worst path is now the loop itself, from ``loop_offset[0]`` through the 32-bit add of S
(9.68 ns at bit 30), the compare, the select and a repair buffer into ``predecessor[19]``, at +0.072 ns.

The cells added are 136 gates of the order logic, the flag's flip-flop, its port buffer, 9 fanout
buffers, 27 repair buffers and 8 antenna diodes. The edit took 34 minutes, most of it in two detailed
routes around one antenna round, and the repair 35 minutes. The fanout buffers came with the second
repair described below, which ran on the same edit. The figures below are the finish stages'.

=========================  ================  ================  ================  ================
Figure                     Base              Resynthesized     Order logic,      Order logic,
                                             cones             first repair      fanout split
=========================  ================  ================  ================  ================
new cells from the edit    n/a               361               138               138
cells added in all         n/a               429               172               182 (limit 250)
cells moved                n/a               1                 0                 0 (limit 500)
base cells removed         n/a               164               142               142
setup WNS, slow            +0.160 ns         -1.250 ns         +0.072 ns         +0.057 ns
setup TNS, slow            0.000             -24.4 ns          0.000             0.000
hold WNS, fast             +0.060 ns         +0.001 ns         +0.060 ns         +0.060 ns
hold WNS, slow             +0.101 ns         +0.101 ns         +0.097 ns         +0.099 ns
fanout over 8 (finish)     2 pins            n/a               11 pins           2 pins (base's)
flag's clock leaf          5 sinks           6 (limit 8)       6 (limit 8)       6 (limit 8)
=========================  ================  ================  ================  ================

Checks on the revision of the first repair, before the fanout split:

=====================================================  ==================================================
Check                                                  Result
=====================================================  ==================================================
``make eco-compare`` (patched tree against cff76ce)    pass, ``fringes`` fails in ``rec_data`` at
                                                       ``clk_pix`` cycle 30,971 as it must
port comparison of ``6_final.v``, ``workload``         COMPARE PASS, 103,024 core cycles, 64 of 64 records
port comparison of ``6_final.v``, ``fringes``          COMPARE PASS, 146,047 core cycles, 128 of 128
                                                       records
scan shift on ``6_final.odb``                          SCAN PASS chains=8, chain 5 at 1,062 flip-flops
sign-off ``bench`` (patched tree)                      PASS, 16 of 16 items
sign-off ``equiv``                                     PASS, 6 of 6 items, with ``scan_en`` low
sign-off ``frozen``                                    PASS, 6 of 6 items, one clock-tree change allowed
sign-off ``goals``                                     cells added 164, moved 0, both within their goals
sign-off ``slack``                                     FAIL, 38 of 39 items: setup +0.072 ns; shift-mode
                                                       hold -0.049 ns at ``scan_in[3]``, the base's own
                                                       pending miss
=====================================================  ==================================================

The sign-off count of cells added (164) leaves out the 8 antenna diodes that the stage's report counts.

Fanout
------

A sign-off run of ``structure`` and ``electrical`` on that revision passed the first and failed the
second on fanout, which the flow's own finish report also lists:

.. code-block:: none

   fail fanout/func/slow_1p08V_125C: 8 pins over; worst u_tracker.loop_valid$_DFF_PN0_/Q 13 (at most 8),
        eco_33/Y 12 (at most 8)

The new gates had joined nets that the base had filled to the limit of 8: ``loop_valid`` (13),
``in_direct`` and ``loop_unwrap[16]`` (10), three more register outputs, the record's reset buffer and
scan enable (9), and two nets of the order logic itself (12). The two capture nets at 9 are the base's own.
``repair_design`` inside the cone stopped with ``RSZ-3006`` (load pin ``_191746_/B`` is dont_touch), so
the repair now hands the new gates' loads of such a net, and the nearest base loads where those are too
few, to one ``sg13g2_buf_2`` placed among them, and loads the parasitics again (the estimator otherwise
stops with ``EST-0104``). The split nets keep their routed extraction until the finish. The repair and
finish were run again on the same edit with ``make -o build/ruidoso/6_final.odb -o
build/ruidoso_eco/5_2_route.odb eco``: 9 fanout buffers, then 27 repair buffers, an estimate of +0.106 ns
and +0.057 ns at the finish, with only the base's two capture nets over the limit. The repair no longer
appends its cells to the edit's cone list, which had made that second repair impossible, and lists them
in ``eco_repaired.txt``.

Checks on the final revision:

=====================================================  ==================================================
Check                                                  Result
=====================================================  ==================================================
port comparison of ``6_final.v``, ``workload``         COMPARE PASS, 103,024 core cycles
port comparison of ``6_final.v``, ``fringes``          COMPARE PASS, 146,047 core cycles
scan shift on ``6_final.odb``                          SCAN PASS chains=8, chain 5 at 1,062 flip-flops
sign-off ``equiv``                                     PASS, 6 of 6 items
sign-off ``frozen``                                    PASS, 6 of 6 items, 174 cells added, 0 moved
sign-off ``electrical``                                FAIL, 17 of 19 items: fanout within 8, and
                                                       ``place30239/X`` at 640.9 fF, the base's own
                                                       pending miss
sign-off ``slack``                                     FAIL, 38 of 39 items: setup +0.057 ns, hold
                                                       +0.052 ns at the fast corner; shift-mode hold
                                                       -0.051 ns at ``scan_in[3]``, the base's own
                                                       pending miss
=====================================================  ==================================================

The setup margin of about 0.06 ns lies on the loop, so a base with a slower S would not close without a
faster mapping of the order logic. ABC's delay script (``map -B 0.9`` with sizing) gave 0.39 ns less on
ideal wires for 33 more gates, and was not tried after routing. The edit of these runs was made with
``flow/eco_edit.tcl`` and ``flow/eco_patch.py`` as committed except for one comment and an unused method,
and the patch file was written again and compared equal. Not run on this revision: the whole sign-off run
with ``--record``, gate simulation, coverage, mutants, the layout and deck checks, IR drop, power and idle
power. The fresh-clone base itself was not rebuilt from the present scripts.

On the signed-off base
----------------------

The order-logic patch was run with ``make eco`` in a clone of 505c44a on a copy of the signed-off base
(fresh clone of 64df450). Its edit stopped in the antenna repair, with filler beside the gates:

.. code-block:: none

   [INFO DPL-0034] Detailed placement failed on the following 4 instances:
   [ERROR DPL-0036] Detailed placement failed.
   Error: eco_edit.tcl, 664 DPL-0036

The edit now removes the filler before it inserts diodes, as the repair does (a709eed), and the finish
places filler again. The rerun, in the same clone brought to a709eed, routed 224 nets again with no
violation and reached its finish:

.. code-block:: none

   cells added                     221 (limit 250)
   cells moved                       0 (limit 500)
   setup WNS slow                   0.149 ns    -0.287 ns
   setup TNS slow                   0.000 ns    -1.248 ns
   hold WNS fast                    0.062 ns     0.060 ns

The revision is not closed on this base: the tracker loop misses setup by 0.287 ns, where the same patch
had +0.057 ns on the first fresh-clone base. Its sign-off run, port comparisons, scan shift and idle
power were not recorded on this base.

Buffers in series
-----------------

The sign-off run's slack check on that revision (``--only`` with slack, electrical, clocks, frozen, goals
and equiv) read the same miss, and its worst path shows where it came from. Between two gates of the
base's loop sum, and again between the order logic's compare and the jump flag's input, the repair had
put runs of 16 and 13 ``sg13g2_buf_1``, each driving the next alone and all within about 10 um:

.. code-block:: none

       2   11.8465    0.0875    0.1232    7.7515 ^ _113784_/Y (sg13g2_nand2_2)
       1    5.6086    0.0513    0.1390    7.8905 ^ rebuffer34133/X (sg13g2_buf_1)
       ...                                          (14 more)
       1    6.0190    0.0526    0.1163    9.5161 ^ rebuffer34118/X (sg13g2_buf_1)
       3   25.4936    0.2634    0.2630    9.7792 v _113786_/Y (sg13g2_xnor2_1)
       ...
                                          -0.2869   slack (VIOLATED)

None of the base's 40 ``rebuffer`` cells is among them: all came from the ECO's own ``repair_timing
-setup``. The repair's session was run again by hand on the same routed edit up to the repair. With
placement estimates the runs cost nothing at the worst endpoint: removing every new buffer that a new
buffer drives alone (38 of the 63) left the estimate at +0.052 ns. Routed, each of those buffers adds a
net of its own; the 16 on the loop alone account for about 1.6 ns of the path above. Sizing and pin
swaps without buffering reached -0.505 ns on the same edit, so the buffer move is needed, but not its
runs.

The repair now removes those buffers after the setup repair (``remove_buffers`` with their names, never
without a name, which would remove every buffer of the block), repairs setup again with sizing and pin
swaps only, and fails if a buffer in series is left. Its setup margin rose from 0.05 to 0.10 ns, the
base's own after routing, since the cone is timed on placement estimates until the finish extracts it.
Run with ``make eco BACKEND_THREADS=7`` in a clone of 7c5e959 on the same copy of the signed-off base
(seven threads beside a fresh-clone build of the base on eight):

.. code-block:: none

   before repair                    setup WNS slow -1.472 TNS -35.710, hold WNS fast 0.061
   after setup repair, estimated    setup WNS slow 0.052 TNS 0.000, hold WNS fast 0.061
   buffers in series removed        38
   after their removal, estimated   setup WNS slow 0.099 TNS 0.000, hold WNS fast 0.061
   cells added or changed           44
   nets routed again                77
   router violations                0
   antenna nets                     0

   cells added                     183 (limit 250)
   cells moved                       0 (limit 500)
                                        base     revision
   setup WNS slow                   0.149 ns     0.125 ns
   setup TNS slow                   0.000 ns     0.000 ns
   hold WNS fast                    0.062 ns     0.059 ns

The edit took 1,288 s, the repair 722 s (1,158 s in the run before) and
the finish 266 s. The worst path at the finish runs from ``loop_offset[0]`` through the order logic to
``hw_position[22]``. The 183 cells added include 10 antenna diodes; 142 base cells were removed and one
resized.

The whole sign-off run of the revision, ``signoff run signoff/ruidoso_eco.toml -j 7 --record`` in the same
clone, took 62 minutes and ended:

.. code-block:: none

   PASS  slack        39 of 39 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 282 s
   PASS  frozen       6 of 6 items passed, 510 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  drc          3 of 3 items passed, 3683 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=26.356 period_ns=8.51 setup_slack_ns=0.12549 hold_slack_ns=0.059317 ...
   SIGNOFF PASS ruidoso_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Setup +0.1255 ns at the slow corner (functional mode; shift mode +1.010 ns), hold +0.0593 ns at the fast
corner in both modes, clock slew 126.7 ps at the typical corner, 173 cells added (the 10 antenna diodes
are not counted by the sign-off) and none moved. Lock is not applicable because the clone lies outside
the folder that holds the locked files. Its figures are in runs/signoff.csv under ``ruidoso_eco``.

The release bars were then run on the same build, from the clone brought to e107fc9, whose ECO scripts
are those of 7c5e959 (``signoff run signoff/ruidoso_eco.toml -j 7 --release``, 31 minutes with less else
on the machine). The record check, not applicable above, compared the figures with those of the first
run:

.. code-block:: none

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ruidoso_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

This revision was built by hand and not by a fresh-clone ``make signoff``, and its stage ran on seven
threads where make signoff runs eight, so it does not stand for the release. Detailed routing at another
thread count can route the changed nets differently.

In make signoff: a net without a wire
-------------------------------------

The first ``make signoff`` to build and judge both revisions, in a fresh clone of 52be66c, ran this stage
on eight threads on its own base, whose sign-off had failed on one slew miss (record "Closure of the
sign-off misses by class", section 12, which gives the whole run). The stage passed its own limits
(179 cells added, none moved; finish setup +0.088 ns, hold +0.059 ns), and the removal of buffers in
series took out 38 of them. The sign-off run failed routing, lvs and parasitics on one new two-pin net,
``net34118``, from the kept buffer ``rebuffer34127`` to the base gate ``_114094_`` 4 um away, which the
repair's route had left with no wire and no guide while counting no violation, and electrical on the
base's slew miss. The repair now gives every signal net left without a wire guides over its pins and a
detailed route, and fails if one remains; on that database it wired ``net34118`` with no violation. No
ECO stage has yet run with that change.

With the guard, on the repaired base
------------------------------------

The stage was run once with the guard before any ``make signoff`` carried it: ``make eco`` on seven
threads, from a clone of a903e83, with ECO_BASE pointing at a copy of the final files (and the scan-chain
and summary reports) of the 52be66c base whose third repair round and finish had been run again by hand
with the slew section (record "Closure of the sign-off misses by class", section 12). The removal of
buffers in series again left one net without a wire, and the guard routed it:

.. code-block:: none

   buffers in series removed        47
   after their removal, estimated   setup WNS slow 0.110 TNS 0.000, hold WNS fast 0.060 TNS 0.000, hold WNS slow 0.096
   nets without wires, routed       1
   router violations                0
   cells added                     181 (limit 250)
   cells moved                       1 (limit 500)

The finish read setup +0.020 ns at the slow corner, 0.09 ns under the repair's estimate. Its worst path
runs from the base's ``loop_offset`` adder through the patched compare (``eco_49`` to ``eco_88``), where an
``sg13g2_xnor2_1`` drives 0.036 pF at 0.50 ns of slew and two ``sg13g2_buf_1`` repair buffers stand in
series. ``signoff run signoff/ruidoso_eco.toml -j 7`` on this build ended ``SIGNOFF PASS ruidoso_eco: 30
passed; not applicable: lock, rebuilt, levels, faults`` (setup +0.0196 ns, hold +0.0599 ns, clock slew
121.8 ps), with its record check against the clone's runs/signoff.csv passing 21 of 21 items. The
margin of 20 ps was not improved here, since the build is a by-hand trial and its ECO does not stand for
the release. The mutant check of this run read the bench of a903e83, which lacks the look-ahead run, so
the look-ahead survivor is listed in it.

In make signoff, signed off
---------------------------

The fresh-clone ``make signoff`` of a903e83 ran this stage on eight threads on its own base (record
"Closure of the sign-off misses by class", section 13), whose sign-off run had failed on one open net,
``net34059``, that a slew buffer of the base's second repair round had left without a wire. The stage
took 2,107 s. The edit added 138 cells and removed 142 and routed 224 nets again with no violation; the
repair took the setup miss of the patched cone from -1.498 ns to an estimated +0.090 ns, removed 37
buffers in series (+0.117 ns), and its guard found and routed one net without a wire, which was the base's
``net34059``:

.. code-block:: none

   nets without wires: net34059
   nets without wires, routed       1
   router violations                0
   cells added                     183 (limit 250)
   cells moved                       0 (limit 500)
   setup WNS slow                   0.234 ns     0.052 ns      (base, revision; finish)

``signoff run signoff/ruidoso_eco.toml -j 7 --record`` ended ``SIGNOFF PASS ruidoso_eco: 29 passed; not
applicable: lock, rebuilt, levels, faults, record`` in 2,085 s: setup +0.0521 ns at the slow corner
(functional mode; shift mode +0.950 ns), hold +0.0610 ns at the fast corner, clock slew 116.0 ps at the
typical corner, 176 cells added as the sign-off counts them (without the antenna diodes) and none moved.
So the ECO revision of this make is signed off on a base that is not: its frozen check accepts the route
of the base's open net. The finish's setup margin, 52 ps, is again set by the patched compare on the
tracker loop (section "With the guard, on the repaired base" read 20 ps).

On the guard's by-hand base
---------------------------

The stage was run once more with the scripts of 4a03479, whose ECO repair sources the guard from
flow/route_guard.tcl, on eight threads, with ECO_BASE pointing at a copy of the final files of the base
whose second and third repair rounds had been run again by hand with the guard (record "Closure of the
sign-off misses by class", section 13). The stage passed its own limits, and its guard found no net
without a wire:

.. code-block:: none

   after their removal, estimated   setup WNS slow 0.114 TNS 0.000, hold WNS fast 0.061 TNS 0.000, hold WNS slow 0.104
   nets without wires, routed       0
   router violations                0
   cells added                     185 (limit 250)
   cells moved                       0 (limit 500)
   setup WNS slow                   0.220 ns     0.001 ns      (base, revision; finish)

``signoff run signoff/ruidoso_eco.toml -j 7`` on it ended ``SIGNOFF FAIL ruidoso_eco (not signed off): 29
passed; failed: record`` (setup +0.0006 ns, hold +0.0610 ns, 178 cells added, none moved). The record
check failed on ``excepted_endpoints: 5808, recorded as 5800``, the diode count of section 13 of the
closure record; every other check passed, slack included, by 0.6 ps.

The finish's worst path ends at ``u_tracker.write_correction`` through the patched cone. The cone's cells
stand together near (2,636, 1,017) um, and the flip-flop at (2,283, 1,270) um. ``eco_133``, an
``sg13g2_o21ai_1``, drives 0.130 pF at 1.26 ns of slew (0.99 ns of delay). Its net has two loads: the
repair's ``sg13g2_buf_8`` 8 um away, which drives the flip-flop, and the antenna diode ``ANTENNA_569`` at
(2,283, 1,221) um, about 550 um away beside the flip-flop. In the edit's routed database the same net
drives the flip-flop's D pin directly, with ``ANTENNA_569`` beside it. The repair put the buffer in front
of the flip-flop, and the diode stayed on the driver's net and keeps the long wire. The repair's estimate before routing was +0.114 ns; the routed finish read 0.113 ns less.

Over the four ECO stages with the present repair, the loss from the repair's estimate to the routed
finish was 0.011, 0.090, 0.065 and 0.113 ns, against a cone margin (ECO_CONE_SETUP_MARGIN) of 0.10 ns
that the setup repair itself did not reach (+0.087 to +0.090 ns before the buffers in series were
removed). A repair that gives a net a new driver or buffer leaves the net's antenna diodes where they
were; removing them from each rerouted net, so that the antenna rounds place them again where the new
wire needs them, is the change that this path asks for. It was not made or tried here.

Rerouted nets without their old diodes
--------------------------------------

Since bb3d2f3 the ECO repair removes the antenna diodes of every net that it routes again, before the
route, so that its antenna rounds place what the new wire needs; the removed diodes are listed in the
report eco_repair_diodes.txt. The repair stage and the finish were run again with bb3d2f3's
flow/eco_repair.tcl on the same copy as the section before (``make eco`` with ECO_BASE pointing at the
guard's by-hand base, eight threads), from the same edit. The repair removed one diode, ``ANTENNA_569``,
the one of that section, and its route needed none again:

.. code-block:: none

   after their removal, estimated   setup WNS slow 0.114 TNS 0.000, hold WNS fast 0.061 TNS 0.000, hold WNS slow 0.104
   cells added or changed           49
   nets routed again                85
   their antenna diodes removed     1
   nets without wires, routed       0
   router violations                0
   antenna nets                     0
   cells added                     184 (limit 250)
   cells moved                       0 (limit 500)
   cells removed                   142
   setup WNS slow                   0.220 ns     0.203 ns      (base, revision; finish)

The finish's setup margin went from +0.001 to +0.203 ns; the routed finish now read 0.089 ns more than the
repair's estimate, where the section before lost 0.113 ns. ``signoff run signoff/ruidoso_eco.toml -j 6``
on it ended ``SIGNOFF FAIL ruidoso_eco (not signed off): 29 passed; failed: record`` in 2,318 s: setup
+0.2027 ns at the slow corner (shift mode +0.935 ns), hold +0.0610 ns in functional mode and +0.0576 ns in
shift mode at the fast corner, 178 cells added as the sign-off counts them, none moved. The record check
failed as in the section before, on ``excepted_endpoints: 5808, recorded as 5800``, since this base is not
the recorded one; every other check passed. The same scripts run in the ECO lane of the next fresh-clone
make signoff.

In the release make
-------------------

The ECO lane of the fresh-clone make signoff of bb3d2f3 (record "Closure of the sign-off misses by
class", section 14) ran the stage on eight threads in 2,222 s. The edit added 138 cells and removed 142,
as in every run on this base. The repair removed one antenna diode (``ANTENNA_537``) from the nets that
it routed again, and its guard routed one net without a wire, ``net34130``, a net of the repair's own:

.. code-block:: none

   before repair                    setup WNS slow -1.439 TNS -31.760, hold WNS fast 0.061 TNS 0.000, hold WNS slow 0.108
   after setup repair, estimated    setup WNS slow 0.076 TNS 0.000, hold WNS fast 0.061 TNS 0.000, hold WNS slow 0.108
   buffers in series removed        47
   after their removal, estimated   setup WNS slow 0.104 TNS 0.000, hold WNS fast 0.061 TNS 0.000, hold WNS slow 0.108
   cells added or changed           43
   nets routed again                76
   their antenna diodes removed     1
   nets without wires, routed       1
   router violations                0
   antenna nets                     0
   cells added                     177 (limit 250)
   cells moved                       0 (limit 500)
   setup WNS slow                   0.113 ns     0.054 ns      (base, revision; finish)

``signoff run signoff/ruidoso_eco.toml -j 7 --record`` ended ``SIGNOFF PASS ruidoso_eco: 29 passed; not
applicable: lock, rebuilt, levels, faults, record`` in 2,463 s: setup +0.0539 ns at the slow corner
(shift mode +1.079 ns), hold +0.0611 ns at the fast corner, clock slew 121.4 ps, 172 cells added as the
sign-off counts them and none moved. The release bars on the same build passed with 30.

Routing took 0.050 ns from the repair's estimate. The finish's worst path ends at
``u_tracker.hw_position[22]`` through the patched cone. On it ``eco_94``, an ``sg13g2_xor2_1`` (the kit's
only size of that gate), drives 0.061 pF at 0.81 ns of slew to three loads 70 to 150 um away; its net has
no antenna diode. The margin is the thinnest figure of the release, and the repair has no larger cell to
give that gate; buffering its net was not tried.
