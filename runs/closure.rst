.. ============================================================================
.. closure.rst : run record, closure of the sign-off misses by class
.. ============================================================================

Closure of the sign-off misses by class
=======================================

The routed block of the frozen RTL (runs record "Routed block of the frozen RTL") missed sign-off in
shift-mode timing, electrical limits, clock slew and idle power. This record gives the cause found for
each class, the flow change made for it, and the trial that judged the changes at placement, the clock
tree and global route, and the fresh-clone build and sign-off run that followed them (section 8). The
misses left by that build were fixed in the repair stage after routing (section 9), and a second
fresh-clone build judged the result (section 10).

1 Shift mode in the flow
------------------------

The flow read the functional constraints with ``scan_en`` freed and ``scan_mode`` held at 0, and those
constraints cut every path from ``scan_in``. No repair stage ever saw the hold of a path from a scan
input, and the sign-off run found ``scan_in[3]`` into ``u_fft_bank_1_2.dout[26]`` at -0.253 ns. Nor did
any stage see the reset bypass of the synchronizers, which only exists with ``scan_mode`` high, and the
net from the ``scan_mode`` pin into the gates' test enables was never repaired, because
``repair_design`` passes over a net held by case analysis (3.36 ns of slew against 2.51 ns).

The flow now reads ``constraints/flow.sdc``: the functional clocks with ``scan_en`` and ``scan_mode``
free and timed from the core clock's mean arrival, the scan ports cut for setup only, so that their
hold is timed, and the reset pins bounded as in both sign-off modes, which with ``scan_mode`` free
covers the bypass too. Every stage summary gives the hold of the shift paths (into the scan inputs and
out at the scan ports) at both corners.

2 Reset pins in shift mode
--------------------------

``rst_core_n`` reaches data pins of ``u_axi_regs`` such as ``cfg_window[58]`` in shift mode through
``u_core_ready``, the synchronizer that brings the core's reset state into ``clk_axi``. Its output
``core_ready`` is a status input of the AXI slave (``write_error``, ``read_error`` and STATUS), and in
scan mode the bypass passes the pin straight to it. That is not a fault: in capture the pin then
controls the status bit directly, and in shift no flip-flop takes its functional input. No structure
was changed.

The shift mode was to time the reset pins as inputs of their domain under the 20 ns port budget. That
was tried on the routed block of cff76ce: each pin got an input delay for every domain that it
reaches, and the paths launched for one domain and captured in another were first cut. The sign-off's
``constrained`` check then failed: ``clk_core to clk_pix ... no bound on the paths to
u_pix_capture.chan_q[0]$_DFF_PN0_/RESET_B``, since a crossing must keep a bound. Bounding those paths
by one shift period instead failed the ``sdc`` check, ``set_max_delay: 50 (at most 8)``, because the
specification allows no set_max_delay above 8 ns. ``rst_core_n`` reaches the core, AXI and pixel
domains, and ``rst_pix_n`` the pixel and core domains, so their paths into an unrelated clock can only
be bounded from the pin, and a bound of at most 8 ns can't hold a path that starts 20 ns into the period.
The reset pins therefore keep the 8 ns bound in shift mode, with the reason in the SDC, and the flow
now meets that bound on the bypass. With the input-delay form the routed block of cff76ce had read
+20.662 ns of recovery and +1.121 ns of setup in shift mode, so the two shift rows would only have gone
because the constraint changed; they stay until the layout meets the 8 ns bound.

3 Electrical limits
-------------------

The misses of the routed block of cff76ce started in three places:

- the ``scan_mode`` net into the FFT gates' test enables, which no repair stage saw (section 1);
- memory input pins (0.60 ns at the slow corner) driven from logic up to several hundred um away, whose
  routed nets run along the pin edge and around the halo and read up to 1.09 ns once extracted, where
  the placement estimate had them within the limit;
- capture-register outputs (``sg13g2_sdfrbpq_1``) that drive their unit across the block from the
  channel, up to 349 fF against 300 fF.

``flow/detail_place.tcl`` now puts a ``sg13g2_buf_2`` in the rows in front of every memory input pin
whose driver stands more than 60 um away (602 pins in the trial) and a ``sg13g2_buf_4`` beside every
capture register whose output spans more than 300 um (413), and repairs slew and capacitance with 20%
margins at placement, after the tree and at global route (10% before). The repair after routing runs
twice, each time on a fresh extraction, so that the nets that the first round changed are judged on
their own extraction; a round that changes nothing leaves the routing as it is.

4 Clock slew
------------

Read at the typical corner with ``flow/clock_slew.tcl`` on the routed block of cff76ce, the sinks gave
the sign-off's own figure (0.465 ns at ``g_cal[1].u_cal.u_sram.read_pending``, 33 of 7,126 pins over
0.150 ns), and the tree's own cells 41 pins over, worst 1.294 ns at the first buffer behind the
``g_cal[0]`` gate, 1,018 um from the gate.

- Each wrapper's ``read_pending`` register runs on its macro's own clock in the RTL, so it now joins
  the macro's leaf of the memory tree.
- Each clock gate drives a ``sg13g2_buf_16`` beside it, after the tree is built. Placed ahead of the
  tree builder's run, such a buffer made it hang 32 registers of ``g_cal[0]`` on one balance buffer
  (``FLOW FAIL: clock net delaynet_285_clk_core drives 32 pins``).
- A clock pin more than 500 um from its driver gets a buffer beside it. On the trial's tree the
  placement estimate put ``u_fifo_rd_rst.stage2`` 992 um from its leaf at 0.273 ns.

The flow now reports the worst clock-pin slew at the typical corner after the tree and after the
finish, for the sinks and for the tree's own cells. On the trial's tree before the far-sink buffers,
the estimate gave 5 sinks over the limit (19 on the tree of cff76ce, same estimate).

5 Idle power
------------

The split of idle power by network (runs record "Idle power split by network") put 5.94 of the
8.89 mW in the free clock network: the ``clk_axi`` tree 1.70 mW, the core clock's trunk and gates
1.43 mW, the balance chains 1.14 mW, the memory tree 1.03 mW and the ``clk_pix`` tree 0.64 mW, mostly in
``sg13g2_buf_16``. The changes, in ``flow/cts.tcl``:

- the free part of every tree (roots to gates, all of ``clk_axi`` and ``clk_pix``) is made of
  ``sg13g2_buf_8`` after the tree is built (204 buffers in the trial);
- each balance chain keeps its last link and any link that drives more than 60 um of wire, and the
  others give way to delay cells of the same delay at the slow corner, ``sg13g2_dlygate4sd3_1``
  (0.594 ns each) and then ``sg13g2_dlygate4sd1_1`` (0.197 to 0.263 ns);
- the memory and ``clk_axi`` root delays are one ``sg13g2_buf_4`` that drives the tree, then delay
  cells while a whole one fits, then buffers (6 and 7 cells in the trial, against 14 and 24 buffers).

6 Routing margin
----------------

The global route of 79da748 at Metal3 0.20 and Metal5 0.10 overflowed by 99 in 78 gcells, all between
x 400 and 600 um and y 1,400 and 1,600 um: horizontal, over the pin rows of both calibration macros of
the upper pair (``g_cal[2]`` mirrored at y 1,224.7 to 1,416.1 um, ``g_cal[3]`` at 1,538.5 to
1,729.8 um) and in the middle of their channel, with 29 of the 99 in gcells of no horizontal capacity
just inside the macro edge. The channel's mouth at x 795 um held none. The cause is the pin density
of two facing 64-bit macros in a 122 um channel, not logic at the mouth, so no blockage was added there,
and the adjustments stay at Metal3 0.10 and Metal5 0.05.

In the fresh-clone build the detailed router took eight iterations from 26,217 violations after the
first to none after the eighth, then three rounds of antenna repair, each routed again (2,945, 744 and
79 violations after their first iteration, none at their end), 2,651 s in all on eight threads
(2,379 s for the routed block of cff76ce).

7 Trial
-------

The trial ran the flow files of this change on the frozen RTL (cff76ce) from an empty build folder to
global route, on eight threads, in a worktree. The far-sink buffers and the typical-corner report came
after it and were first run in the fresh-clone build.

=======================  ========  ========  =========  ===========  ================================
Stage                    WNS (ns)  TNS (ns)  Hold (ns)  Shift hold   Other
=======================  ========  ========  =========  ===========  ================================
placement, cff76ce flow  +0.324    0.000     -0.177     n/a          area 1.025 mm2
placement                +0.162    0.000     -0.190     +0.162       area 1.038 mm2
clock tree, cff76ce      +0.168    0.000     +0.041     n/a          125 chain links
clock tree               +0.162    0.000     +0.042     +0.042       25 links, 15 delay cells
global route, cff76ce    -0.451    -0.762    +0.025     n/a          overflow 0
global route             +0.079    0.000     -0.276     -0.268       overflow 0, area 1.139 mm2
=======================  ========  ========  =========  ===========  ================================

Hold and shift hold are at the fast corner, at placement on ideal clocks. Global route left hold misses
of -1.595 ns in all at the fast corner, worst inside the FFT transform (``upper_re`` and ``req_din`` into
``req_din``), where global-route parasitics put the capture clock 0.6 ns later than the placement
estimate of the same tree; the repair after routing allows setup losses to fix hold, which global
route's repair does not.

8 Fresh-clone build and sign-off
--------------------------------

``make signoff`` was started in a fresh clone of 7c96fd5 on a build folder of its own, eight threads.
Its build step was stopped 612 s in, inside the clock tree, by a kill meant for the trial's own make,
whose command line it shared. The same invocation went on: its sign-off step failed for want of a
database, and the clock-leaf step's target rebuilt the tree and everything after it from the same
files. The finish stage then stopped on its check of the tracker's loop nets (``FLOW FAIL: 38 of the
tracker's 48 loop nets are left for the ECO``): the repairs after the floorplan rename some of them.
That check became a summary line (ccc5d99), the clone was brought to ccc5d99, which changes nothing
else that a base stage reads, and ``make signoff`` was run again there: the build step reran only the
finish and the GDS, and every sign-off and own-check step ran in full.

=======================  =========  ========  ========  =========  ===========  =============================
Stage                    Time (s)   WNS (ns)  TNS (ns)  Hold (ns)  Shift hold   Other
=======================  =========  ========  ========  =========  ===========  =============================
synthesis                89         n/a       n/a       n/a        n/a          56,484 logic cells
placement                335        +0.162    0.000     -0.190     +0.162       area 1.038 mm2
clock tree               711        +0.162    0.000     +0.042     +0.042       17 far-sink buffers
global route             1,330      +0.105    0.000     +0.039     +0.049       overflow 0, 377 diodes
detailed route           2,651      -0.113    -0.182    -0.069     n/a          0 violations, 519 diodes
repair, first round      927        +0.169    0.000     +0.059     n/a          48 cells, 93 nets
repair, second round     958        +0.169    0.000     +0.060     n/a          4 cells, 8 nets
finish                   182        +0.160    0.000     +0.060     +0.060       52.3%, area 1.141 mm2
sign-off                            +0.160    0.000     -0.052     -0.052       DRC and LVS pass
=======================  =========  ========  ========  =========  ===========  =============================

The detailed-route row is the first round's fresh extraction, and each repair row the extraction that
the next step read. The finish stage's typical-corner report read 9 sinks over 150 ps, worst 0.294 ns
at ``u_fft_engine.u_transform.req_din[7]``, and its electrical report one capacitance and two fanout
pins over (the two capture-net buffers drive 9 loads; the sign-off's fanout count passes them).

The sign-off command (``signoff run signoff/ruidoso.toml -j 8 --record``) ended ``SIGNOFF FAIL ruidoso
(not signed off): 25 passed; failed: slack, electrical; open: clocks``. Against the routed block of
cff76ce:

=============================  ====================================  ====================================
Item                           Routed block of cff76ce               Fresh-clone build
=============================  ====================================  ====================================
setup, functional, slow        +0.282 ns                             +0.160 ns
setup and recovery, shift      -0.522 and -0.629 ns                  met (rows stale, removed)
hold, shift                    -0.253 ns, 3 endpoints                -0.052 ns at fast, 1 endpoint
slew                           23 pins at slow                       none
capacitance                    18 pins at slow                       1 pin, 640.9 fF against 600 fF
clock slew, typical            464.72 ps, 33 pins                    294.35 ps, 7 pins
die area                       n/a                                   4,827,900 um2 (at most 4,830,000)
DRC, LVS, IR, power, rtl       pass                                  pass
=============================  ====================================  ====================================

The two rows of the pending list for setup and recovery in shift mode failed as stale and are removed.
The three misses left are on the pending list with their causes: the shift-mode hold at one chain head
whose capture branch is clocked 0.3 ns after the mean arrival that the port budget counts from, where
the flow's extraction read +0.060 ns, exactly its repair margin; one net that the second repair round
routed again and that only the finish's extraction judged; and one leaf of the FFT engine's gated tree
whose buffer stands about 300 um from all seven of its sinks, below the 500 um at which the flow gives a
sink a buffer of its own. Each needs another pass through the flow, which this session did not run.

9 Repair rounds after routing
-----------------------------

The three misses of section 8 were traced on its routed databases, and each was fixed in the repair
stage after routing (d19409a, addad11). The stages before it are unchanged, so the trial ran the new
stage by hand on the fresh-clone build's routed database of section 8, eight threads, and its finish
was judged by ``signoff run signoff/ruidoso.toml --only slack,electrical,clocks``.

Shift-mode hold. The flow read +0.060 ns where the sign-off read -0.052 ns, on the same extraction. The
port budgets count from the registers' mean clock arrival, and ``at_mean_arrival`` picks its reference
pin when the SDC is read. The flow read the SDC with the database, on placement estimates, and the
extraction afterwards, so the pin it chose stood about 0.1 ns from the extracted mean. The sign-off
reads the SPEF, then the SDC, then the SPEF again. With that order, an OpenROAD session on the final
database of section 8 gave the sign-off's figure exactly::

    Startpoint: scan_in[3] (input port clocked by clk_core)
    Endpoint: u_fft_engine.u_fft_bank_1_2.dout[26]$_DFFE_PP_
                                 -0.052   slack (VIOLATED)

``read_corner_spefs`` now reads the flow SDC again between two readings of the SPEF. The late capture
branch named in section 8 is real but was not the cause of the difference. At the routed database the
repair now reads hold -0.201 ns at the fast corner (it read -0.069 ns before) and mends it.

Clock slew. The seven sinks over 150 ps hang on ``clkbuf_leaf_244_u_fft_engine.gclk``, a buf_16 at
y = 174 um whose sinks lie at y = 421 to 433 um. Its net was routed around the FFT macros between
them: 0.319 pF of wire, against 0.148 pF for a neighbouring leaf with sinks 420 um from its buffer.
Many leaf buffers of the gated trees stand 350 to 490 um from their sinks' centre, already in the tree
stage's database. Each round of repair now runs ``flow/clock_slew.tcl`` at the typical corner on its
input and lists the drivers of clock pins within 10 ps of the limit. A listed driver more than 100 um
from the centre of its sinks is placed there, and one nearer gets a buf_16. In the first round this
moved two leaf buffers and gave two memory-tree buffers a buf_16, and the next round's report read
0.123 ns worst and no pin over.

Capacitance. ``place30239/X`` (buf_2) drives one buf_1 1,180 um away. On the second round's
extraction its net read 593 fF against the 600 fF limit, and 636 fF after the third round had routed a
neighbour again. ``repair_design`` found 17 capacitance violations within its margin in each later round
and left them as they were, since it rebuilds a net on its own wire estimate. A round now gives every
driver within ``ECO_CAP_MARGIN`` (10%) of its limit on the slow extraction the next larger cell of its
kind, before the parasitics are read. The resizer refuses a cell swapped under it once it holds
parasitics (EST-0104), which is why these swaps and the clock moves come first. The stage runs three
rounds instead of two.

The table gives the trial's rounds and finish, with d19409a, which has the SDC order and the clock
rule but not the drivers' resizing.

=======================  =========  ==============  ==============  ===========  ==========================
Step                     Time (s)   Setup WNS (ns)  Hold WNS (ns)   Shift hold   Other
=======================  =========  ==============  ==============  ===========  ==========================
routed, extracted                   -0.113          -0.201          n/a          SDC read after the SPEF
first round              1,032      +0.165          +0.020          n/a          62 cells, 2 clock moves
second round             1,080      +0.185          +0.060          n/a          2 cells
third round              974        +0.180          +0.059          n/a          1 cell
finish                   246        +0.180          +0.059          +0.059       clock slew 0.123 ns
sign-off, three groups              +0.180          +0.059          met          636.2 fF at place30239/X
=======================  =========  ==============  ==============  ===========  ==========================

Each round's figures are those of the extraction that the next step read. The sign-off run ended
``SIGNOFF FAIL ruidoso (not signed off)``: slack and clocks failed only on their stale pending rows
(shift hold and clock slew are met), and electrical was open on the capacitance pin. The drivers'
resizing (addad11) was then run as one more round on the second round's database: it resized 16
drivers, routed 38 nets again with no violation, and on its extraction ``repair_design``'s report held
no capacitance violation, worst 0.29 of 0.30 pF at ``u_history.write_unwrap[30]``. That round was not
taken to a finish or a sign-off run. A driver that the last round's detailed route brings over its
limit is still judged only by the finish and the sign-off.

10 Second fresh-clone build and sign-off
----------------------------------------

``make signoff`` was started in a fresh clone of 64df450 on an empty build folder of its own, eight
threads, and ran without interruption. A first clone of d19409a was stopped in its detailed route, and
one of addad11 in its clock tree, once the trial of section 9 had shown the capacitance miss and the
stale rows of the pending list. Global routing took 1,729 s against 1,330 s in section 8 and ended at
+0.063 ns of setup against +0.105 ns. No script that the stages up to global routing run changed in
what it does, and the tree stage's summary equals that of section 8 line for line, so global routing at
a fixed thread count of eight did not repeat its result. The routed database therefore differs from
that of section 8 and of the trial. Other runs shared the machine during both builds, and the cause was
not looked into further.

=======================  =========  ========  ========  =========  ===========  =============================
Stage                    Time (s)   WNS (ns)  TNS (ns)  Hold (ns)  Shift hold   Other
=======================  =========  ========  ========  =========  ===========  =============================
synthesis                103        n/a       n/a       n/a        n/a          56,484 logic cells
placement                344        +0.162    0.000     -0.190     +0.162       area 1.038 mm2
clock tree               787        +0.162    0.000     +0.042     +0.042       17 far-sink buffers
global route             1,729      +0.063    0.000     +0.043     +0.050       overflow 0, 417 diodes
detailed route           2,689      -0.295    -0.560    +0.004     n/a          0 violations, 570 diodes
repair, first round      1,260      -0.348    -0.348    +0.061     n/a          66 cells, 133 nets
repair, second round     1,169      +0.099    0.000     +0.061     n/a          7 cells, 13 nets
repair, third round      740        +0.149    0.000     +0.062     n/a          2 cells, 5 nets
finish                   324        +0.149    0.000     +0.062     +0.062       52.3%, area 1.141 mm2
=======================  =========  ========  ========  =========  ===========  =============================

The detailed-route row is the first round's extraction, read with the SDC after the SPEF, and each
repair row the extraction that the next step read. Each round's time includes its extraction. The first
round moved one clock leaf buffer to the centre of its sinks and gave two clock drivers a buf_16 (12
clock pins had read over 150 ps on the routed database, worst 0.244 ns), and gave 25 drivers near their
capacitance limit a larger cell. The second round resized 4 more drivers and the third none. The
finish's typical-corner report read the worst clock pin at 0.127 ns and none over the limit, and its
electrical report listed no slew, capacitance or fanout violation.

The sign-off command (``signoff run signoff/ruidoso.toml -j 8 --record``, 66 minutes) ended
``SIGNOFF PASS ruidoso: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``,
with setup +0.1485 ns and hold +0.0617 ns, DRC, LVS, IR, power, equivalence, the rtl comparison,
gate-level simulation, coverage, mutants and the die-area goal among the passes. Its figures renewed
runs/signoff.csv. The make went on to the project's own checks and was stopped, when the machine's
session ended, inside the idle-power step. The steps that it had finished passed, and the five that it
had not reached were run afterwards in the same clone on the same build, with the commands of its
scripts/signoff.sh:

=================  =======  =========================================================================
Step               Result   Figures
=================  =======  =========================================================================
clock-leaf         pass     62 record flip-flops on 14 leaves, fewest sinks 2
scan-shift         pass     8 chains, 0 errors
compare-rtl        pass     103,024 core cycles, 64 of 64 records
compare-gates      pass     final netlist, 103,024 core cycles, 64 of 64 records
idle-power         pass     12.12% of full load (6.830 of 56.344 mW), run afterwards
port-clock         pass     run afterwards
topmetal2          pass     0 TopMetal2 shapes, run afterwards
four-state         pass     1,770 samples of 8 control outputs, 0 unknown, run afterwards
floorplan          pass     run afterwards
=================  =======  =========================================================================

The final netlist was also compared with the frozen RTL over the fringe-rule run, from the main
checkout's comparison script (COMPARE PASS, 146,047 core cycles, 128 of 128 records).

The release bars were later run on a copy of this build from a clone of e107fc9 (``signoff run
signoff/ruidoso.toml -j 7 --release``). The record check compared the figures with those of the run
above and passed, and the run ended ``SIGNOFF PASS ruidoso: 29 passed; not applicable: lock, frozen,
rebuilt, levels, faults``.

11 Third fresh-clone build
--------------------------

``make signoff`` was started in a fresh clone of 21bfedb on an empty build folder of its own, eight
threads. The base stages' scripts and settings are those of 64df450 (only ECO scripts and documents
changed between them), so it repeats section 10's build. An ECO trial on seven threads shared the
machine for its first hour, and a sign-off run on seven jobs for most of the rest, so the stages took
longer than in section 10.

=======================  =========  ========  ========  =========  ===========  =============================
Stage                    Time (s)   WNS (ns)  TNS (ns)  Hold (ns)  Shift hold   Other
=======================  =========  ========  ========  =========  ===========  =============================
synthesis                114        n/a       n/a       n/a        n/a          netlist equal to section 10's
placement                375        +0.162    0.000     -0.190     +0.162       area 1.038 mm2
clock tree               960        +0.162    0.000     +0.042     +0.042       summary equal to section 10's
global route             1,782      +0.063    0.000     +0.043     +0.050       overflow 0, 417 diodes
detailed route           3,230      -0.223    -0.430    +0.021     n/a          0 violations, 584 diodes
repair, first round      2,169      +0.119    0.000     +0.060     n/a          76 cells, 146 nets
repair, second round     1,215      +0.119    0.000     +0.060     n/a          3 cells, 6 nets
repair, third round      1,205      +0.119    0.000     +0.060     n/a          1 cell, 2 nets
finish                   273        +0.120    0.000     +0.060     +0.060       52.3%, area 1.141 mm2
=======================  =========  ========  ========  =========  ===========  =============================

The stage summaries up to global routing equal those of section 10 line for line, global routing
included (+0.063 ns in both). Detailed routing then diverged: 584 diodes against 570 and -0.223 ns
against -0.295 ns at its extraction. Section 10's difference at global routing, against section 8, was
not seen again here. The first repair round moved one clock leaf buffer, resized two clock drivers and
24 drivers near their capacitance limit, and the finish's typical-corner report read the worst clock
pin at 0.123 ns.

The finish's electrical report lists one pin, ``fanout34082/X`` at a fanout of 9 against 8. The third
round inserted that buffer for a fanout miss, and its antenna repair then added a diode to the buffer's
net. The flow's report counts the diode as a load, and the sign-off command does not ("antenna diodes
count as capacitance, and not as fanout"). The repair rounds' fanout repairs may answer diodes in the
same way (7, 2 and 1 nets in the three rounds), which was not looked into.

The sign-off command (``signoff run signoff/ruidoso.toml -j 8 --record``, 55 minutes) ended ``SIGNOFF
PASS ruidoso: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record``, with setup
+0.1199 ns (shift mode +1.098 ns) and hold +0.0601 ns in both modes, and clock slew 123.2 ps. The
make then ran every own check of the base without interruption:

=================  =======  =========================================================================
Step               Result   Figures
=================  =======  =========================================================================
build              pass     11,519 s to GDS and layout picture
signoff            pass     3,290 s
clock-leaf         pass     62 record flip-flops on 14 leaves, fewest sinks 2
scan-shift         pass     8 chains, 0 errors
compare-rtl        pass     103,024 core cycles, 64 of 64 records
compare-gates      pass     final netlist, 103,024 core cycles, 64 of 64 records
idle-power         pass     12.10% of full load (6.817 mW idle)
port-clock         pass
topmetal2          pass
four-state         pass
floorplan          pass
=================  =======  =========================================================================

The make was then stopped by its process group in the ECO step, which at 21bfedb still ran the cone
repair with buffers in series (the earlier ECO record gives the cause); the ECO revision of this build
was not made. Its --record figures were not committed, since the ECO revision and the release bars were
judged on the build of section 10. They differ from section 10's by 0.029 ns of setup, 0.0016 ns of hold
and 0.01% of cell area.

12 Fourth fresh-clone build: a slew miss that the repair rounds left
--------------------------------------------------------------------

``make signoff`` was started in a fresh clone of 52be66c on an empty build folder of its own, eight
threads, to build and judge both revisions in one pass with the two-lane scripts/signoff.sh. The base
stages' scripts and settings are those of 64df450. Apart from a density-rule run on four threads in its
first hour (record "Density rules on the final GDS"), the machine ran nothing else until the lanes.

=======================  =========  ========  ========  =========  ===========  =============================
Stage                    Time (s)   WNS (ns)  TNS (ns)  Hold (ns)  Shift hold   Other
=======================  =========  ========  ========  =========  ===========  =============================
synthesis                122        n/a       n/a       n/a        n/a          netlist equal to section 10's
placement                403        +0.162    0.000     -0.190     +0.162       summary equal to section 10's
clock tree               948        +0.162    0.000     +0.042     +0.042       summary equal to section 10's
global route             1,789      +0.063    0.000     +0.043     +0.050       summary equal to section 10's
detailed route           2,623      -0.182    -0.308    +0.019     n/a          0 violations, 532 diodes
repair, first round      1,180      +0.089    0.000     +0.061     n/a          68 cells, 139 nets
repair, second round     1,193      +0.199    0.000     +0.061     n/a          6 cells, 13 nets
repair, third round      1,131      +0.199    0.000     +0.061     n/a          4 cells, 7 nets
finish                   259        +0.199    0.000     +0.059     +0.059       52.3%, area 1.141 mm2
=======================  =========  ========  ========  =========  ===========  =============================

The detailed route's figures are those of its extraction at the start of the first round; each round's
figures are those of the extraction that the next round (or the finish) read. The summaries up to global
routing equal those of section 10 line for line; detailed routing diverged for the third time (532
diodes, against 570 and 584). The build took 9,849 s to GDS and layout picture.

The sign-off command (``signoff run signoff/ruidoso.toml -j 7 --record``, 56 minutes, beside the ECO
lane) ended ``SIGNOFF FAIL ruidoso (not signed off): 27 passed; failed: electrical; not applicable:
lock, frozen, rebuilt, levels, faults, record``:

.. code-block:: none

   FAIL  electrical   17 of 19 items passed, 275 s
         fail slew/func/slow_1p08V_125C: 4 pins over; worst ANTENNA_540/A 3.034 ns (at most 2.507),
              u_history.write_unwrap[27]$_SDFFCE_PN0P_/D 3.034 ns (at most 2.507)
         fail slew/shift/slow_1p08V_125C: (the same four pins)

Setup +0.1988 ns and hold +0.0586 ns passed; every other check passed. The four pins are one net,
``_022160_``: an ``sg13g2_o21ai_1`` at (2,702, 1,474) um drives the D pin of
``u_history.write_unwrap[27]`` and two antenna diodes at (2,688, 1,179) um, about 300 um south. The
first round's report did not list it; the second and third rounds' reports read it at 2.83 and 2.92 ns
against 2.51 ns. In both rounds repair_design counted two slew misses; it resized one cell in the
second and inserted two buffers on three nets in the third, none of them on this net, whose driver
(sg13g2_o21ai has no larger size) and wiring stayed as they were. The finish read 3.03 ns. So
repair_design builds a slew fix on its own estimate of the wire, as the capacitance misses of section 9
showed, and the net's estimate did not miss. The rounds' result is judged only by the finish and the
sign-off run (README, open items); this is the case that the open item described.

The make went on with both lanes. Every own check of the base passed:

=================  =======  =========================================================================
Step               Result   Figures
=================  =======  =========================================================================
build              pass     9,849 s to GDS and layout picture
signoff            FAIL     3,347 s, electrical (above)
clock-leaf         pass     62 record flip-flops on 14 leaves, fewest sinks 2
scan-shift         pass     8 chains
compare-rtl        pass     103,024 core cycles, 64 of 64 records
compare-gates      pass     final netlist, 103,024 core cycles, 64 of 64 records
base-fringes       pass     final netlist, fringe-rule run, 146,047 core cycles, 128 of 128 records
idle-power         pass     12.12% of full load (6.828 mW idle)
port-clock         pass
topmetal2          pass
four-state         pass     1,770 samples of 8 control outputs, 0 unknown
floorplan          pass
=================  =======  =========================================================================

Repair of slew on the extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

flow/route_repair.tcl now treats a slew miss as it already treated a capacitance miss: before the
parasitics are estimated, the driver of each signal net that has a pin within ECO_SLEW_MARGIN (10%) of
its slew limit on the slow extraction gets the next larger cell of its kind or, where its kind has
none, an ``sg13g2_buf_4`` (SLEW_REPAIR_BUFFER) at its own place, which takes over all of the net's loads.
A net driven by a port or a macro is counted as left. The stage summary gives the three counts.

It was tried by hand on a copy of this build: the third round alone, with the new script, on the second
round's database, then the finish and the GDS (the make's stamps would have rerun all three rounds).
The round resized one driver (of a history macro's data pin at 0.578 ns against 0.595 ns) and buffered
one (``_022160_``), then routed 11 nets again with no violation. The finish read setup +0.199 ns, hold
+0.061 ns, and its electrical report lists no slew pin; its only entry is the flow's fanout count of
``capturenet31205/X`` (4 loads and 16 antenna diodes, which sign-off does not count as fanout).

The sign-off run of that trial (``signoff run signoff/ruidoso.toml -j 7`` with an output folder of
its own and no --record, 49 minutes beside the make's ECO lane) passed every check, the record check
against section 10's figures included:

.. code-block:: none

   PASS  electrical   19 of 19 items passed, 236 s
   PASS  slack        39 of 39 items passed, 240 s
   PASS  routing      6 of 6 items passed, 759 s
   PASS  lvs          13 of 13 items passed, 1224 s
   PASS  drc          3 of 3 items passed, 2905 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ruidoso: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Setup +0.1988 ns and hold +0.0606 ns. This build's last round was run by hand, so it stands for no
release; it shows that the new section mends the miss on the failing build without a new one.

The ECO lane of the same make
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beside the base lane, the make ran the ECO stage on the failing base (2,731 s on eight threads: edit
1,062 s, repair 1,163 s, finish 288 s). The edit added 138 cells and removed 142 dead ones; the cone's
setup repair brought the estimate from -1.387 to -0.024 ns, the removal of 38 buffers in series and
the sizing after it to +0.077 ns. The finish read setup +0.088 ns and hold +0.059 ns; 179 cells added
and none moved. The ECO's sign-off run (``signoff run signoff/ruidoso_eco.toml -j 7 --record``,
54 minutes) ended ``SIGNOFF FAIL ruidoso_eco (not signed off): 25 passed; failed: routing, lvs,
parasitics, electrical``:

.. code-block:: none

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 77022 loaded nets have no or partial parasitics (unrouted or open?): net34118
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 4 pins over; worst ANTENNA_540/A 2.719 ns (at most 2.507)
   FAIL  routing      5 of 6 items passed
         fail opens: 1 of 77077 signal nets open: net34118 (rebuffer34127/X on Metal1 at 2667.855
              1083.940 um does not reach _114094_/B)
   FAIL  lvs          12 of 13 items passed

The slew miss is the base's net (2.72 ns on the ECO's extraction). ``net34118`` is new: the cone's
repair strung buffers in series after ``rebuffer34127``, their removal left that buffer driving the
base gate ``_114094_`` 4 um away, and the net came out of the repair's route with no wire and no guide
while the router counted no violation. An incremental global route of the reconnected net, tried on
the ECO's repaired database, again gave it no guide; guides on Metal1 to Metal3 over its pins and a
detailed route wired it with no violation. flow/eco_repair.tcl now does that for every signal net left
without a wire and fails if one remains (flow/eco_common.tcl). The ECO lane's own checks passed: scan
shift through eight chains, the patched RTL against the frozen RTL (equal over the workload run,
different in ``rec_data`` over the fringe-rule run, as it must be), the ECO's final netlist against
the patched RTL over both runs (103,024 and 146,047 core cycles), and idle power, 12.13% of full load.

The make ended ``failed: signoff eco-signoff handoff``, ``18 passed, 3 failed``, after about 4 h 50 min.
The hand-off views of both revisions were built; every check of the base's views passed, and the ECO's
GDS, LEF and model checks passed while its six netlist checks failed on the same net
(``1 loaded drivers have no parasitics in ruidoso_slow.spef: rebuffer34127/X``). Release 1.0 was not
declared and the release bars were not run, since neither sign-off passed. The run's --record figures
were not committed; runs/signoff.csv keeps those of section 10's signed-off build and the ECO stage on
it.

13 Fifth fresh-clone build: release
-----------------------------------

``make signoff`` was started in a fresh clone of a903e83 on an empty build folder of its own, eight
threads. It carries both fixes of section 12: the repair rounds' slew section and the ECO repair's routing
of nets left without a wire. For the build's first two hours the machine also ran, on seven threads, an ECO
stage and its sign-off run on the by-hand base of section 12 (record "First trials of the ECO stage",
section "With the guard, on the repaired base"), and a sign-off function run on four to seven.

=======================  =========  ========  ========  =========  ===========  =============================
Stage                    Time (s)   WNS (ns)  TNS (ns)  Hold (ns)  Shift hold   Other
=======================  =========  ========  ========  =========  ===========  =============================
synthesis                87         n/a       n/a       n/a        n/a          netlist equal to section 12's
placement                303        +0.162    0.000     -0.190     +0.162       summary equal to section 12's
clock tree               725        +0.162    0.000     +0.042     +0.042       summary equal to section 12's
global route             1,231      +0.063    0.000     +0.043     +0.050       summary equal to section 12's
detailed route           1,863      -0.170    -0.342    +0.023     n/a          0 violations, 535 diodes
repair, first round      1,183      +0.093    0.000     +0.060     n/a          64 cells, 132 nets, 2 slew
repair, second round     698        +0.214    0.000     +0.059     n/a          10 cells, 17 nets, 3 slew
repair, third round      845        +0.234    0.000     +0.061     n/a          4 cells, 9 nets, 1 slew
finish                   192        +0.234    0.000     +0.061     +0.063       52.3%, area 1.141 mm2
=======================  =========  ========  ========  =========  ===========  =============================

The detailed route's figures are those of its extraction at the start of the first round; each round's
figures are those of the extraction that the next round (or the finish) read, and "slew" counts the
drivers that the slew section resized or buffered. The summaries up to global routing equal those of
sections 10 and 12 line for line; detailed routing diverged once more (535 diodes, against 532 in
section 12). The build took 7,265 s to GDS and layout picture.

The sign-off command (``signoff run signoff/ruidoso.toml -j 7 --record``, 37 minutes, beside the ECO
lane) ended ``SIGNOFF FAIL ruidoso (not signed off): 25 passed; failed: routing, lvs, parasitics; not
applicable: lock, frozen, rebuilt, levels, faults, record``:

.. code-block:: none

   FAIL  parasitics   0 of 3 items passed, 157 s
         fail slow_1p08V_125C: 1 of 76981 loaded nets have no or partial parasitics (unrouted or open?): net34059
   FAIL  routing      5 of 6 items passed, 595 s
         fail opens: 1 of 77052 signal nets open: net34059 (u_history.write_unwrap[30]$_SDFFCE_PN0P_/Q on Metal1
              at 2749.540 1158.170 um does not reach slew_buffer34068/A)
   FAIL  lvs          12 of 13 items passed, 1132 s
         fail opens: 1 opens: net34059 is in 2 pieces, the smallest with slew_buffer34068/A (2736.96, 1154.79)

Setup +0.2341 ns, hold +0.0610 ns and electrical passed, and so did every other check. ``net34059`` is
new in the second repair round: the slew section put ``slew_buffer34068`` (``sg13g2_buf_4``) at the place
of the flip-flop ``u_history.write_unwrap[30]``, whose kind has no larger size, to drive its loads, and
legalization set it one row below. The databases of the second and third rounds and the finish hold the
net with no wire and no guide; the round's router counted no violation. It is the failure that section
12's ECO met on ``net34118``, now in the base: a new net whose pins lie in one routing cell gets no guide
from the incremental global route. The guard that routes such nets stood only in the ECO's repair. The
ECO stage of this same make found ``net34059`` among the base's nets without wires and routed it.

The make went on with both lanes, and every own check passed:

=================  =======  =========================================================================
Step               Result   Figures
=================  =======  =========================================================================
build              pass     7,265 s to GDS and layout picture
signoff            FAIL     2,234 s, routing, lvs, parasitics (above)
clock-leaf         pass     62 record flip-flops on 14 leaves, fewest sinks 2
scan-shift         pass     8 chains
compare-rtl        pass     103,024 core cycles, 64 of 64 records
compare-gates      pass     final netlist, 103,024 core cycles, 64 of 64 records
base-fringes       pass     final netlist, fringe-rule run, 146,047 core cycles, 128 of 128 records
idle-power         pass     12.11% of full load (6.817 mW idle)
port-clock         pass
topmetal2          pass
four-state         pass     1,770 samples of 8 control outputs, 0 unknown
floorplan          pass
eco-build          pass     2,107 s (record "First trials of the ECO stage", section "In make signoff,
                            signed off")
eco-signoff        pass     2,085 s, ``SIGNOFF PASS ruidoso_eco: 29 passed``, setup +0.0521 ns, hold
                            +0.0610 ns
eco-scan-shift     pass     8 chains
eco-compare        pass     patched RTL against the frozen RTL
eco-gates          pass     ECO netlist against the patched RTL, 103,024 core cycles, 64 of 64 records
eco-fringes        pass     same, fringe-rule run, 146,047 core cycles, 128 of 128 records
eco-idle-power     pass     12.10% of full load (6.815 mW idle)
handoff            FAIL     257 s; base netlist checks (below)
=================  =======  =========================================================================

The hand-off built the views of both revisions. The ECO revision's views passed every check (GDS,
TopMetal2, three models, six netlist checks). The base's GDS and model checks passed, and its six
netlist checks failed on the same net: ``1 loaded drivers have no parasitics in ruidoso_slow.spef:
{u_history.write_unwrap\[30\]$_SDFFCE_PN0P_/Q}``. The make ended ``failed: signoff handoff``, 19 passed,
2 failed, about 3 h 40 min after its start.

The release bars were run on the ECO revision as soon as its sign-off run had passed (``signoff run
signoff/ruidoso_eco.toml -j 7 --release``, 22 minutes beside the ECO lane's checks): ``SIGNOFF PASS
ruidoso_eco: 30 passed; not applicable: lock, rebuilt, levels, faults``, with the record check against
the figures that the make's run had just written. They were not run on the base, whose sign-off failed.
Release 1.0 is not declared, since the base of this make is not signed off. The --record figures were not
committed; runs/signoff.csv keeps those of the signed-off pair of section 10.

Routing of nets left without wires in every repair round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's guard moved to flow/route_guard.tcl, which both the repair rounds and the ECO's repair now
source (ccab8c3). At the end of each round, after the detailed route and its antenna rounds, every signal
net with two or more pins and no wire gets guides on Metal1 to Metal3 over its pins grown by
ROUTE_GUIDE_MARGIN (5 um) and a detailed route, and the round fails if one is left. It runs in every
round, including one that changed nothing, so a net left by an earlier round is caught too.

It was tried by hand on a copy of this build: the second and third rounds and the finish run again from
the first round's database with the changed scripts, eight threads. The second round made the same
changes as in the make (3 slew buffers, 10 cells, 17 nets) and its guard routed ``net34059`` with no
router violation; the third round found no net without a wire. The finish read setup +0.220 ns and hold
+0.061 ns. ``signoff run signoff/ruidoso.toml -j 7`` on that build, with the sources of ccab8c3 (whose
bench has the look-ahead run), ended ``SIGNOFF FAIL ruidoso (not signed off): 28 passed; failed:
record``. Routing, lvs and parasitics passed; setup +0.2203 ns, hold +0.0610 ns and every other check
passed, gatesim included. The one miss is the record check against the committed figures of section 10's
build:

.. code-block:: none

   fail excepted_endpoints: 5806, recorded as 5798 (within 0.02)

The command holds this count exactly. The timing audit of the functional mode at the slow corner shows
the cause: the reset inputs' exception covers 18 endpoints in this build and 16 in section 10's, and the
two more are the input pins of two antenna diodes on reset nets (``ANTENNA_418/A``, ``ANTENNA_419/A``).
The count follows the router's diodes, which differ from build to build, and no path changed its
exception. A make signoff records its own figures (``--record``) and is not held to this one. This is a
by-hand build, not a release.
