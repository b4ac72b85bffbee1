.. ============================================================================
.. README.rst : functional ECO revision, the fringe-order patch
.. ============================================================================

==============================
Ruidoso-LCI functional ECO
==============================

1 Design
========

The functional ECO revision, ``ruidoso_eco``, changes the tracker's fringe-order rule and drives record
bit 1 as a jump flag (Ruidoso-LCI distance processor, section 7.1). A correction is made only when the
envelope and the phase disagree by more than 0.6 fringe, it is one fringe at most, and the flag is set
above 1.5 fringes. Every other function, port and register is that of the base revision.

The base revision's RTL, model, bench and scripts stay as they are, so that make still rebuilds the frozen
block. The change is held in this folder as patches against the frozen tree, and ``make eco-tree`` builds
the patched tree in ``build/eco/tree``. The ECO's bench, coverage, mutants and synthesis read their sources
from there, and ``signoff/ruidoso_eco.toml`` judges the revision.

2 Patched tree
==============

``make eco-tree`` runs these steps, and any step that fails stops it:

1. copy ``rtl/``, ``model/``, ``tb/``, ``tests/``, ``scripts/make_cases.py`` and ``design.json`` into
   ``build/eco/tree``;
2. apply every ``eco/*.patch`` there with ``patch -p1 --forward --batch``, so that a reject fails;
3. write every bench case again with the tree's ``scripts/make_cases.py``, which now runs the ECO model;
4. write ``build/eco/tree/ruidoso_eco.json``, the design description of the revision, whose sources,
   bench and case folder all lie in the tree.

A patch that no longer fits stops the build. A copy of ``rtl.patch`` with one context line changed was
rejected at its first hunk, and ``make eco-tree`` stopped with an error.

The patches and what they change are listed below.

=================  ==================================  ==================================================
Patch              File                                Change
=================  ==================================  ==================================================
``rtl.patch``      ``rtl/tracker.sv``                  order rule on S, integer part of P selected from
                                                       three candidates, jump flag flip-flop on record bit 1
``model.patch``    ``model/tracker.py``                revision switch set to the ECO rule
``tests.patch``    ``design.json``, ``tb/run.sh``      run ``fringes`` in the bench's list of runs
                   ``tb/README``                       run ``fringes`` described
                   ``tests/unit/tracker_vectors.py``   disagreements on and beside both limits
=================  ==================================  ==================================================

The fringe-rule bench case (section 5) and the model tests of both rules are part of the base tree,
because their stimulus is the same in both revisions and only the expected records differ. The base tree
holds the base model's records, and the patched tree writes the ECO model's. The base's own list of
bench runs is left as frozen, so the base runs ``fringes`` through ``tb/run.sh fringes`` and the port
comparison only.

3 RTL change
============

The base tracker already keeps the loop's two nets under their own names, with a keep attribute, so that
the physical ECO can find them in the netlist. They are listed below.

==========  =====  ==========================================================================
Net         Width  Base revision
==========  =====  ==========================================================================
``S``       32     ``predecessor + loop_offset``, that is ref - U + 0x8000 in s16.16
``n``       16     ``S[31:16]``, added to the integer part of U to give P
==========  =====  ==========================================================================

The patch keeps the loop S = P[r-1] + A and removes the 16-bit add of n from the loop. The integer part
of U is taken from the loop register, and U[31:16] - 1 and U[31:16] + 1 are formed beside it. They depend
on loop registers alone, so they settle while S is still adding. Two signed compares of S against
constants then select one of the three values, and the integer part of P is that value:

.. code-block:: none

   order_up         = S >  0x0001199A
   order_down       = S < -0x0000199A
   n                = {order_down, order_up | order_down}      (2-bit signed, -1, 0 or +1)
   position_integer = order_up ? U[31:16] + 1 : order_down ? U[31:16] - 1 : U[31:16]
   jump             = S > 0x00020000 or S < -0x00010000

The rule is the same for a locked and an unlocked entry. An unlocked entry acquires through U, which
follows its own E (section 7.1 of the specification), so it needs no wider n than the locked one.

The select is written as an AND-OR of the three candidates on ``order_up``, ``order_down`` and ``~n[0]``.
Written as a case on ``n``, it was merged by synthesis into a single adder of U[31:16] and a +-1 chosen
by ``n``, which put a 16-bit add behind the compares again. The candidates are not registered in the
stage ahead, because their 32 flip-flops would need clock-tree sinks that the routed base does not
have. ``correction`` is ``loop_present & n[0]``. One flip-flop is added, ``record_jump``, in the record
register beside ``record_present``. It is reset with the record register, loads ``loop_present & jump``
when ``loop_valid`` is high, and drives ``rec_data[1]`` in place of the tied spare bit.

The loop was estimated by synthesis of the tracker alone with the flow's synthesis script
(``TRACK_ENTRIES`` 8) and by OpenSTA on the netlist with the slow Liberty and an ideal 8.51 ns clock. The
loop is the path from ``predecessor`` back to ``predecessor``. The loop stage was also synthesized alone,
with its inputs registered and ABC given a delay target of 1 ps so that every structure is mapped for
delay. The results are listed below. The first patch is the one that the physical trial used, with the
16-bit add of n behind the compares.

=================================  ==========  ==========  ==========  ==========
Figure                             Base        First       This        Candidates
                                               patch       patch       registered
=================================  ==========  ==========  ==========  ==========
Tracker, logic cells               4,160       4,245       4,365       4,462
Tracker, loop arrival              4.43 ns     5.25 ns     4.40 ns     4.43 ns
Tracker, cells on the loop         37          47          36          43
Loop stage alone, cells            591         624         724         687
Loop stage alone, loop arrival     4.02 ns     5.14 ns     3.98 ns     3.98 ns
Loop stage alone, cells after S    8           31          8           11
=================================  ==========  ==========  ==========  ==========

Resynthesis restructures and resizes the whole tracker, so the difference of 205 logic cells against the
base is an upper estimate of what the ECO script adds, and it lies within the limit of 250 without
margin for timing repair. The loop stage alone grows by 133 cells. The arrivals are of the mapped
netlist without wires, so they show the depth of the loop and not its routed slack. The physical trial
of the first patch missed setup by 1.722 ns, against a loop that is 0.82 ns longer than the base's here.

4 Physical change
=================

The routed ECO is made by a script on the base revision's final database, which this folder does not hold.
What it must place is listed below.

=====================  ===============================================================================
Item                   ECO revision
=====================  ===============================================================================
New flip-flop          ``u_tracker.record_jump``, scan flip-flop with asynchronous reset
Clock                  the tracker's gated clock, on the record register's leaf with the fewest sinks
                       (5 on the fresh-clone base, 6 after the ECO), which stays within the kit's
                       fanout of 8
Scan chain             chain 5 of ``clk_core`` (``scan_in[5]`` to ``scan_out[5]``), the easternmost
                       strip, which holds the record register
Reset                  the tracker's synchronized ``rst_core_n``, as the record register
Removed                the tie cell on ``rec_data[1]``
Compare logic          ``tracker_order.sv``, mapped alone and bound to the base's final netlist on
                       ``u_tracker.S``, the ``loop_unwrap`` register and the record and history
                       registers
+-1 of U[31:16]        carry and borrow chains from the ``loop_unwrap`` register, off the path through
                       ``S``
Limits                 at most 250 cells added and 500 moved, clock tree and macros as routed
=====================  ===============================================================================

The gates of the patch do not come from the resynthesis of the patched tracker. ABC restructures the
whole loop there, so 51 register inputs differ from the base in 361 gates, where the plan counts about 60.
The order logic of section 3 is held instead in ``tracker_order.sv``, a module whose inputs are the loop
sum S, bits 31 to 26 of its two operands, the integer part of U, the loop stage's present, valid and
direct bits and the outputs of the registers that it feeds, and whose outputs are the integer part of P in both polarities and the next
value of each changed register. ``flow/eco_patch.py`` maps it alone with ABC, keeping only the outputs
in use, and binds it to the base's final netlist (``build/ruidoso/6_final.v``) as follows:

1. a bit of S is taken by its name, and a bit that a repair renamed is the input of the buffer that
   drives its copy in n;
2. every other input is the output of its register, found by the register's name;
3. the readers of a base net that carries the old integer part of P in either polarity, which are the
   base's own clear and enable gates of the three position registers, move to the new logic;
4. a changed register that no such net reaches takes its input from the new logic directly.

The script then simulates the patched base netlist and the ECO's own synthesis of the patched RTL on
16,384 patterns and stops unless every register input and output port agrees. In 72 of the patterns S
lies on a limit of the rule or one LSB beside it. Changing any one limit of ``tracker_order.sv`` by one
LSB stops the script. The edit removes the base gates that the patch leaves without a reader.

The module does not wait for the whole of S. S is the base's sum of ``predecessor`` and ``loop_offset``,
a ripple whose upper bits settle last: on the base of the reset mend, S[26] at 10.6 ns and S[30] and
S[31] at 11.4 ns of the 8.51 ns cycle that starts at the clock's 5.2 ns arrival. The module adds the two
registers' bits 31 to 26 itself, once for each carry into bit 26, and since that carry is S[26] ^
predecessor[26] ^ loop_offset[26], S[26] selects between the two results in the compares' last gate.
The late part of each compare, on S[26:20], and the toggle select and XOR after it are library cells in
the module, placed in the order in which S settles: ABC treats every input as arriving at once, and with
kept nets alone it still put S[30] behind three gates and S[28] behind four 4-input gates. Each
compare's last gate is built three times, so that no copy drives more than six toggle selects. ABC maps
the rest: the compares' parts on S[19:0], the upper sums, the carry and borrow chains of U and the
register selects.

The patch on the base of the fresh-clone build is listed below.

==========================================  ==========================================================
Item                                        Patch
==========================================  ==========================================================
S bits by name, renamed                     22, 10 (found behind the buffers of n)
nets that carry the old P[31:16], cut       14 (bits 16 to 29, inverted polarity)
register inputs moved to the new logic      8 (bits 30 and 31 of the three position registers,
                                            both correction registers)
order logic                                 136 gates
base gates left without a reader            142
==========================================  ==========================================================

The ECO's netlists and layout are written to ``build/ruidoso_eco/``: ``1_synth.v`` from the patched RTL,
and ``6_final.odb``, ``6_final.gds`` and ``6_final.v`` from the ECO script.

5 Bench cases
=============

Every base bench run also runs on the patched tree with the ECO model's expectations. The run
``fringes`` is added to both trees. Its lines follow each other at the full line rate on all four
channels, at 6 to 12 fringes per bin and near 1,000 fringes, with no pixel noise. A disagreement d is made
by moving the envelope of both reflectors of a channel for one line while the phase stays, and the next
line moves it back. The six exact values are set by trimming the reflector's phase until the model gives
that raw value in both revisions. The lines and their outcomes on reflector 0 are listed below (n is the correction in
fringes, J the jump flag).

==============================  ==============  ===========  ===============  =======================
Line                            d (fringes)     Base n       ECO n, J         Then, base / ECO n
==============================  ==============  ===========  ===============  =======================
first line after reset          within 0.5      0            0, 0             (acquisition)
envelope moved, channel 0       +0.55           +1           0, 0             -1 / 0
envelope moved, channel 1       +0.65           +1           +1, 0            -1 / -1
envelope moved, channel 2       +1.3            +1           +1, 0            -1 / -1
envelope moved, channel 3       +0x18000        +2           +1, 0            -2 / -1
envelope moved, channel 0       +1.6            +2           +1, 1            -2 / -1
envelope moved, channel 1       -1.6            -2           -1, 1            +2 / +1
envelope moved, channel 2       -0.55           -1           0, 0             +1 / 0
envelope moved, channel 3       -0x18000        -1           -1, 0            +1 / +1
envelope moved, channel 0       +0x999A         +1           0, 0             -1 / 0
envelope moved, channel 1       +0x999B         +1           +1, 0            -1 / -1
envelope moved, channel 2       -0x999A         -1           0, 0             +1 / 0
envelope moved, channel 3       +0x18001        +2           +1, 1            -2 / -1
fiber jumps +2.4, channel 0     +2.0            +2           +1, 1            0 / +1
fiber jumps -2.3, channel 1     -2.0            -2           -1, 1            0 / -1
fiber jumps +1.7, channel 2     +2.0            +2           +1, 1            0 / +1
fiber jumps -3.2, channel 3     -3.0            -3           -1, 1            0 / -1 and J, then -1
reflector 0 slips +2.4, ch. 2   +2.0            +2           +1, 1            0 / +1
reflector 0 absent, channel 0   none            absent       absent           (reflector 1 on E)
back 200 fringes away           within 0.5      0            0, 0             (acquisition)
reflector 1 absent, channel 1   none            absent       absent
back 150 fringes away           within 0.5      0            0, 0             (acquisition)
core reset, all moved           within 0.5      0            0, 0             (acquisition)
==============================  ==============  ===========  ===============  =======================

Reflector 1 takes its reference from reflector 0, so on every moved envelope its disagreement is reflector
0's correction, and it is corrected by the same amount with no flag. After a fiber jump, that chain carries
the clamped correction of reflector 0 to reflector 1 in the ECO revision, and both close the remaining
fringes one per line. The first line after the core reset finds every entry unlocked with a stale
P_prev, the case of design review finding DR-8.

When reflector 0 alone slips, reflector 1 is moved one fringe the wrong way for one line without the
flag (n = -1), and both are corrected back on the next line, as section 7.1 of the specification states.

At 1.3 fringes both revisions correct by one fringe, because the base rule rounds 1.3 to 1. The limit to
one fringe first differs from the base rule at +1.5 fringes and below -1.5 fringes.

Off-by-one changes of each limit were made by hand in a copy of the patched tree (``ORDER_UP``
0x11999, ``ORDER_DOWN`` -0x1999, ``JUMP_UP`` 0x1FFFF, ``JUMP_DOWN`` -0xFFFF). Each fails the run
``fringes`` at the record of the line that carries that exact value (lines 24, 26, 11 and 19).

The exact limits are also tested below the bench. The model tests hold the rule at each raw value of
section 7.1 of the specification, and the tracker's unit vectors of the patched tree place disagreements
at +-0x999A, +-0x999B, +-0x18000 and +-0x18001.

6 Port comparison
=================

The port comparison takes a run name besides the workload (``tests/compare/run.sh --run NAME``). Over
``workload`` the ECO's ports equal the base's, because no line of that run has a disagreement above 0.5
fringe. Over ``fringes`` they must differ, on ``rec_data`` at the first record of the 0.55 line. This is
the comparison's test on a bad input, and the same run passes with the base RTL against the frozen
revision. ``make eco-compare`` runs both comparisons of the ECO and passes only when the second fails in
``rec_data``. The ECO's final netlist is compared with the patched tree's RTL over both runs
(``tests/compare/run.sh --reference build/eco/tree/rtl --netlist build/ruidoso_eco/6_final.v``). The
results are listed below.

=============================  ============  ==========================================================
Design under test, run         Reference     Result
=============================  ============  ==========================================================
base RTL, ``workload``         cff76ce       COMPARE PASS, 103,024 core cycles, 64 of 64 records
base RTL, ``fringes``          cff76ce       COMPARE PASS, 146,047 core cycles, 128 of 128 records
patched tree, ``workload``     cff76ce       COMPARE PASS, 103,024 core cycles, 64 of 64 records
patched tree, ``fringes``      cff76ce       COMPARE FAIL in ``clk_pix`` cycle 30,971, ``rec_data``
                                             (record 16, the 0.55 line)
ECO final netlist,             patched tree  COMPARE PASS, 103,024 core cycles, 64 of 64 records
``workload``
ECO final netlist,             patched tree  COMPARE PASS, 146,047 core cycles, 128 of 128 records
``fringes``
=============================  ============  ==========================================================

7 Sign-off
==========

``signoff/ruidoso_eco.toml`` includes the locked ECO limits and takes the base configuration's modes,
macros, crossings, scan insertion and allowances, except the constant-output allowance of ``rec_data[1]``,
which is now the jump flag. Its ``[frozen]`` table starts from ``build/ruidoso/6_final.odb`` and keeps the
ports, pins, pin order, outline and clock tree, with the new flip-flop excepted from the clock tree because
it is the one sink that the ECO adds. The exception names it ``u_tracker.record_jump*``, because sign-off
sees the flip-flop as ``u_tracker.record_jump$_DFFE_PN0P_``. Its goals bound the cells added at 250 and moved at 500.

The sources' part of the sign-off was run on the patched tree with ``signoff run
signoff/ruidoso_eco.toml --only lock,design,bench,coverage,mutants``. Its results are listed below. The
mutant survivors lie outside the tracker and are the ones that the base revision's run leaves.

==========  =======  ==========================================================================
Check       Result   Figures
==========  =======  ==========================================================================
lock        PASS     2 of 2 items
design      PASS     14 of 14 items
bench       PASS     16 of 16 items, 11 runs, cycles per line 1,199.6
coverage    PASS     3 of 3 items
mutants     PASS     2 of 2 items, survivors in the resampler, an FFT bank wrapper, the FFT
                     transform, the CORDIC and the history
==========  =======  ==========================================================================

After the loop was restructured to the select of section 3, lock, design and bench were run again and
passed with the same figures, and coverage and mutants were not run again.

In the release build, the fresh-clone make signoff of bb3d2f3 (runs record "Closure of the sign-off
misses by class", section 14), the ECO lane's stage added 177 cells and moved none, and the revision's
sign-off run ended ``SIGNOFF PASS ruidoso_eco: 29 passed; not applicable: lock, rebuilt, levels, faults,
record``. Setup was +0.0539 ns at the slow corner, hold +0.0611 ns at the fast corner and clock slew
121.4 ps, with 172 cells added as the sign-off counts them. The release bars on the same build passed
with 30 (runs record "First trials of the ECO stage", section "In the release make"). The mutant check
there read 97% (29 of 30) and 85% (17 of 20 control), since the bench has the look-ahead run.

Since 3059c46 the ECO stage places each new gate at the mean of its inputs' drivers and its outputs'
readers (since 954e995 a register's output pulls no gate that has other anchors, since it settles at the
start of the cycle), gives a new gate whose readers stand over 100 um away an ``sg13g2_buf_4`` beside it, and
repairs in two rounds, the second on the first's extraction, at a cone setup margin of 0.20 ns. On the
release build's base, run by hand with six flow threads, it buffered 20 nets, added 177 cells (with
antenna diodes), moved none, and the revision's sign-off run ended ``SIGNOFF PASS ruidoso_eco: 30
passed; not applicable: lock, rebuilt, levels, faults``, with setup +0.1134 ns, the base's own worst
(runs record "Towards release 1.0.1", section 5).

In both builds of release 1.0.1 (fresh-clone make signoff of e88c035, runs record "Towards release
1.0.1", sections 7 and 8) the ECO stage added 177 cells (175 as the sign-off counts them, without the
two new antenna diodes), moved none and removed 142, and the revision's sign-off run ended ``SIGNOFF PASS
ruidoso_eco: 29 passed``, with setup +0.0386 ns at the slow corner, hold +0.0615 ns and clock slew
120.5 ps; the release bars passed with 30. Its second repair round had estimated +0.204 ns before
routing, so the +0.10 ns aim is missed on this base: the worst path runs through the base's loop-offset
adder and then the new logic, ``eco_16`` to ``eco_83``, with a fan-out and a long-net buffer on it
(runs/build_a, worst_paths.txt).

In the build of release 1.1 (fresh-clone make signoff of f9972d3, runs record "Towards release 1.1",
section 9) the same ECO stage, on a base with spare cells and a wider history channel, added 174 cells
as the sign-off counts them, moved none, resized none and removed 143, and left every spare cell as it
stood. The revision's sign-off run ended ``SIGNOFF PASS ruidoso_eco: 29 passed``, with setup +0.2109
ns, hold +0.0615 ns and clock slew 130.9 ps, so the +0.10 ns aim is met on that base. The stage itself
did not change, so the margin follows the base's placement.

Before that, on the signed-off base of 64df450, the ECO stage of 7c5e959 added 183 cells and
moved none, and the whole sign-off run of the revision (``signoff run signoff/ruidoso_eco.toml -j 7
--record``) ended ``SIGNOFF PASS ruidoso_eco: 29 passed; not applicable: lock, rebuilt, levels, faults,
record`` (runs record "First trials of the ECO stage", section "Buffers in series"). Its figures are
listed below; the rest of this section is the earlier trial on the first fresh-clone base.

==========  =======  ==========================================================================
Check       Result   Figures
==========  =======  ==========================================================================
slack       PASS     39 of 39 items, setup +0.1255 ns in ``func`` at the slow corner (``shift``
                     +1.010 ns), hold +0.0593 ns at the fast corner in both modes
electrical  PASS     19 of 19 items
clocks      PASS     22 of 22 items, clock slew 126.7 ps at the typical corner
equiv       PASS     6 of 6 items, with ``scan_en`` low
rtl         PASS     7 of 7 items, 418 of 24,290 compare points on 20,000 random cycles
frozen      PASS     6 of 6 items, one clock-tree change allowed (the flag's flip-flop)
goals       PASS     4 of 4 items, cells added 173 (limit 250), moved 0 (limit 500)
mutants     PASS     2 of 2 items, the same survivors as the base revision's run
drc, lvs    PASS     3 of 3 and 13 of 13 items; macros are black boxes, density not checked
==========  =======  ==========================================================================

The sign-off count of cells added leaves out the 10 antenna diodes that the stage's own report counts
(183).

On the ECO stage's database of the first fresh-clone base (182 cells added, none moved), ``slack``,
``electrical``, ``equiv`` and ``frozen`` were run with ``--only``, and ``bench`` again on the patched tree.
``goals`` ran on the database of the first repair, which had 10 cells fewer. Their results are listed
below.

==========  =======  ==========================================================================
Check       Result   Figures
==========  =======  ==========================================================================
bench       PASS     16 of 16 items, cycles per line 1,199.6
equiv       PASS     6 of 6 items, final netlist proved equal to the ECO's synthesis with
                     ``scan_en`` low
frozen      PASS     6 of 6 items, one clock-tree change allowed (the flag's flip-flop), cells
                     added 174, moved 0
goals       PASS     cells added 164 (limit 250) and moved 0 (limit 500) on the first repair;
                     the other two goals need figures of checks that the run left out
electrical  FAIL     17 of 19 items, fanout within 8; ``place30239/X`` at 640.9 fF against
                     600 fF, the base's own pending miss
slack       FAIL     38 of 39 items, setup +0.057 ns in ``func`` at the slow corner, hold
                     +0.052 ns at the fast corner; shift-mode hold -0.051 ns from
                     ``scan_in[3]``, the base's own pending miss at the same chain head
==========  =======  ==========================================================================

The sign-off count of cells added leaves out the 8 antenna diodes that the stage's own report counts
(182). ``structure`` passed on the first repair's database (7 of 7 items). The scan shift simulation on the revision's database passed (``SCAN PASS chains=8``, chain 5 at
1,062 flip-flops).

Not run on that earlier revision: lock, design, coverage, mutants, gate simulation, size, rtl,
crossings, the layout and deck checks, power, IR drop, the remaining timing checks and idle power.

8 Review of the plan
====================

The plan was reviewed before the patch was written. Each finding and what was done with it is listed
below.

========  ========  ==================================================================  ==========================================
ID        Severity  Outcome                                                             Test
========  ========  ==================================================================  ==========================================
R-ECO-1   high      Applied in the base flow. The floorplan stage holds the 48 nets     ``flow/eco_patch.py`` stops unless it
                    dont-touch while it removes synthesis buffers, and the later        finds all 32 bits of S; the floorplan
                    repairs rename 10 bits of S (fresh-clone build). The ECO patch      stage fails unless it finds all 48 nets.
                    takes such a bit as the input of the buffer that drives its copy
                    in n (section 4).
R-ECO-2   medium    Behaviour stated in section 7.1 of the specification, and the       Model test of a single reflector's slip;
                    chain keeps the ECO's own P[r-1] (see below).                       run ``fringes``, channel 2 slip.
R-ECO-3   medium    Firmware rule in the interface specification, section 6.3, and      Model test of a far envelope move with and
                    the hazard stated in section 7.1. No RTL change.                    without an absent line; run ``fringes``,
                                                                                        absent peaks back far away.
R-ECO-4   low       Speed limit of 1.5 fringes per line stated in section 7.1 and in    Model test at +-1.4 and +-1.7 fringes per
                    the interface specification.                                        line.
R-ECO-5   low       For the ECO script, which writes the chain report of its netlist    Scan shift simulation on the ECO's
                    with chain 5 at 1,062 flip-flops and ``record_jump`` in place.      final database: SCAN PASS chains=8.
R-ECO-6   low       Both sentences corrected.                                           None.
========  ========  ==================================================================  ==========================================

The fix proposed for R-ECO-2, to chain the base rule's position of reflector r-1 into reflector r, was
not taken because it fails on the commoner case. When both reflectors of a line share a disagreement of
0.55 fringe, the ECO leaves reflector 0 in place, but reflector 1 would be judged against the base rule's
P[0] = U[0] + 1, see d = 1.0 and be moved by one fringe, so that the two records of one fiber disagree by a
fringe. The same happens for every shared disagreement that the ECO limits or leaves alone. With the
ECO's own P[r-1] in the chain, a shared disagreement moves every reflector alike, and only a single
reflector's slip of more than 1.5 fringes costs its successor one line.

The register-driven procedure of R-ECO-3 is not run at the ports, because the testbench has no action
that writes a new window in the middle of a run. It rests on the absent-peak path, which the run
``fringes`` covers at the ports.
