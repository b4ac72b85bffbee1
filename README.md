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

The picture is the routed and filled block of the second fresh-clone build at 64df450 (runs record
"Closure of the sign-off misses by class", section 10), streamed to GDS and drawn by flow/snapshot.py:
the calibration pairs in the west corners, the two FFT sets on the north and south edges of the centre
band with the raw-line pair between them, the history pair in the north-east corner, and the TopMetal1
supply straps over everything.

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst, the
floorplan in doc/floorplan.rst, the integration notes in doc/integration.rst and the review findings in
doc/design_review.rst. Run records are in runs/. The functional ECO revision is described in
eco/README.rst.

## Status

Both revisions have been signed off by the sign-off command, on the build of a fresh clone of 64df450
and an ECO stage run by hand on a copy of it (below). Release 1.0 is not declared. The latest `make
signoff`, in a fresh clone of a903e83 on an empty build folder (about 3 h 40 min on eight threads), signed
off the ECO revision and not the base (runs record "Closure of the sign-off misses by class", section
13):

- Base: `SIGNOFF FAIL ruidoso (not signed off): 25 passed; failed: routing, lvs, parasitics`. One new
  net, from the flip-flop `u_history.write_unwrap[30]` to the buffer that the second repair round's slew
  section had put beside it, was left with no wire and no guide while the router counted no violation.
  Setup +0.2341 ns, hold +0.0610 ns and electrical passed (the slew miss of 52be66c's make did not come
  back), and every own check of the base passed. The hand-off's six netlist checks of the base failed on
  the same net.
- ECO revision: `SIGNOFF PASS ruidoso_eco: 29 passed` (setup +0.0521 ns, hold +0.0610 ns, 176 cells
  added, none moved), and the release bars on the same build (`--release`) passed with 30. The ECO
  repair's own guard had found the base's open net and routed it. Every own check of the ECO lane and
  the hand-off checks of the ECO revision's views passed.

Since that run, the guard that routes nets left without wires runs in every repair round of the base too
(flow/route_guard.tcl, ccab8c3). Rerun by hand from the failing build's first-round database, the second
round routed the open net with no violation, and the sign-off run of that build passed every check but
the record check (`SIGNOFF FAIL ruidoso: 28 passed; failed: record`): the count of endpoints under
exceptions read 5,806 against the 5,798 of the signed-off build, which the command holds exactly. The two
more are input pins of antenna diodes on reset nets, so the count follows the router's diodes; a make
signoff records its own figures and is not held to it. A fresh-clone `make signoff` of the commit that
carries the guard is owed before release 1.0; signoff/pending lists the base's miss.

The signed-off base build: `make signoff` in a fresh clone of 64df450, on an empty build folder
of its own and without interruption, built the block to GDS in about 2 h 30 min on eight threads, and
the sign-off command (`signoff run signoff/ruidoso.toml -j 8 --record`) ended `SIGNOFF PASS ruidoso: 28
passed; not applicable: lock, frozen, rebuilt, levels, faults, record` (runs record "Closure of the
sign-off misses by class", section 10). The flow's finish read setup +0.149 ns at the slow corner and
hold +0.062 ns at the fast corner in both modes, which the sign-off run confirmed (+0.1485 and
+0.0617 ns). The RTL is frozen at cff76ce (specification, section 14), and the outline at 2,750 by
1,719 um. The three misses of the first fresh-clone build (shift-mode hold, one net over its
capacitance limit, clock slew at one leaf) were fixed in the repair stage after routing (section 9 of
that record).

Every own check of `make signoff` passed on that build. The make passed the clock-leaf check, scan
shift (8 chains), and the cycle-for-cycle comparisons of the RTL and the final netlist against the
frozen RTL (103,024 core cycles, 64 of 64 records), and was stopped in the idle-power step when its
machine session ended. The remaining steps (idle power, port clocks, TopMetal2, four-state reset,
floorplan) were run afterwards in the same clone on the same build, with the commands of its
scripts/signoff.sh, and passed: idle power 12.12% of full load (6.830 of 56.344 mW).

The functional ECO revision (eco/) patches the routed base with the planned order logic
(eco/tracker_order.sv). `make eco` with the scripts of 7c5e959, on a copy of that signed-off base,
added 183 cells (173 without antenna diodes, as the sign-off counts) and moved none, and its finish read
setup +0.125 ns and hold +0.059 ns. `signoff run signoff/ruidoso_eco.toml -j 7 --record` on it ended
`SIGNOFF PASS ruidoso_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record` (setup
+0.1255 ns, hold +0.0593 ns; runs record "First trials of the ECO stage", section "Buffers in series").
The earlier miss on this base (setup -0.287 ns) came from runs of 13 and 16 buffers in series that the
cone's timing repair had strung on the tracker loop; the repair now removes them and resizes instead.
On the ECO revision the own checks of make signoff's ECO lane were run in the same clone: scan shift
through all eight chains with the new flip-flop (`SCAN PASS chains=8`), the comparison of the patched RTL
against the frozen RTL (equal over the workload run, different in `rec_data` over the fringe-rule run, as
it must be), and its final netlist against the patched RTL over both runs (103,024 and 146,047 core
cycles, 64 and 128 records, COMPARE PASS), and idle power, 12.12% of full load (6.831 of 56.342 mW).
The base's final netlist also passed the comparison with the frozen RTL over the fringe-rule run
(146,047 core cycles, 128 records), which make signoff now runs too. `make handoff handoff-check` in
that clone built the views of both revisions and passed (doc/integration.rst, section 9).

A third fresh clone, of 21bfedb, whose base scripts equal those of 64df450, ran `make signoff` on an
empty build folder without interruption through the base: `SIGNOFF PASS ruidoso: 28 passed` (setup
+0.1199 ns, hold +0.0601 ns), and every own check of the base passed, idle power 12.10% of full load.
Its stage summaries equal the second clone's up to global routing, and its detailed route differed (584
antenna diodes against 570), hence 0.029 ns less setup slack. It was stopped in its ECO step, which at
that commit still strung buffers in series (runs record "Closure of the sign-off misses by class",
section 11).

## Targets against results

Base figures come from the fresh-clone build of 64df450 and its sign-off run (runs record "Closure of
the sign-off misses by class", section 10), idle power from the same build. ECO figures come from the ECO
stage of 7c5e959 on a copy of that build and its sign-off run (runs record "First trials of the ECO
stage", section "Buffers in series"). The builds of 52be66c and a903e83, whose base sign-off runs
failed, are not in the table; their figures are under Status and in the runs records.

| Target | Specification | Base | ECO revision | Run |
|---|---|---|---|---|
| Sustained line rate | at most 1,200 core cycles per line | 1,199.6 | 1,199.6 | signoff bench, workload run |
| Record latency | fixed | 2,657 core cycles from the line's last pixel, every line | 2,657 | signoff bench, workload run |
| Core clock, slow corner with OCV | 8.51 ns, setup met | WNS +0.149 ns, TNS 0 | WNS +0.125 ns, TNS 0 | signoff slack, both modes |
| Hold, all corners, both modes | met | WNS +0.062 ns | WNS +0.059 ns | signoff slack |
| Recovery and removal | met | met in both modes | met in both modes | signoff slack |
| Clock slew | at most 150 ps at the typical corner | 126.8 ps | 126.7 ps | signoff clocks |
| Electrical | within the kit's and macros' limits | met | met | signoff electrical |
| Die area | at most 4,830,000 um2 | 4,827,922 um2 | 4,827,922 um2 | signoff goals |
| Utilization | 52% | 52.3% (cells without fill and macros over the core) | 52.3% | finish |
| Routed standard-cell area | | 1.141 mm2 without fill | 1.142 mm2 | finish |
| Logic cells | about 32,000 estimated, ceiling 64,000 | 56,468 | 56,456 | signoff size |
| ECO cells added and moved | at most 250 and 500 | | 173 (183 with antenna diodes) and 0 | signoff goals, frozen |
| Coverage | 90% lines and branches | 99.3% lines, 98.0% branches | 99.3% lines, 98.0% branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 control | 93% (28 of 30), 85% (17 of 20) | 93%, 85% | signoff mutants |
| Routing | no violation | 0 router violations, 0 antenna nets, DRC and LVS pass | same | route, signoff drc and lvs |
| Idle power | at most 15% of full load | 12.12% (6.830 of 56.344 mW) | 12.12% (6.831 of 56.342 mW) | scripts/idle_power.py on the final netlist |
| Envelope estimator error | at most 0.2 fringe at 32 fringes per bin | 0.031 fringe | same model | model test |

## Open items

- Release 1.0 is not declared. Of the two `make signoff` runs that built and judged both revisions in
  one pass, 52be66c's failed both sign-off runs and a903e83's failed the base's (Status). The signed-off
  pair is the fresh-clone base of 64df450 with its ECO stage run by hand (`make eco`, scripts of
  7c5e959, seven threads rather than make signoff's eight) on a copy of it; the release bars passed on
  those two builds (`SIGNOFF PASS ruidoso: 29 passed` and `SIGNOFF PASS ruidoso_eco: 30 passed`, lock,
  rebuilt, levels and faults not applicable). A fresh-clone `make signoff` of ccab8c3 or later is owed.
  signoff/pending lists the base's miss of a903e83's run with its figures.
- The repair rounds' guard for nets without wires has run once in the base flow, by hand on a copy, and
  routed one net; the ECO's copy of it ran in two ECO stages (one net each). Its failure branch, a net
  still without a wire after its route, has not been seen to fire. It finds only nets with no wire at
  all: a net with a wire that misses one of its pins is left to the sign-off command's routing and lvs
  checks. Its own detailed route gets no antenna round after it.
- New nets from a repair (the slew section's buffers, the ECO's kept buffers) get no guide from the
  incremental global route when their pins lie close together. The cause in the router was not looked
  into; the guard answers the effect.
- A round's own route can still bring a net over a limit that no later round sees: the slew miss of
  52be66c's build first appeared after the first round and grew in each later round (2.83, 2.92, then
  3.03 ns at the finish). The slew and capacitance sections act on the extraction at the start of each
  round only.
- The ECO's timing repair still needs the buffer move, and the runs of buffers in series that it strings
  are removed afterwards by name. Its setup margin at the finish was +0.125 ns on the signed-off base,
  +0.052 ns in a903e83's make, and +0.020 and +0.001 ns in two by-hand trials, the second on the
  guard's by-hand base (runs record "First trials of the ECO stage"). There the worst path's
  `sg13g2_o21ai_1` drove 0.13 pF through an antenna diode 550 um away, placed in the edit for its net's
  long wire to a flip-flop and left on the net after the repair had buffered that load. Since bb3d2f3
  the repair removes the diodes of every net that it routes again; on the same copy it removed that one
  diode and the finish read +0.203 ns, sign-off +0.2027 ns (section "Rerouted nets without their old
  diodes"). That is one trial. Routing has taken up to 0.113 ns from the repair's estimate, more than
  the cone's 0.10 ns margin, which the repair itself does not reach (+0.087 to +0.090 ns before the
  buffers in series are removed).
- The flow does not repeat its result exactly at a fixed thread count of eight. Global routing gave
  +0.105 ns in the first fresh-clone build and +0.063 ns in the second and third, from equal tree
  summaries; detailed routing then differed in each of the second to fifth (570, 584, 532 and 535
  antenna diodes), and so did their sign-off results: setup +0.1485, +0.1199, +0.1988 and +0.2341 ns, the
  fourth's one slew miss and the fifth's open net (runs record "Closure of the sign-off misses by class",
  sections 10 to 13). Other runs shared the machine each time. The cause was not looked into.
- The flow's own electrical report counts antenna diodes as fanout and the sign-off command does not.
  The third fresh-clone build's finish lists one pin at a fanout of 9 (a repair buffer whose net then got
  a diode) that sign-off passes, and the repair rounds' fanout repairs may answer such diodes.
- clk_core's arrivals spread over 2.2 ns at the slow corner, because the memory wrappers' read_pending
  registers sit on the early memory tree; the sign-off's port skew check passes. A tree cell's input
  (not a clock pin) reads 0.53 ns of slew at the typical corner.
- An rst_axi_n assertion that reaches a calibration port inside the macro's setup and hold window of the
  write edge is not simulated (review row R3-2); the reset pins' paths are bounded, not timed.
- The resampler look-ahead constant (review row R3-1a) was a survivor of the sign-off mutant check until
  the bench run lookahead was added at 3973c87. The sign-off command's function checks on the sources of
  af7b4ec (`signoff run signoff/ruidoso.toml --only design,bench,coverage,mutants -j 7`) passed, and the
  mutant check then caught it: 97% (29 of 30) and 85% (17 of 20 control). The sign-off run of the by-hand
  guard build (Status), with the sources of ccab8c3, read the same mutant figures and passed the run on
  the synthesized and final netlists (gatesim). The run's expected records rest on the frozen RTL's
  choice where the interface allows either: a table word committed during a line is seen by that line
  because the reads run at most 16 words ahead. On the ECO revision's bench, which carries the same
  run, the function checks of ccab8c3's sources (`signoff run signoff/ruidoso_eco.toml --only
  design,bench,coverage,mutants -j 6`) passed with the same mutant figures. Four other survivors are
  proved equivalent at the ports (tests/formal).
- The reset pins keep the 8 ns bound in shift mode rather than the 20 ns port budget, because their paths
  into an unrelated clock can only be bounded from the pin (runs record "Closure of the sign-off misses
  by class", section 2).
- The hand-off Liberty models hold no on-chip variation, and the chip-readable SDC counts port budgets
  from mean arrivals (doc/integration.rst).
- The block draws no metal or active fill. The kit's density rules, run once on the base's final GDS
  outside the sign-off command (whose drc leaves them out), put Activ, Metal1 to Metal5, TopMetal1 and
  TopMetal2 under their global minima (29%, 6 to 24%, 13% and 0%, against 35% and 25%), and the windowed
  fill rules of Metal1 to Metal5 fail (runs record "Density rules on the final GDS"). The chip's fill
  must meet them (doc/integration.rst, section 2.4); its effect on the block's timing was not estimated.
- The cell count is about 76% over the specification's estimate; the FFT engine alone is about 23,000 cells.

The design is flat, so no timing across levels is needed.

## Tools

The project needs the installed `signoff` command (its sign-off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, GNU make and the IHP SG13G2 kit
under `$PDK_ROOT`.

## Test command

    make ci

It runs the model tests, the unit tests, the four-state reset check, `signoff run signoff/ruidoso.toml
--only lock,design,bench,coverage,mutants`, and the flow through detailed placement with the floorplan
check and `signoff run --early` on the placed database.

`make signoff` is the full pass: the flow from synthesis to GDS and the layout picture, `signoff run
signoff/ruidoso.toml` (every check, modes func and shift, all corners) and the project's own checks on
the final layout (record-register clock leaf, scan shift through all eight chains, cycle-for-cycle
comparison against the frozen RTL for the RTL and the final netlist, the netlist also over the
fringe-rule run, idle power, port and macro clock
arrival, TopMetal2, four-state reset, floorplan); then the functional ECO revision on the base's final
database with its own sign-off run and checks, and `make handoff handoff-check` for the views of both
revisions. Once the base is built, its sign-off run and checks go on beside the ECO revision's stage,
sign-off run and checks (scripts/signoff.sh; each sign-off run takes seven jobs, the ECO stage eight flow
threads). In the two passes run so far with the two lanes (fresh clones of 52be66c and a903e83) the
base build took 2 h 44 min and 2 h 1 min on eight threads, the ECO stage 46 and 35 minutes, each
sign-off run 35 to 56 minutes and the hand-off 4 to 6 minutes, about 4 h 50 min and 3 h 40 min in all.
The reason for the difference in build time was not looked into.
