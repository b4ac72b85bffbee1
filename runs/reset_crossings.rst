.. ============================================================================
.. reset_crossings.rst : run record, the reset-domain crossing mend
.. ============================================================================

Reset-domain crossings
======================

Until release 1.1 every reset synchronizer cleared its domain as soon as its pin fell, without a clock.
Registers cleared that way were read, through logic, by registers that the same reset does not clear: the
input stage's framing registers (``clk_core``, core reset only) read CTRL.ENABLE (register port reset),
the calibration macros read the held write data and CAL_HOLD, the input stage read the FIFO's read side
(cleared by ``rst_pix_n``), and the register port read CORE_READY, ENTRY and HIST_PTR (core reset). A
clear that reached such readers inside the setup window of their clock edge could be taken by some and not
by others. The worst outcome read from the RTL is a line committed under the previous line's channel when
``rst_axi_n`` falls at the edge that takes its first pixel. No zero-delay simulation shows it, because there
every clear falls between clock edges. Review row R3-2, the table commit cut by ``rst_axi_n``, has the same
cause (design review, R4-2).

1 Check and mend
----------------

``tests/rdc/check.py`` reads the flattened RTL (``make rdc``) and lists every register, clock gate or macro
pin that takes, through logic, a value that a reset pin changes without a clock while the reader is not
cleared by that pin itself. A flip-flop wired straight to such a net, alone in its clock, counts as a
synchronizer's first stage. On the RTL of release 1.1 it reports 307 such readers:

::

   miss: g_cal[0].u_cal.u_sram.u_macro (RM_IHPSG13_1P_512x64_c2_bm_bist) (cleared by none) takes
         rst_axi_n,rst_core_n from ax_cal_wdata[0], ax_cal_wdata[10], ...
   miss: s_axi_rdata[0].. (cleared by rst_axi_n) takes rst_core_n from ax_cal_ack[0], ..., entry_status[0]
   miss: evt_frame.. (cleared by rst_core_n) takes rst_axi_n,rst_pix_n from cfg_enable,
         u_pix_fifo.rd_binary[0], ...
   readers: 657, single-register decisions: 63, undriven nets: 540, misses: 307
   RDC FAIL

In 0903577 every synchronizer samples its pin in flip-flops without an asynchronous clear, two stages in
``clk_core`` and ``clk_axi`` and three in ``clk_pix``, with one synchronizer for each pin in each domain.
Each domain is then cleared and released at its own clock edges (interface specification, section 10.1),
and a reader in another domain sees a clear as an ordinary change at a clock edge (``clk_axi`` and
``clk_core`` are timed together) or through the pixel FIFO. The pixel side's third stage keeps the FIFO's
read side in reset before the write pointer returns to 0. The register port's registers and the core side
of its accesses are cleared by one register behind the asynchronous copy of ``rst_axi_n``, at the same
``clk_axi`` edge, so a table commit never sees cleared write data. Only the handshake outputs fall with the
pin at once, since 70c0230 as registers of their own (section 2). On the RTL of 70c0230 the check reports
665 readers, six single-register decisions and no miss, and on a copy built with the old synchronizers it
fails again (``tests/rdc/run.sh``, in ``make ci``).

The benches follow the new edges: the front-end vectors lose one more word after a ``rst_pix_n`` pulse and
make the word two entries before it idle, because whether the read side takes that word now depends on the
phase between the clocks; the register-port unit bench finds the core requests low at the first
``clk_axi`` edge after ``rst_axi_n`` falls; the sign-off bench finds CORE_READY low two edges after the
first edge that sees ``rst_core_n`` low. All unit benches, the eleven bench runs, the four-state check, the
formal harnesses and the sign-off command's function checks (``--only lock,design,bench,coverage,mutants``)
pass. The port comparison against cff76ce first differs 233 ns into the workload run, where the ready
outputs rise one ``clk_axi`` edge later after the first release.

2 Two builds stopped early
--------------------------

``make signoff`` in a fresh clone of f1c6af8 stopped at global placement: ``FLOW FAIL: 5 unconstrained
endpoints``, the data pins of the five synchronizers' first stages. A path from an input without a
launching clock is bounded by ``set_max_delay`` in ``report_checks`` (slack +7.62 ns) but counted as
unconstrained by ``check_setup``. f8231b7 gives the reset pins an input delay of 0 on ``clk_core`` in every
mode, and the bound still decides every path from them.

The build of f8231b7 was stopped after detailed placement, which read setup -1.425 ns (TNS -8.430 ns):

::

   Startpoint: scan_mode (input port clocked by clk_core)
   Endpoint: s_axi_awready (output port clocked by clk_axi)
      8.510 ^ input external delay
      9.252 ^ wire14085/X (sg13g2_buf_16)
     10.245 ^ s_axi_awready (out)
      8.820   data required time
     -1.425   slack (VIOLATED)

The handshake outputs were the slave's registers ANDed with the asynchronous copy of ``rst_axi_n``, so
the flow's constraints, which leave ``scan_mode`` free, timed a path from it through the synchronizers'
bypass to the AXI outputs, and the 8.0 ns bound from ``rst_axi_n`` a path with 0.3 ns left after the 7.7
ns output delay. In 70c0230 each of these outputs is a register of its own, cleared at once by the
asynchronous copy and loaded with the slave's next state, so the only paths from the reset pins end on
clear pins and synchronizer inputs again. The next placement read setup +0.095 ns, in the FFT lane.

3 The build of fcf9e04
----------------------

``make signoff`` in a fresh clone of fcf9e04 on an empty build folder, six flow threads for the base and
eight for the ECO stage, seven sign-off jobs. The base built to GDS in 5,880 s. Its stages against release
1.1's build (runs/build_1_1):

===================  =========  ================================================  ==========================
Stage                Time       Result                                            Release 1.1
===================  =========  ================================================  ==========================
synthesis            49 s
global placement     114 s
detailed placement   86 s       setup +0.095 ns, hold -0.191 ns (fast)
clock tree           488 s      setup +0.126 ns, hold +0.040 ns                   +0.106 / +0.044 ns
global route         471 s      setup +0.112 ns, hold -0.011 ns, overflow 0       +0.192 / -0.083 ns
detailed route       1,670 s    0 violations, 1 antenna net (a clock leaf), 409
                                diodes
repair rounds        1,184,     before the first: setup -0.435 ns; the second
                     1,140 and  left 0 antenna nets
                     342 s
finish               152 s      setup +0.117 ns, hold +0.060 ns, 52.7%            +0.260 / +0.061 ns
===================  =========  ================================================  ==========================

The base's sign-off run (``signoff run signoff/ruidoso.toml -j 7 --record``, 1,968 s) ended
``SIGNOFF FAIL ruidoso: 27 passed; failed: clocks``, with setup +0.1165 ns and hold +0.0605 ns:

::

   FAIL  clocks       20 of 22 items passed, 303 s
         fail slew/func/typ_1p20V_25C: 150.36 ps (at most 150), spare_13_sdfrbpq_1_0/CLK; 1 of 7206 pins over
         fail slew/shift/typ_1p20V_25C: 150.36 ps (at most 150), spare_13_sdfrbpq_1_0/CLK; 1 of 7206 pins over

The flow's own report had the same pin at 0.150 ns after the second and third repair rounds, and the
rounds left its driver as it was: ``clkbuf_3_7_0_net32399``, an sg13g2_buf_16 among its sinks, whose
leaf also runs 300 um north to a far spare's own buffer (``clkspare32518``). The base lane's own checks
that ran before the lane was stopped passed: clock leaf, spares, the spare check's failure on six broken
copies, scan shift, the port comparison of the RTL and of the final netlist against 70c0230 over the
workload run, and the final netlist over the fringe-rule run.

The ECO stage stopped in its second repair round with ``[ERROR RSZ-0074] Failed to build tree from
global routes for pin 'eco_117/X' and net 'eco_net_117' ... found route to 1 pins, expected 2``: the
rebuffer move needs a global route to every pin of a net that it touches, and the incremental global
route had given this net of the patch, whose two pins lie close together, a route to one. f107ffd lets
the second round size and swap only (``ECO_SECOND_MOVES``). Its ECO lane was started on the failing base
and stopped with it, so the fix has not yet run to its end.

4 The clock-sink stage
----------------------

f1431e4 and 4755dcd add a stage after the repair rounds (flow/clock_sinks.tcl, flow/sinks.mk): the
repaired database is extracted, its typical-corner clock report read, and every register clock pin over
the limit gets a clock buffer of its own beside it, as a far spare flip-flop gets one at the tree stage;
only the new buffers are legalized and only the touched nets routed again. The rules stand in a file of
their own because flow/backend.mk is an input of every backend stage's stamp: the first version, which
changed it, started the clock tree again and was stopped at once. The first run of the stage stopped at
RSZ-3017, because the spare flip-flop is held from repair; 713b724 lifts the hold for the insertion.
On the build's repaired database the stage then ran in 284 s: one sink over the limit, one buffer added,
two nets routed again, no router violation and no antenna net. The finish read setup +0.117 ns and hold
+0.060 ns as before, and its typical-corner report no sink over the limit (worst 0.127 ns, at the FFT
engine's clock gate). This stage, the finish and the GDS ran in the clone of the build, checked out at
713b724 over fcf9e04's databases; the stamps of every earlier stage were unchanged. ``signoff run
signoff/ruidoso.toml -j 12`` on the new final database then ended:

::

   PASS  clocks       22 of 22 items passed, 289 s
   PASS  drc          3 of 3 items passed, 2264 s
   SIGNOFF PASS ruidoso: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

with setup +0.1169 ns and hold +0.0605 ns. It ran without ``--record``, so runs/signoff.csv still holds
release 1.1's figures, and the base's own checks were not run again on this database.

5 Delay simulation
------------------

``make rdc-sim`` (tests/rdc/sim) runs the synthesized netlist with one delay per cell from the kit's slow
Liberty and lets one reset fall at swept offsets from four reference edges, judging the outcome at the
ports. On the netlist of fcf9e04 all 1,132 points of the default sweeps passed (2,949 s at two jobs). On
the netlist of 90b5e7d, release 1.1's RTL, two windows failed 14 of 32 points:

::

   MISS point 2 offset -3600 ps: line 4 of channel 0, sequence 1, record 0 came out as channel 1
        sequence 1 reflector 0
   axi_first_pixel  offsets  -3700 to -3200 ps step  50:   11 points,   4 misses
   axi_table_commit offsets  -2200 to -1800 ps step  20:   21 points,  10 misses
   RDC SIM FAIL 14 misses

The model, its limits and the full sweeps of both netlists are in tests/rdc/sim/README.rst.

6 The ECO stage on the new base
-------------------------------

With the base's clock-sink stage in place, ``make eco`` in the same clone (713b724) ran to GDS: the second
repair round passed where it had stopped, and the clock-sink stage found no sink over the limit in the
revision. The revision misses setup badly, which it did not on release 1.1's base (+0.2109 ns):

::

   cells added        187 (limit 250)     cells moved     1 (limit 500)
   cells removed      140                 cells resized   5
                                     base     revision
   setup WNS slow                   0.117 ns    -0.933 ns
   setup TNS slow                   0.000 ns   -35.103 ns

The first repair round began at -2.284 ns (TNS -92.45 ns) and estimated -0.847 ns after its repair, and
the second began at -0.785 ns. The worst path runs from ``u_tracker.loop_offset[0]`` through a chain of
about 30 nand gates of the base's loop-offset adder into the ECO's logic and ends at
``u_tracker.record_fields[60]``, the same start and end as in release 1.1's ECO revision. Why the edit
starts so far behind on this base is the subject of section 7.

7 The ECO revision closed again
-------------------------------

The cause of section 6 lies in the base. The ECO's order logic follows the tracker's loop sum S, the
base's 32-bit sum of ``predecessor`` and ``loop_offset``, which synthesis made a ripple of nand gates. On
this base the sum's bit on the worst path settles at 11.5 ns, against 9.7 ns on release 1.1's (sign-off
worst path, runs/build_1_1): 0.6 ns of that is the later clock arrival at ``loop_offset`` (5.15 ns against
4.54 ns, with the capture clock about as much later), and 1.2 ns is the sum itself, 6.3 ns from the clock
against 5.1 ns. The base's own compare after the sum is four gates, so the base
meets timing (+0.88 ns on that path) while the ECO's logic, written for a sum that settles at once, does
not. The arrivals, read from the base's final database at the slow corner, rise by 0.15 to 0.25 ns a bit:

::

   S[16] 9.11   S[17] 9.16   S[18] 9.4    S[19] 9.50   S[20] 9.7    S[21] 9.78   S[22] 10.0   S[23] 10.2
   S[24] 10.3   S[25] 10.5   S[26] 10.62  S[27] 10.86  S[28] 11.0   S[29] 11.22  S[30] 11.45  S[31] 11.42

ABC maps the order module as if every input arrived at once. In the stage of 713b724, S[30] passed four
4-input gates before the compares' fan-out of 14, and three buffers for long nets lay in series before the
record register. Four trials followed, each ``make eco`` in the build clone of section 3 on the same base,
with eight flow threads:

=========================  =======  ==========  ==========  ==========  ==========
Trial                      Cells    Edit,       First       First       Finish,
                           added    routed      round,      round,      setup
                                    (ns)        estimate    routed      (ns)
=========================  =======  ==========  ==========  ==========  ==========
713b724                    187      -2.284      -0.847      -0.785      -0.933
1                          188      -2.073      -0.715      -1.104      -1.165
2                          182      -0.718      -0.006      -0.178      -0.141
3                          177      -0.955      +0.019      +0.017      -0.009
4 (954e995)                193      -0.141      +0.117      +0.117      +0.117
=========================  =======  ==========  ==========  ==========  ==========

- 713b724: the compares and the carry chains of U as kept nets only.
- Trial 1: the last two gates of each compare as library cells; register outputs pull no new gate.
- Trial 2: library cells for every gate that S[31:20] passes, three copies of each compare's last gate,
  and the toggle select and XOR of each bit as cells.
- Trial 3: as trial 2, with S[28:23] taken in pairs of nor3 and nand3 gates; cone margin 0.30 ns.
- Trial 4: a carry select on S[26] (below).

Trials 1 to 3 only moved gates to where S settles, and trial 3 still waited for S[30] and S[31]. Trial 4
does not wait for them: the module adds the registers' bits 31 to 26 itself, for either carry into bit 26,
and since that carry is S[26] ^ predecessor[26] ^ loop_offset[26], S[26] selects between the two results
in the compares' last gate. S[31:27] no longer reach the new logic, and the latest input is S[26] at
10.6 ns. The first round's estimate, +0.117 ns, is the base's own worst path, and so is the finish's; the
revision's worst path through its new logic reads +0.314 ns at the finish, into ``u_tracker.hw_position[20]``,
with 193 cells added, none moved and none resized, and 140 base cells removed. The cone margin of 0.30 ns
comes from the two trials in which routing took 0.17 and 0.39 ns from the first round's estimate.

Also since 954e995, a register's output no longer pulls a new gate toward it in the edit's placement,
where the gate has other anchors: in the stage of 713b724 the record's select gates stood among the loop's
valid and present flip-flops, 100 um from the late position bit and from the record register.

8 Main's build
--------------

One ``make signoff`` ran in a fresh clone of c6471dc on an empty build folder, with eight flow threads and
seven sign-off jobs. After the base's stages (6,814 s) and before the ECO lane began, the clone's checkout
was moved to 954e995, whose ECO stage is trial 4 of section 7; c6471dc and 954e995 differ only in the
ECO stage's files (``eco/tracker_order.sv``, ``flow/eco.mk``, ``flow/eco_edit.tcl``,
``flow/eco_patch.py``), which no base stage reads. The base's final DEF and netlist are bit-identical to
those of the build of fcf9e04 with the clock-sink stage (sections 3 and 4), and the ECO revision's final
DEF to trial 4's.

Base lane:

::

   signoff run signoff/ruidoso.toml -j 7 --record    2,221 s
   SIGNOFF PASS ruidoso: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   setup +0.1169 ns (slow), hold +0.0605 ns (fast), clock slew 117.3 ps (typical), power 26.13 mW
   mutants 93% (28 of 30), control 85% (17 of 20); coverage 99.4% lines, 98.2% branches

   clock-leaf, spares, spares-bad, scan-shift, compare-rtl, compare-gates, base-fringes,
   idle-power (11.46%, 6.450 of 56.284 mW), topmetal2, four-state, floorplan, repair-idle   pass
   port-clock                                                                              FAIL

The port-clock check failed on ``u_fifo_rd_rst.stage1``, 0.858 ns from the mean of ``clk_core`` at the
slow corner (limit 0.500 ns). It traced the reset pins as ports with a budget: since the mend the
synchronizers' first stages sample the pins on D, and the flow gives the pins an input delay only so that
those D pins are timed (section 3). The pins carry no port budget; each may fall at any time and is
bounded at 8.0 ns from the pin. Since 60e2b6c the check leaves them out, and run again on the same
database it passed, with 200 registers on port paths (565 before) and worst port skews of 0.134 ns on
``clk_core`` and 0.085 ns on ``clk_axi`` at the slow corner.

The mutant check's new survivor, number 4, holds ``state[0]`` at 1 in the compare for SETUP in
``rtl/axi_core_access.sv``: an idle access unit reports done while ``core_ready`` is low, which differs
from the RTL only for a core access that starts at the edge at which ``core_ready`` falls. Release 1.1's
run read 29 of 30; whether its mutants included this one was not looked into. It is listed in the
README; no better test was written.

ECO lane, with the ECO stage of 954e995 (1,718 s for the stage):

::

   signoff run signoff/ruidoso_eco.toml -j 7 --record
   SIGNOFF PASS ruidoso_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   setup +0.1169 ns (slow, the base's own path), hold +0.0601 ns (fast), clock slew 117.3 ps
   frozen: 193 cells added, 0 moved, 140 removed, 0 resized; one clock-tree change allowed
   mutants 93% (28 of 30), control 90% (18 of 20)

   eco-scan-shift, eco-spares, eco-compare, eco-gates, eco-fringes,
   eco-idle-power (11.46%, 6.450 of 56.284 mW)                                           pass

The hand-off step passed; its views had been built and checked in the same clone by ``make handoff`` and
``make handoff-check`` before the make reached it, so it found them up to date and checked them again.
The make ended ``24 passed, 1 failed`` (port-clock) after 11,391 s. runs/build_main holds the build's
record, and runs/signoff.csv the figures of both ``--record`` runs.

The release bars ran by hand in the same clone, each once its revision's ``--record`` run had ended and
alongside the make's last steps: ``signoff run signoff/ruidoso.toml -j 4
--release`` ended ``SIGNOFF PASS ruidoso: 29 passed; not applicable: lock, frozen, rebuilt, levels,
faults`` (1,727 s), and ``signoff run signoff/ruidoso_eco.toml -j 6 --release`` ended ``SIGNOFF PASS
ruidoso_eco: 30 passed; not applicable: lock, rebuilt, levels, faults`` (1,428 s), each record check
passing 21 of 21 items.
