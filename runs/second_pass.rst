.. ============================================================================
.. second_pass.rst : run record, second full pass
.. ============================================================================

Second full pass
================

The second pass carries the fixes that the first pass called for (record "First full pass: make signoff
in a fresh clone"). Each change is listed with the cause that it answers. The trials of the clock tree
ran in a worktree on eight threads; the pass itself is ``make signoff`` in a fresh clone.

Changes and causes
------------------

AXI crossings (RTL, 2e59599)
    The AXI address bit into the calibration ports' half select, and the core's read data into
    ``s_axi_rdata``, had one core cycle across the die (setup -3.424 and -2.574 ns). Both now start and
    end on local registers (record "RTL changes after the first freeze").

Wire capacitance of the estimates
    The global route read the worst path at -0.285 ns and the finish at -3.424 ns. Along the first
    pass's report paths, the extracted load of a net at the slow corner was 0.84 to 2.94 times the
    global route's estimate (median 1.46). A least-squares fit of the extracted net capacitance to the
    routed length by layer, over the 30,934 nets with more than 20 um of wire
    (``scripts/fit_wire_capacitance.py`` on the first pass's DEF and SPEF), gave the values below; the
    estimates now use them, scaled by the corners' spread (1.12 slow, 0.88 fast) as the final extraction
    is. The clock wire of the estimates follows from the same values and the routed clock tree's layer
    mix (1.33 ohm and 0.167 fF per um).

    ========  ============  ======================  =====================
    Layer     Routed (mm)   Platform (fF/um)        Fitted (fF/um)
    ========  ============  ======================  =====================
    Metal2    842           0.169                   0.136
    Metal3    1,815         0.183                   0.177
    Metal4    1,159         0.166                   0.165
    Metal5    1,491         0.086                   0.196
    ========  ============  ======================  =====================

    The fit leaves a residual of 27.9% of the mean net, mostly coupling that varies with the neighbours.
    Setup repair at global route also keeps a margin of 0.2 ns now.

Read-capture clock branches
    The leaves that clocked ``g_cal[0]``'s capture registers in the pair channel hung on buffers at
    y = 844 to 890 um, 600 um north of the registers (y = 247 to 259 um), which gave the 622 ps clock slew.
    The tree builder grouped the channel's registers with the unit's other registers near its gate.
    Each macro's capture registers now get a buffer at their centre (16 branches), under which the tree
    builder makes a branch inside the channel.

Dummy loads
    With the branches in the channels, one of the tree builder's dummy loads found no legal site
    (``[ERROR DPL-0036] Detailed placement failed`` on ``clkload358``). The tree is built without them;
    the first pass had 380.

Clock power
    Instance power in the first pass's idle window (final netlist, typical corner) put 1.498 mW of the
    9.43 mW on 62 ``delaybuf`` cells, ``sg13g2_buf_16`` chains that the tree builder puts ahead of the
    gates to balance them against the free branches, 0.930 mW on the memory tree's ``sg13g2_buf_16``
    leaves and repeaters, and 0.357 mW on ``sg13g2_buf_8`` root delay chains. The tree builder's root
    buffer, which it also uses for those chains, is now ``sg13g2_buf_8``; the memory tree's leaves and
    repeaters are ``sg13g2_buf_8``, and the root delay chains ``sg13g2_buf_4``.

Register names
    The rtl check found no partner for 187 RTL registers. Synthesis had joined pairs of elements of
    register arrays declared from 1 (``entry_index [1:6]``, ``cosine [1:3]``) into wider words and named
    the flip-flops after the words (``cosine[0][16]`` for ``cosine[1][0]``), and it had merged equal
    registers (the ``read_pending`` of four FFT banks). Arrays are now mapped to flip-flops an element at a
    time before the memory passes, and flip-flops carry ``keep``. In a trial synthesis 175 of the 187
    names were present; the other 12 are aliases on ports between modules (``ro_exponent``,
    ``transform_men``, ``transform_addr``). Synthesis gives 505 more cells (217 logic cells).

Repair after routing
    The repair stage joined the chain (record "Repair after detailed routing").

Clock tree trials
-----------------

The trials ran the clock-tree stage on the same placed database of the new RTL and estimates.

==========================================  ============  ==========  ==========  ===========
Tree builder root buffer, chain links       Chain links   Insertion   Spread      Setup WNS
                                                          slow (ns)   slow (ns)   (ns)
==========================================  ============  ==========  ==========  ===========
first pass: buf_16, buf_16 (old RTL)        62            4.102       0.809       +0.129
buf_16, buf_16                              113           stopped     stopped     stopped
buf_8, buf_8                                107           5.145       0.772       +0.133
buf_8, links changed to buf_4 afterwards    107           5.553       0.963       -0.016
==========================================  ============  ==========  ==========  ===========

The second trial was stopped once it reported 113 chain links, since each was a toggling
``sg13g2_buf_16``. With the gates' outputs held still and the slow-corner library, the chains and trees
outside the gates took 5.01 mW in the first pass and 4.37 mW with ``buf_8`` (0.76 mW of it in the
chains, 0.34 mW as ``buf_4``). The ``buf_4`` links drive the longer links slowly and cost 0.41 ns of
insertion and 0.19 ns of spread, so the pass keeps ``buf_8``. The capture branches add a level to every
gated tree, and the chains ahead of the gates then grow to match it.

The pass
--------

``make signoff`` ran in a fresh clone of cbef67d with an empty build folder. The clone was brought to
353058a before its clock-tree stage (the ``buf_4`` trial's change taken back), to 31b42d9 (pending list
only) and to 79da748 before the clock tree ran again, since the global-route adjustments live in the
backend settings that every backend stage hashes. Stages whose inputs did not change were not run again,
so the clone's result is that of a clean build of 79da748. Synthesis gave 56,643 logic cells (121,070 in
all), placement setup +0.233 ns and the clock tree the ``buf_8`` row above.

With the global-route adjustments of the first pass (Metal3 0.45, Metal5 0.15) the first global route
overflowed by 1,014 gcells, all around the upper calibration pair (x 0 to 800 um, y 1,200 to 1,600 um),
788 of them on macro gcells of no capacity: nets from repair buffers placed south of ``g_cal[2]`` to pins
in the pair channel above it went straight over the macro. Setup read -9.416 ns before repair, on nets
of up to 0.6 pF. The stage was stopped. On the same clock-tree database, a first route at Metal3 0.20 and
Metal5 0.10 had no overflow and read -5.8 ns before repair, so the pass ran again with those.

That global route ended with ``FLOW FAIL: global route overflows by 99``: the repairs' incremental routes
left 99 gcells of overflow in the upper calibration pair's channel (x 400 to 600 um), and setup read
-2.417 ns (TNS -79.6 ns) and hold -0.043 ns on the estimates. Routing every net again from that database
gave 117 gcells and -4.6 ns, so a full second route does not remove it. The flow stops there by design,
so the sign-off command was not run on this pass.

================================================  ==========  ===================================
Paths at that global route                        Worst (ns)  Note
================================================  ==========  ===================================
``read_chan`` to ``sub_window``, ``sub_dark``     -2.417      input stage's calibration select
``cal_hold`` to the calibration macros' A_DIN     -1.018      AXI write data, one core cycle
``scan_en`` to clk_pix and clk_core registers     -0.412      flow only: sign-off holds scan_en
FFT bank capture to ``ro_rdata``, ``x_re``        -0.326
clk_core to clk_axi (``rdata``, ``s_axi_rdata``)  +0.264      -2.574 ns in the first pass
================================================  ==========  ===================================

The first of these gave the RTL change of cff76ce (record "RTL changes after the first freeze").

Global route at Metal3 0.10 and Metal5 0.05
-------------------------------------------

The clock-tree database of the pass (79da748) was routed globally again in a worktree with Metal3 at 0.10
and Metal5 at 0.05 (``make -o build/ruidoso/4_cts.odb grt``, since the adjustments do not enter the
clock-tree stage). The first route had no overflow and read -4.706 ns before repair. After the repairs
and antenna diodes the overflow stayed at 0, setup read -0.852 ns (TNS -3.209 ns) and hold +0.043 ns, with
334 diodes and 1.137 mm2 of cells. The remaining misses were the FFT bank read-out to ``ro_rdata``
(-0.852 ns) and the input stage's calibration select (-0.770 ns); the AXI write data to the calibration
macros met. The flow now uses these adjustments (d64d35b).

The frozen RTL of cff76ce was routed with these adjustments and run through the sign-off command; see
the record "Routed block of the frozen RTL".
