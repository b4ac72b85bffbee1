.. ============================================================================
.. design_review.rst : plan review findings and their coverage
.. ============================================================================

==============================
Ruidoso-LCI design review
==============================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the requirements and the plan. A second
reading of the plan added cases R2-1 to R2-5. A review of the frozen RTL added the R3 cases, where R3-1
lists the mutants that outlived every bench run in the sign-off mutant check and a history pointer bit
that no run reached, one row each, and R3-6 to R3-8 are the faults that the rebuild of release 1.0
showed in the flow and the ECO revision's thin setup margin. The plan of the functional ECO was reviewed on its own (R-ECO-1 to
R-ECO-6). R4-1, the missing spare cells, was added after release 1.0.1, and R4-2, the reset-domain crossings, after
release 1.1. Each finding is listed below with the case that fails, its severity, the fix taken into the
specification, and the test or run that covers it. A test named here that has not landed yet is marked
(planned).

=======  ========  ==========================================  ==========================================  ==========================================
ID       Severity  Failing case                                Fix                                         Covered by
=======  ========  ==========================================  ==========================================  ==========================================
DR-1     high      Idle clock gating locks AXI out of the      Each memory wrapper has its own clock       Bench runs tableload and workload (idle
                   calibration and history memories.           gate, opened by a datapath or a pending     window with status polling and history
                                                               AXI request.                                reads); idle-power script in
                                                                                                           ``make signoff``.
DR-2     high      Sharing the calibration port lets AXI or    Fixed priority (input stage, resampler,     Bench run onechannel; resampler unit test
                   a steep table break the 1,200-cycle line.   AXI), 64-bit commit from a holding          with refused grants.
                                                               register, 1.5-pixel table rule, stated
                                                               AXI worst wait.
DR-3     high      A single 1/4 block-floating-point step      Per-pass shift of none, 1/4 or 1/8 from     Model test of the FFT against a float
                   overflows on ordinary lines.                the largest component, split pass alike.    transform; bench run fullscale.
DR-4     high      Phase referred to sample 0 steps by half    Phase moved to the line centre by           Bench run drift.
                   a fringe at every bin change.               k0 * 511/1024 turn.
DR-5     high      The parabola on power is biased by up to    Parabola on log2 power with the Gaussian    Model test of the envelope estimator;
                   0.115 bin.                                  reference window, refinement to 1/1024      bench run drift.
                                                               bin, error bound in the specification.
DR-6     medium    Falling wavenumber makes the phase run      Per-channel direction bit negates the       Bench run falling.
                   against the envelope.                       phase.
DR-7     medium    Per-domain reset synchronizers cannot       Both FIFO sides reset by both resets;       Bench run resets.
                   clear the crossings.                        AXI reset cancels core requests; core
                                                               reset ends AXI accesses with SLVERR;
                                                               minimum reset lengths stated.
DR-8     medium    The ECO's one-fringe clamp cannot acquire   An unlocked entry takes its unwrap          Tracker model test; bench run fringes in
                   after reset or an absent peak.              baseline from its own E; an absent peak     both revisions (first lines after the
                                                               clears lock and writes nothing.             power-on reset, absent peaks back 150
                                                                                                           and 200 fringes away, core reset with
                                                                                                           every entry stale).
DR-9     medium    The west macro column does not fit the      Raw buffers moved to the centre band;       Floorplan check in CI (halos, channels,
                   outline at 52%.                             80 um channels; minimum core height         utilization); global and detailed
                                                               derived.                                    routing without overflow or router
                                                                                                           violations (runs record "Routed-area
                                                                                                           outline").
DR-10    medium    The ECO flip-flop has no free slot on a     The clock tree leaves a leaf beside the     Leaf sink count script after the clock
                   clock leaf.                                 record register with at most 7 sinks.       tree and on the final database.
R2-1     high      Two envelope errors of 0.25 fringe add up   Estimator error bound of 0.2 fringe,        Model test of the envelope estimator at
                   to the half-fringe threshold.               leaving 0.1 fringe for phase error.         0.2 fringe; tracker model test with
                                                                                                           opposite errors; bench run drift.
R2-2     high      A live table load or power-up contents      The resampler is defined for any table:     Resampler model and unit tests with
                   can hang the resampler.                     never steps back, at most two pixels per    stepping-back, jumping and random tables.
                                                               output, stops at pixel 511, always 512
                                                               outputs.
R2-3     medium    Record latency depends on the channel of    Handover at a fixed 2,640 core cycles       Bench run workload checks the latency of
                   the next line.                              after the line's commit cycle.              every line.
R2-4     medium    Threshold and magnitude have no defined     Magnitude is log2 of the absolute power     Picker model test of a steady weak
                   scale under block floating point.           including the line exponent; the            reflector beside a bright one that moves
                                                               threshold uses the same scale.              the line exponent.
R2-5     medium    History entries cannot be attributed to a   Four 128-word channel areas, aligned        History model and unit tests; bench run
                   channel or reflector.                       groups of R words, an absent marker.        workload reads history.
R3-1a    low       Bit 1 of the resampler's look-ahead limit   None. It moves the resampler's table        Bench run lookahead: four commits, each
                   inverted, so table reads run 18 words       requests, which shows in the answer time    issued 40 clk_axi cycles after a line's
                   ahead instead of 16.                        of a waiting AXI table access, bounded but  last pixel, wait behind the resampler's
                                                               not fixed in Ruidoso-LCI interface,         reads of that line (42 or 43 clk_axi
                                                               section 8, and in which words of a line     cycles), and the line must use the new
                                                               are read before a waiting table commit.     word, which holds while the reads run at
                                                                                                           most 16 words ahead, with 3 words of
                                                                                                           margin each way. With the limit at 18 in a
                                                                                                           copy of the RTL the run failed on its
                                                                                                           first commit line, and the sign-off
                                                                                                           mutant check on the sources of af7b4ec
                                                                                                           caught it with that run. The step queue
                                                                                                           held at most 16 words with the mutant
                                                                                                           in every run.
R3-1b    low       ``u_fft_bank_1_3.read_pending`` stuck at    None needed. The macro output holds         Formal proofs bank_capture and
                   1, so the capture register loads at every   between reads, and the set's capture edge   capture_enable. Not covered: a core reset
                   capture edge of its set.                    follows every read.                         between a read and its capture edge.
R3-1c    low       FFT ``negate_re`` loaded in every cycle     None needed. Where it differs from the      Formal proof negate_observed.
                   instead of every second one.                frozen register, no bank write or pass
                                                               flag follows within eight cycles.
R3-1d    low       CORDIC ``direction`` loaded in every cycle  None needed. The picker holds               Formal proofs direction_observed and
                   but the handshake instead of at it.         ``pk_direction`` through the 17 cycles of   direction_hold.
                                                               one peak.
R3-1e    low       History ``read_select`` loaded when no      None needed. The access register holds      Formal proofs read_select and
                   read is issued instead of at the issue.     ``hist_sel`` while its request is up.       select_hold.
R3-1f    low       A history pointer bit that no bench run     Bench run history takes every channel's     Bench run history, which catches
                   reached.                                    pointer through 126 and the wrap. Bit 0 is  ``pointer[26]`` stuck at 0 in the
                                                               0 at R = 2 because groups are aligned.      current draw.
R3-2     medium    rst_axi_n asserted during a table commit    The word is written whole in one clk_core   Bench run resets: rst_axi_n in each of 16
                   could cut the macro write and leave the     cycle. The port's access state, the write   core cycles from the low half's handshake
                   word half old and half new.                 data and CAL_HOLD are cleared at the same   and 20 from the commit's; every word reads
                                                               clk_axi edge (R4-2), so the macro's write   back whole (old up to offset 7 of the
                                                               edge sees the whole word or no write.       commit, new from offset 8, the write
                                                                                                           answered from offset 14), and the next
                                                                                                           line of the channel matches the model.
                                                                                                           Reset-domain crossing check (R4-2).
R3-3     low       read_pending in the memory wrappers has no  None: a capture left by a cut read is       Bench run resets: rst_core_n at offsets 0
                   reset, so a core reset during a macro read  never taken, because after the core reset   to 15 after the handshake of an AXI table
                   could leave a capture for a later reader.   every reader issues a read of its own       read (request, pending and capture cycles
                                                               before it uses the capture register.        at 7, 8 and 9) and of a history read (6, 7
                                                                                                           and 8, U and P), at pixel 200 offsets 0 to
                                                                                                           7 (input stage and resampler reads) and
                                                                                                           pixel 450 offsets 0 to 7 (FFT banks of
                                                                                                           both sets in each of the three cycles);
                                                                                                           records, AXI answers and their edges,
                                                                                                           read-back words and history compared with
                                                                                                           the model. The cycles were found by a
                                                                                                           probe of that run, which is not kept.
R3-4     medium    The routed block of the frozen RTL came     make signoff is run in a fresh clone of     Runs record "Closure of the sign-off
                   from a worktree build, and the last fresh   the commit that the README names, on a      misses by class", sections 8, 10 and 11
                   clone stopped at global route.              build folder of its own.                    (the second and third runs
                                                                                                           uninterrupted through the base).
R3-5     low       Global route passed only at Metal3 0.10     None: the overflow at 0.20 lay over the     Runs record "Closure of the sign-off
                   and Metal5 0.05, and overflowed at 0.20 in  pin rows of both macros in the middle of    misses by class", section 6, with the
                   the upper calibration pair's channel.       the channel, not at its mouth, so the       detailed router's iterations and time.
                                                               adjustments stay and no blockage is added.
R3-6     high      A repair round that changes no cell skips   The diode nets' wires are detached before   make check-repair-idle, a step of make
                   its detailed route, while its incremental   the global route and attached again after   signoff: a round on the repaired database
                   global route has destroyed the wires of     it; nets routed again lose their diodes in  must change no cell and keep every wire
                   every antenna-diode net: the release 1.0    every round; the guard stops the stage at   (seen to fail with bb3d2f3's round). Runs
                   rebuild stopped with 314 nets without       more than 8 nets.                           record "Towards release 1.0.1", sections 2
                   wires.                                                                                  and 3; builds A and B of release 1.0.1
                                                                                                           (sections 7 and 8): every round kept
                                                                                                           its wires, the check passed in both.
R3-7     medium    Detailed routing gave 570, 584, 532, 535,   Every OpenROAD, Yosys and sby run with      Two detailed routes and two global routes
                   527 and 564 diodes in six builds, so a      address-space randomisation off (setarch    of one database each, compared by
                   rebuild can miss the release bars' exact    -R).                                        scripts/build_compare.sh (runs record
                   record of excepted endpoints.                                                           "Towards release 1.0.1", section 4); builds
                                                                                                           A and B of release 1.0.1 (sections 7 and
                                                                                                           8): equal at every stage database of both
                                                                                                           revisions and in all 38 sign-off figures.
R3-8     medium    The ECO revision's setup margin read        New gates placed by their drivers and       ECO trial on the release 1.0 base (runs
                   +0.001 to +0.203 ns over trials and +0.054  readers, long new nets buffered beside      record "Towards release 1.0.1", section
                   ns in release 1.0, through a weak new gate  their driver, and a second repair round on  5); ECO sign-off of the two release 1.0.1
                   driving a long net.                         the first's extraction at a cone margin of  builds A and B (sections 7 and 8): +0.0386
                                                                                                           ns in both, below the +0.10 ns aim; release
                                                               0.20 ns.                                    1.1 build (runs record "Towards release
                                                                                                           1.1", section 9): +0.2109 ns.
R-ECO-1  high      The routed base keeps 6 of the 32 bits of   The floorplan stage holds the 48 nets       The floorplan stage fails unless it finds
                   S and no bit of n, so the ECO script        dont-touch while it removes synthesis       all 48 nets; the finish stage reports
                   cannot find its nets by name.               buffers. The later repairs rename some      how many are left (38 in the fresh-clone
                                                               of them, so the ECO patch takes a renamed   build). flow/eco_patch.py stops unless it
                                                               bit of S as the input of the buffer that    finds all 32 bits of S, by name (22) or
                                                               drives its copy in n.                       behind n (10), and checks the patched
                                                                                                           netlist against the ECO's synthesis.
R-ECO-2  medium    Reflector 0 alone slips by 2 fringes: the   Behaviour stated in the specification;      Tracker model test of a single slip;
                   ECO moves reflector 1 one fringe wrong for  the chain keeps the ECO's own P[r-1],       ECO bench run fringes (channel 2 slip).
                   a line, with no flag.                       because the base rule's position there
                                                               splits a shared envelope error.
R-ECO-3  medium    A locked entry whose envelope moves far     Firmware changes a live channel's           Tracker model test of a far envelope
                   (configuration changed on a live channel)   configuration with its windows invalid      move with and without an absent line;
                   walks one fringe per line.                  until every entry has lost lock.            ECO bench run fringes (absent peaks back
                                                                                                           far away). Register procedure not run at
                                                                                                           the ports.
R-ECO-4  low       A reflector moving 1.7 fringes per line is  Speed limit of 1.5 fringes per line         Tracker model test at +-1.4 and +-1.7
                   never recovered in the ECO.                 stated.                                     fringes per line.
R-ECO-5  low       The ECO netlist has no scan chain report,   The ECO script writes its chain report      Scan shift simulation on the ECO's final
                   so the scan shift simulation cannot run.    with the new flip-flop on chain 5.          database: SCAN PASS chains=8, chain 5
                                                                                                           at 1,062 flip-flops.
R-ECO-6  low       The ECO plan miscounted the trimmed exact   Corrected.                                  None.
                   values and the first value at which the
                   limit differs from the base rule.
R4-1     medium    The base has no spare cells, so a fix       Spare groups made by the flow after global  make check-spares on both revisions and
                   after the masks are made would need new     placement on a grid over the core, every    make check-spares-bad (six broken copies)
                   front-end masks, not metal only.            cell within 150 um of one; inputs tied,     in make signoff; release 1.1 build (fresh
                                                               outputs open, fixed and held from repair;   clone of f9972d3): 104 groups, both
                                                               flip-flops on the nearest leaf of their     revisions SIGNOFF PASS, ECO frozen check
                                                               domain's tree, off the scan chains.         passed (runs record "Towards release
                                                                                                           1.1", section 9).
R4-2     high      A reset that falls between clock edges      Every domain samples its reset pins at its  Reset-domain crossing check (make rdc, in
                   clears registers that registers it does     own clock edges, and only the register      make ci): 307 readers take a clear they
                   not clear read through logic: a line        port's handshake outputs fall at once       are not cleared by on the RTL before the
                   committed under the previous line's         (interface specification, section 10.1).    mend, none after, and the check fails on
                   channel (rst_axi_n at its first pixel), a                                               a copy with the old synchronizers. Bench
                   table word half written, a commit without                                               run resets with the new edges. Delay
                   its buffer toggle (rst_pix_n at pixel                                                   simulation of the synthesized netlist
                   511), a register read with mixed bits                                                   (make rdc-sim): 1,132 points pass after
                   (rst_core_n).                                                                           the mend, 14 of 32 fail before it.
=======  ========  ==========================================  ==========================================  ==========================================
