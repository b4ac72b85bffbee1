# Ruidoso-LCI distance processor

Ruidoso-LCI is the phase-refined distance processor of a four-channel fiber low-coherence interferometer
readout chip, in IHP SG13G2 at 117.5 MHz. It takes 512-pixel spectrometer lines from four gauges,
subtracts the dark level, applies gain and window, resamples each line onto uniform wavenumber, transforms
it with a 512-point real FFT, finds R reflector peaks per line, refines each to 1/1024 of a bin, measures
its phase with a CORDIC, and tracks the fringe order to send a 64-bit fused-position record to a
nanopositioning servo at a fixed latency. Firmware configures the block and reads a per-channel history
over AXI4-Lite. The block is one flat level with 16 SRAM macros, written in SystemVerilog and built by the
project's own Yosys and OpenROAD scripts. It is sized at `TRACK_ENTRIES = 8`, so R = 2.

![Routed block](doc/layout.png)

The picture is the routed and filled base block of release 1.1, the fresh-clone `make signoff` of
f9972d3 (runs record "Towards release 1.1", section 9), streamed to GDS and drawn by flow/snapshot.py:
the calibration pairs in the west corners, the two FFT sets on the north and south edges of the centre
band with the raw-line pair between them, the history pair in the north-east corner, and the TopMetal1
supply straps over everything.

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst, the
floorplan in doc/floorplan.rst, the integration notes in doc/integration.rst and the review findings in
doc/design_review.rst. Run records are in runs/. The functional ECO revision is described in
eco/README.rst.

## Status

Both revisions of main are signed off by the sign-off command (SIGNOFF PASS), and the release bars passed on the same build. Its RTL, frozen at 70c0230, mends the reset-domain crossings of release 1.1 (review row
R4-2; runs record "Reset-domain crossings"): every domain now samples its reset pins at its own clock
edges, and only the register port's handshake outputs and `irq` fall with `rst_axi_n` at once (interface
specification, section 10). The figures in this section and in "Targets against results" come from
main's build below unless a line names another run.

- Main's build: one `make signoff` in a fresh clone of c6471dc on an empty build folder, eight flow
  threads and seven sign-off jobs. Its checkout was moved to 954e995 after the base's stages and before
  the ECO lane began, so the ECO stage ran with the order logic of 954e995; c6471dc and 954e995 differ
  only in the ECO stage's files, and main's head differs from 954e995 in documents, records, the
  port-clock check and the build record script. The make ended `24 passed, 1 failed` after 11,391 s; the
  one failure is the port-clock check below.
- Base: `signoff run signoff/ruidoso.toml -j 7 --record` ended `SIGNOFF PASS ruidoso: 28 passed;
  not applicable: lock, frozen, rebuilt, levels, faults, record`, setup +0.1169 ns at the slow corner,
  hold +0.0605 ns at the fast corner, clock slew 117.3 ps at the typical corner. The final DEF and
  netlist are bit-identical to those of the earlier build of fcf9e04 with the clock-sink stage of
  713b724 (runs record "Reset-domain crossings", section 4). Every own check of the base lane passed
  except port-clock, which failed on `u_fifo_rd_rst.stage1`, a reset synchronizer's first stage, 0.858
  ns from `clk_core`'s mean (limit 0.500 ns): the check counted the reset pins as budgeted ports, which
  they are not. Since 60e2b6c it leaves them out; run again on the same database it passed (worst port
  skew 0.134 ns on `clk_core`).
- ECO revision: the order logic was rebuilt for this base, whose loop sum settles 1.2 ns later than
  release 1.1's (954e995; runs record "Reset-domain crossings", section 7). The stage added 193 cells,
  moved none and removed 140; the revision's worst path through the new logic reads +0.314 ns at the
  finish, and its worst path overall is the base's own (+0.117 ns). `signoff run
  signoff/ruidoso_eco.toml -j 7 --record` ended `SIGNOFF PASS ruidoso_eco: 29 passed; not applicable:
  lock, rebuilt, levels, faults, record`, setup +0.1169 ns, hold +0.0601 ns, with 193 cells added, none
  moved and none resized as the frozen check counts them. The ECO lane's own checks all passed: scan
  shift with the new flip-flop on its chain, the spare check, the patched RTL's port comparison against
  the frozen RTL, equal over the workload run and differing in `rec_data` in the fringes run as it must
  (`make eco-compare`), the cycle-for-cycle port comparison of the final netlist against the patched RTL
  over the workload and fringes runs, and idle power (11.46%). The base's final netlist equals the frozen
  RTL cycle for cycle over the workload and fringes runs (compare-gates, base-fringes).
- The reset-domain crossing check (`make rdc`, in `make ci`) reports no miss on the RTL and fails on a
  copy with the old synchronizers (307 misses on release 1.1's RTL). The delay simulation of the
  synthesized netlist (`make rdc-sim`, tests/rdc/sim, not in `make ci`) passed all 1,132 sweep points on
  the mended RTL's netlist and failed 14 of 32 points of two windows on release 1.1's (a line recorded
  under the previous line's channel, a table word read back as 0).
- The hand-off views were built and checked on main's build (`make handoff` and `make handoff-check`,
  run in the build clone before the make's own hand-off step); the integration notes give their
  insertion delays, budget references and port timing. Against release 1.1 the clock insertion delays
  and budget references moved by up to 0.5 ns, so a chip built on release 1.1's views must balance and
  constrain again.
- Release bars on main's build, run by hand in the same clone once each revision's `--record` run had
  ended (alongside the make's last steps): `signoff run signoff/ruidoso.toml -j 4
  --release` ended `SIGNOFF PASS ruidoso: 29 passed; not applicable: lock, frozen, rebuilt, levels,
  faults`, and `signoff run signoff/ruidoso_eco.toml -j 6 --release` ended `SIGNOFF PASS ruidoso_eco: 30
  passed; not applicable: lock, rebuilt, levels, faults`, each with its record check passing 21 of 21.
- runs/signoff.csv holds main's build's `--record` figures; runs/build_main its record (routing
  digests of every stage, file hashes, summaries, stage times, worst paths). The layout picture is
  main's base.

### Release 1.1

Release 1.1 is the design and scripts of f9972d3: release 1.0.1 with spare cells for metal-only changes
after the masks are made. One `make signoff` in a fresh clone of f9972d3 on an empty build folder,
eight flow threads and seven sign-off jobs, ended `25 passed, 0 failed` after 13,126 s (runs record "Towards release 1.1",
section 9):

- Base: `signoff run signoff/ruidoso.toml -j 7 --record` ended `SIGNOFF PASS ruidoso: 28 passed`,
  setup +0.2600 ns at the slow corner, hold +0.0615 ns at the fast corner, clock slew 130.9 ps at the
  typical corner. ECO revision: `SIGNOFF PASS ruidoso_eco: 29 passed`, setup +0.2109 ns, hold +0.0615
  ns; its frozen check passed with 174 cells added, 0 moved and 0 resized. Every own check of both
  lanes passed, among them the spare check on both revisions, its failure on six broken copies, the
  scan shift simulation of both revisions (the 104 spare flip-flops counted apart, off the chains),
  the repair round on the repaired database that must change nothing, and the hand-off check.
- Release bars on the same build: `signoff run signoff/ruidoso.toml -j 4 --release` ended `SIGNOFF
  PASS ruidoso: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`, and
  `signoff run signoff/ruidoso_eco.toml -j 7 --release` ended `SIGNOFF PASS ruidoso_eco: 30 passed;
  not applicable: lock, rebuilt, levels, faults`.
- The spares: 104 groups of 14 spare cells and four tie cells (1,456 and 416 cells, 24,719 um2, 2.1% of
  the 1,162,856 um2 of placed standard cells), on a grid of 14 by 9 tiles of 196 by 191 um; every placed
  standard cell within 137.4 um of a group (the check's limit 150 um). Spare flip-flops: 100 on
  `clk_core`, two on `clk_pix` beside the pixel front end, two on `clk_axi` beside the register block,
  each on the nearest leaf of its domain's tree (41 with a clock buffer of their own), 96 of them below
  a clock gate; none is on a scan chain (integration notes, section 10; floorplan notes, section 11).
  In the ECO revision's frozen check's own listings of its start and final databases, the 1,872 spare
  and tie cells have the same cell, place, orientation and connections.
- runs/signoff.csv holds this build's `--record` figures; runs/build_1_1 its record (routing digests of
  every stage, file hashes, summaries, stage times, worst paths). The layout picture is this build's
  base. Release 1.0.1's two builds agreed, so no second 1.1 build was run; the 160 um trial of the same
  flow content in a scratch clone (runs record "Towards release 1.1", section 5) wrote the same final
  netlist and DEF as this build.

The spares' cost, release 1.1 against release 1.0.1 build A, each from its build's sign-off runs and
own checks:

| Figure | 1.0.1 build A | 1.1 | Run |
|---|---|---|---|
| Setup, slow corner (base / ECO) | +0.2038 / +0.0386 ns | +0.2600 / +0.2109 ns | signoff slack |
| Hold, fast corner (base / ECO) | +0.0615 / +0.0615 ns | +0.0615 / +0.0615 ns | signoff slack |
| Register clock pins of the tree | 7,112 | 7,216 | signoff clocks |
| Clock slew, typical corner | 120.5 ps | 130.9 ps | signoff clocks |
| `clk_core` arrival spread, slow corner | 2.180 ns | 2.163 ns | signoff clocks |
| Worst port skew (limit 1.5 ns in shift, 0.51 ns on `clk_axi` in func) | 0.310 ns | 0.452 ns (func `clk_axi` 0.231 ns) | signoff clocks |
| Idle power (limit 15%) | 12.11% (6.824 of 56.330 mW) | 12.38% (7.012 of 56.648 mW) | own idle-power check, base |
| Workload power | 26.35 mW | 26.60 mW | signoff power |
| Placed standard-cell area | 1,140,804 um2 | 1,162,856 um2 | signoff placement |
| Utilization (outline and die area unchanged) | 52.29% | 52.76% | signoff placement |

Setup is better than in 1.0.1, not worse. The history pair's channel was widened to 160 um for the
spares (below), which took the history's scan-enable paths out of the worst. The ECO revision's worst
path still starts at `u_tracker.loop_offset[0]`, now ending at `u_tracker.record_fields[60]` with
+0.2109 ns (runs/build_1_1, worst_paths.txt); why the same ECO stage gains 0.17 ns on this base was not
looked into. Neither gain is a property of the spares as such.

What changed since release 1.0.1 (e88c035), each with its run in the runs record "Towards release 1.1":

- Spare cells (flow/spares.tcl after global placement; the tree stage hangs each spare flip-flop on a
  leaf; `make check-spares` on both revisions' final databases and `make check-spares-bad`, in `make
  signoff`).
- Repair rounds connect a pin of a held cell or net anew with its hold lifted for that and given back
  (3991fc1): the first 1.1 build had stopped on ODB-0370 at a spare flip-flop's clock pin.
- The history pair's channel is 160 um (45dda16; the other pairs keep 120 um): at 120 um the spares took
  the channel's last room, and the first 1.1 build, resumed on the fix, missed setup by 0.501 ns with
  three clock sinks over the slew limit. The lower history macro moved 37.80 um down, and with it the
  65 east pins (`rec_valid`, `rec_data`), 18.90 um down to y 531.72 to 666.12 um: a chip built on
  release 1.0.1's views must route the record port anew for 1.1 (integration notes, section 2.2).
- Own checks with the spares (f9972d3): the scan shift check counts the spare flip-flops apart (with a
  unit case that fails on three bad inputs), and the spare check takes antenna diodes on a leaf as part
  of it.

Release 1.0.1 stays buildable from e88c035, and its figures stay in the runs record "Towards release
1.0.1" and in runs/build_a (its runs/signoff.csv is that commit's).

Release 1.0.1 is the design and scripts of e88c035. Two `make signoff` runs, each in a fresh clone of
e88c035 on an empty build folder of its own, eight flow threads and seven sign-off jobs, both ended `22
passed, 0 failed` (runs record "Towards release 1.0.1", sections 7 and 8):

- Build A, 14,463 s. Base: `signoff run signoff/ruidoso.toml -j 7 --record` ended `SIGNOFF PASS
  ruidoso: 28 passed`, setup +0.2038 ns at the slow corner, hold +0.0615 ns at the fast corner, clock
  slew 120.5 ps at the typical corner. ECO revision: `SIGNOFF PASS ruidoso_eco: 29 passed`, setup
  +0.0386 ns, hold +0.0615 ns. Every own check of both lanes and the hand-off check passed. Release
  bars on the same build: `signoff run signoff/ruidoso.toml -j 6 --release` ended `SIGNOFF PASS
  ruidoso: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults`, and the same for
  ruidoso_eco `SIGNOFF PASS ruidoso_eco: 30 passed; not applicable: lock, rebuilt, levels, faults`.
- Build B, 13,093 s, on the same host while other work ran beside it. Every stage database of both
  revisions, from synthesis to the ECO revision's final database, has the same routing digest as build
  A's committed record (scripts/build_compare.sh against runs/build_a), the synthesis and final
  netlists and the final DEF of both revisions have the same SHA-256, and the final GDS files the same
  content (they differ only in the write times that the GDS writer stamps into them, which
  scripts/gds_hash.py leaves out). Its sign-off runs wrote the same 38 figures to runs/signoff.csv as
  build A's, and its own checks gave the same idle-power figures. Release bars on build B, both revisions side by side:
  `SIGNOFF PASS ruidoso: 29 passed` and `SIGNOFF PASS ruidoso_eco: 30 passed`, each with its record check
  21 of 21.

runs/signoff.csv holds the figures of build A's `--record` runs (equal to build B's), runs/build_a the
build's record (routing digests of every stage, file hashes, summaries, stage times, worst paths).

Changes since release 1.0 (bb3d2f3), each with its trial in the runs record "Towards release 1.0.1":

- Release 1.0 did not rebuild from a clean checkout. `make signoff` in a fresh clone of its design and
  scripts (4d78946) did not finish: its third repair round changed no cell and so skipped its detailed
  route, while that round's incremental global route had destroyed the wires of every antenna-diode net
  (314 nets, clock and reset nets among them); the guard then routed them on guides over their pins'
  boxes and did not converge, and the build was stopped (sections 1 and 2). Release 1.0 stays
  declared on bb3d2f3 with its figures in the records, but its commit does not rebuild.
- Repair rounds (27e62ce, 19bdfe6): the base's rounds and both ECO stages keep every wire that they do
  not route again; a net that a round routes again loses its antenna diodes in the base rounds too, and
  the remaining diodes are renamed to close the gaps in their numbering that the router's antenna
  repair cannot pass (the first 1.0.1 try, of c7836e7, stopped on such a gap); the guard for nets
  without wires takes the global router's guides and stops the stage at more than eight nets. `make
  check-repair-idle`, a step of `make signoff`, runs a round on the repaired database and passes only if
  it changes nothing and keeps every wire: it passed on release 1.0's database and in both builds, and
  failed with bb3d2f3's round.
- Repeatable builds (2fb7099, c7836e7, e88c035): every OpenROAD, Yosys and sby run goes with
  address-space randomisation off (`setarch -R`), and the flow's own scripts order database objects by
  name where they had ordered them by handle. Builds A and B are the evidence that a whole build now
  repeats on one host.
- ECO margin (3059c46, d5f287b): new gates are placed by their drivers and readers, a new gate with
  readers over 100 um away drives them through a buffer beside it, and the repair runs two rounds, the
  second on the first's extraction, at a cone margin of 0.20 ns. On release 1.0's base that gave +0.1134
  ns at sign-off; on build A's base it gave +0.0386 ns (Open items).

The builds on the way to release 1.1 (the first build, stopped in its first repair round; the build
resumed on the fix with the 120 um history channel, setup -0.501 ns; the 160 um trial and its sign-off
run, in which the sign-off command's rtl check once failed and then passed twice on the same files) are
in the runs record "Towards release 1.1", sections 1 to 8.

Before release 1.0.1, release 1.0 was signed off on bb3d2f3 by one fresh-clone `make signoff` (`21
passed, 0 failed`, 3 h 28 min, runs record "Closure of the sign-off misses by class", section 14), with
setup +0.1134 ns (base) and +0.0539 ns (ECO revision).


## Targets against results

Both columns come from main's build (Status): its sign-off runs with `--record`, idle power from the
same build's own checks. Release 1.1's figures are under "Release 1.1" above, and release 1.0.1's in the
runs record "Towards release 1.0.1", section 7.

| Target | Specification | Base | ECO revision | Run |
|---|---|---|---|---|
| Sustained line rate | at most 1,200 core cycles per line | 1,199.6 | 1,199.6 | signoff bench, workload run |
| Record latency | fixed, with the pixel crossing's spread of one cycle | record 0 rises at the 2,654th clk_core edge after the clk_pix edge that follows pixel 511's transfer, 2,655.4 to 2,656.4 core cycles after the transfer at 50 MHz; the bench counts 2,657 edges from the transfer to the edge that samples it (fewest over the run's lines) | 2,657 | signoff bench, workload run |
| Core clock, slow corner with OCV | 8.51 ns, setup met | WNS +0.117 ns, TNS 0 | WNS +0.117 ns, TNS 0 (the new logic's worst +0.314 ns at the finish) | signoff slack, both modes |
| Hold, all corners, both modes | met | WNS +0.0605 ns | WNS +0.0601 ns | signoff slack |
| Recovery and removal | met | met in both modes | met in both modes | signoff slack |
| Clock slew | at most 150 ps at the typical corner | 117.3 ps | 117.3 ps | signoff clocks |
| Electrical | within the kit's and macros' limits | met | met | signoff electrical |
| Die area | at most 4,830,000 um2 | 4,827,922 um2 | 4,827,922 um2 | signoff goals |
| Utilization | 52% | 52.7% (cells without fill and macros over the core) | 52.7% | signoff placement |
| Routed standard-cell area | | 1.159 mm2 without fill, of it 0.025 mm2 spare groups | 1.159 mm2 | signoff placement |
| Logic cells | about 32,000 estimated, ceiling 64,000 | 56,089 | 56,615 | signoff size |
| ECO cells added and moved | at most 250 and 500 | | 193 and 0 | signoff goals, frozen |
| Coverage | 90% lines and branches | 99.4% lines, 98.2% branches | 99.4% lines, 98.2% branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 control | 93% (28 of 30), 85% (17 of 20); survivor 4 is a listed miss (Open items) | 93% (28 of 30), 90% (18 of 20) | signoff mutants |
| Routing | no violation | 0 router violations, 0 antenna nets, DRC and LVS pass | same | route, signoff drc and lvs |
| Idle power | at most 15% of full load | 11.46% (6.450 of 56.284 mW) | 11.46% (6.450 of 56.284 mW) | scripts/idle_power.py on the final netlist |
| Envelope estimator error | at most 0.2 fringe at 32 fringes per bin, for a line whose calibration window gives it a Gaussian envelope that its ends do not cut off | 0.031 fringe (one reflector, Gaussian of sigma 64 samples) | same model | model test |

## Open items

- The sign-off pending list is empty. The release bars hold a rebuild to runs/signoff.csv, and the
  record check compares the count of endpoints under exceptions exactly. That count includes the input
  pins of antenna diodes on reset nets, which follow the router: two by-hand builds read 5,806 against
  5,798 and 5,808 against 5,800 and failed only that check (runs record "Closure of the sign-off misses
  by class", section 13). Builds A and B of release 1.0.1 read 5,798 and 5,800 (base and ECO
  revision) alike, the release 1.1 build 5,790 and 5,792, main's build 7,566 and 7,568; why
  the count rose by 1,776 with the reset mend was not looked into. A rebuild on another host whose detailed route differs could still fail the release
  bars in the same way, though its `make signoff`, which records its own figures, passes; builds on a
  second host have not been run.
- The guard for nets without wires (flow/route_guard.tcl) ran in all five repair rounds of both
  release 1.0.1 builds (three base, two ECO) and found none. In the release 1.1 build the base's first
  round routed one, `net33991`, on its pins' box (the global router had given it no guide). In release 1.0's build the ECO repair's
  call routed one, `net34130`. Over all runs it has routed one net in each of three ECO stages, none in
  two by-hand ECO trials, and one in the by-hand base rerun. Its failure branch, a net still
  without a wire after its route, has not been seen to fire. It finds only nets with no wire at all: a
  net with a wire that misses one of its pins is left to the sign-off command's routing and lvs checks.
  Its own detailed route gets no antenna round after it. Since 27e62ce it routes a net on the global
  router's guides where the net has them and stops the stage at more than eight nets; the stop fired
  once, on bb3d2f3's round in `make check-repair-idle` (290 nets), and the guides branch has not yet
  run in a whole build (none found a net to route).
- New nets from a repair (the slew section's buffers, the ECO's kept buffers) get no guide from the
  incremental global route when their pins lie close together. The cause in the router was not looked
  into; the guard answers the effect.
- A round's own route can still bring a net over a limit that no later round sees: the slew miss of
  52be66c's build first appeared after the first round and grew in each later round (2.83, 2.92, then
  3.03 ns at the finish). The slew and capacitance sections act on the extraction at the start of each
  round only.
- ECO setup margin, against an aim of +0.10 ns: on main's build the revision's worst path through its
  new logic reads +0.314 ns at the finish, and its worst path overall is the base's own (+0.117 ns).
  Release 1.1 read +0.2109 ns, release 1.0.1 +0.0386 ns (a miss of 61 ps that did not hold that
  release) and release 1.0 +0.0539 ns with an unchanged ECO stage, so until 954e995 the margin followed
  the base's placement and its loop-offset adder. The order logic of 954e995 no longer waits for the
  sum's upper bits (S[26] selects between two sums of the operands' upper bits), but it still follows
  S[26:16], and its cells in the order in which S settles were chosen from this base's arrivals; on
  another base a different bit can lead. The ECO stage is not a general tool: it serves this patch on
  this base. The patch's own count of base cells left without a reader is 187, and the edit removes
  140, those behind the nets whose readers it moves; the other 47 stay in place unread, which was not
  looked into further.
- Repeatability: from one database, detailed and global routing each repeated three times, with and
  without address-space randomisation. The earlier builds' differences (570, 584, 532, 535, 527 and
  564 antenna diodes after detailed routing, sign-off setup from +0.1134 to +0.2341 ns, one slew miss
  and one open net; runs record "Closure of the sign-off misses by class", sections 10 to 14) fit the
  capture buffers' names moving with the address space, found at detailed placement and fixed in
  c7836e7. Builds A and B of e88c035, on one host with different load beside them, agree at every
  stage database of both revisions and in every sign-off figure. Builds on another host, or at another
  thread count, have not been compared. The tools' own orderings were not looked into. For release
  1.1 one fresh-clone build was run; the 160 um trial, a scratch clone with the same flow content at the
  same eight threads, wrote the same final netlist and DEF (their routing digests were not compared).
- Spare cells: 96 of the 104 spare flip-flops sit on leaves below a clock gate and run only with that
  gate's unit (integration notes, section 10.3). The group area, 2.1% of the standard-cell area, is
  above the one to two percent first expected. The raw-line pair's channel holds a spare group too, and
  its cells moved over 50 um at the tree stage 51 times in the 160 um trial (10 in 1.0.1 build A); it
  was not widened. reports/spare_clocks.txt gives the leaves as the tree stage left them; a repair
  round that moves a leaf's driver is seen only by `make check-spares` on the final database. No
  metal-only change has been made on the spares, so their use is described (integration notes,
  section 10.4), not shown.
- The sign-off command's rtl check gave two verdicts on the same final files: in one full sign-off run
  of the 160 um trial (four jobs, beside the release build) it failed, reporting 88 registers' next
  states as different from the RTL after it had left `upper[0][17]` of the FFT transform, a register that
  synthesis merges into its equal bit 16, without a partner; run alone twice on the same files it
  passed, as it did in the release build's two sign-off runs and both release bars (runs record
  "Towards release 1.1", section 8). The final netlist was proved equal to the synthesized one in the
  failing run, and the synthesized netlist is byte for byte release 1.0.1's. The cause inside the
  command was not looked into; a rebuild's sign-off run may fail this check without a design change.
- The flow's own electrical report counts antenna diodes as fanout and the sign-off command does not.
  The third fresh-clone build's finish lists one pin at a fanout of 9 (a repair buffer whose net then got
  a diode) that sign-off passes, and the repair rounds' fanout repairs may answer such diodes.
- clk_core's arrivals spread over 2.2 ns at the slow corner, because the memory wrappers' read_pending
  registers sit on the early memory tree; the sign-off's port skew check passes. A tree cell's input
  (not a clock pin) has read up to 0.53 ns of slew at the typical corner (0.34 ns in the release build).
- Reset-domain crossings: the structural check and the delay simulation judge the functional mode.
  With `scan_mode` high the synchronizers pass their pins straight through and the domains are cleared
  at once, as before the mend. The delay simulation has one delay per cell, estimated wire loads, ideal
  clocks and no metastability model, so the offsets at which release 1.1's netlist fails are the
  model's, not the routed block's; it has not been run on a routed netlist. The FIFO's read side is in
  reset before the write pointer returns to 0 only while the `clk_core` period is below the `clk_pix`
  period (interface specification, section 10.1).
- The clears that now come at clock edges reach the flip-flops' clear pins, which are timed for
  recovery and removal. OpenSTA leaves paths through a clear pin to the readers untimed unless its
  preset and clear arcs are switched on, which the flow does not do; whether the sign-off command does
  was not looked into.
- Mutants: on main's build the sign-off mutant check reads 93% (28 of 30) and 85% (17 of 20 control),
  against 97% (29 of 30) on release 1.1, both above the specification's goals. The new survivor,
  number 4, holds `state[0]` at 1 in the compare for SETUP in rtl/axi_core_access.sv, so an idle access
  unit reports done while `core_ready` is low: a core access that starts at the very edge at which
  `core_ready` falls then ends with SLVERR one `clk_axi` edge earlier than in the RTL, and can complete
  on the side that owned the previous access. No bench run starts a core access at that edge, and no
  better test for it has been written; it stays a listed miss of the bench. Whether release 1.1's
  mutants included this one was not looked into. Survivor 22 (a memory
  wrapper's `read_pending` held at 1) is one of the four survivors proved equivalent at the ports
  (tests/formal). The resampler look-ahead constant (review row R3-1a) is caught by the bench run
  lookahead since 3973c87.
- The reset pins keep the 8 ns bound in shift mode rather than the 20 ns port budget, because their paths
  into an unrelated clock can only be bounded from the pin (runs record "Closure of the sign-off misses
  by class", section 2).
- The hand-off netlist check's table of port slacks (netlist_slacks_MODE_CORNER.txt) lists -12.18 ns of
  setup at the slow corner for the four AXI address bits that the block does not read
  (`s_axi_araddr[1:0]`, `s_axi_awaddr[1:0]`). These ports have no load and no timing path. The figure is
  the port's slack property as OpenSTA reports it there, the negated input delay; the check does not
  judge these slacks, and the cause was not looked into further.
- Main's hand-off views read hold +0.017 ns through the netlist and +0.005 ns through the model at
  the AXI outputs (`s_axi_arready`, fast corner, hand-off constraints), against +0.039 and +0.029 ns on
  release 1.1's, and the record outputs' hold rose (integration notes, section 9.2); why was not looked into. The hand-off netlist check's logs of release 1.1 carry 1,456 warnings that
  an object 'NULL' is not found, as many as the spare cells' open outputs; the check passes, and the
  warnings were not looked into further.
- The hand-off Liberty models hold no on-chip variation, and the chip-readable SDC counts port budgets
  from mean arrivals (integration notes).
- The block draws no metal or active fill. The kit's density rules, run on release 1.1's base GDS
  outside the sign-off command (whose drc leaves them out), put Activ, Metal1 to Metal5, TopMetal1 and
  TopMetal2 under their global minima (29%, 6 to 24%, 13% and 0%, against 35% and 25%), and the windowed
  fill rules of Metal1 to Metal5 fail (runs record "Density rules on the final GDS"). The chip's fill
  must meet them (integration notes, section 2.4); its effect on the block's timing was not estimated.
- The cell count is about 76% over the specification's estimate; the FFT engine alone is about 23,000 cells.

The design is flat, so no timing across levels is needed.

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, GNU make, `setarch` (util-linux;
every OpenROAD, Yosys and sby run goes with address-space randomisation off) and the IHP SG13G2 kit
under `$PDK_ROOT`.

## Test command

    make ci

It runs the model tests, the unit tests, the four-state reset check, the reset-domain crossing check on
the RTL and its failure on a copy with synchronizers that clear at once (`make rdc`, tests/rdc), `signoff
run signoff/ruidoso.toml --only lock,design,bench,coverage,mutants`, and the flow through detailed
placement with the floorplan check and `signoff run --early` on the placed database.

`make signoff` is the full pass: the flow from synthesis to GDS and the layout picture, `signoff run
signoff/ruidoso.toml` (every check, modes func and shift, all corners) and the project's own checks on
the final layout (record-register clock leaf, scan shift through all eight chains, cycle-for-cycle
comparison against the frozen RTL for the RTL and the final netlist, the netlist also over the
fringe-rule run, idle power, port and macro clock
arrival, TopMetal2, four-state reset, floorplan, spare cells and the spare check's failure on six broken
copies, and a repair round on the repaired database that must change nothing and keep every wire, `make
check-repair-idle`); then the functional ECO revision on the base's final
database with its own sign-off run and checks, and `make handoff handoff-check` for the views of both
revisions. Once the base is built, its sign-off run and checks go on beside the ECO revision's stage,
sign-off run and checks (scripts/signoff.sh; each sign-off run takes seven jobs, the ECO stage eight flow
threads). The release 1.1 build took 3 h 39 min: the base build 1 h 58 min, the ECO stage 31 min, the
sign-off runs 48 and 46 minutes, the lanes' own checks 23 and 17 minutes and the hand-off 6 minutes;
build A of release 1.0.1 took 4 h 1 min and build B 3 h 38 min on the same host. The ECO lane is the
critical one. What would bring a release build well under that, not acted on: the build step at 14
threads, a third repair round only when the second leaves a violation, and the ECO lane's checks and
the hand-off run side by side once the base lane has freed its cores (runs record "Towards release
1.0.1", section 7). The release bars (`signoff run signoff/NAME.toml --release`, for ruidoso and
ruidoso_eco) are not part of make signoff; they are run on its build afterwards, or beside its later
steps once each sign-off run has passed, and compare the figures that its `--record` runs wrote to
runs/signoff.csv; in build A they took 28 and 31 minutes, in the release 1.1 build 37 and 27 minutes. Earlier
two-lane passes (52be66c, a903e83, bb3d2f3) took 4 h 50 min, 3 h 40 min and 3 h 28 min.
