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
and an ECO stage run by hand on a copy of it (below). Release 1.0 is not declared: the one `make signoff`
of a single commit that built and judged both revisions, in a fresh clone of 52be66c, ended with both
sign-off runs failing (runs record "Closure of the sign-off misses by class", section 12):

- Base: `SIGNOFF FAIL ruidoso (not signed off): 27 passed; failed: electrical`. One net, from an
  `sg13g2_o21ai_1` to a flip-flop 300 um away, read 3.03 ns of slew against 2.51 ns at the slow corner.
  Its detailed route differed from the earlier builds' (532 antenna diodes, against 570 and 584), and
  the repair rounds after routing saw the miss but did not mend it. Setup +0.1988 ns and hold
  +0.0586 ns passed, and every own check of the base passed.
- ECO revision: `SIGNOFF FAIL ruidoso_eco (not signed off): 25 passed; failed: routing, lvs, parasitics,
  electrical`. The ECO's repair left one new two-pin net without any wire (routing, lvs and parasitics
  all name it), and the base's slew miss stayed (2.72 ns). Setup +0.0882 ns and hold +0.0590 ns passed,
  179 cells were added (limit 250) and none moved, and the ECO lane's own checks passed.

Two changes since that run answer the two misses, neither yet judged by a `make signoff` of its own:
the repair rounds now give the driver of a net near its slew limit on the extraction a larger cell or a
buffer (flow/route_repair.tcl), and the ECO's repair routes again any net left without a wire and fails
if one remains (flow/eco_common.tcl, flow/eco_repair.tcl). The first was tried on a copy of the failing
build, its last repair round and finish run by hand: one driver was buffered and one resized, and the
sign-off run of that build ended `SIGNOFF PASS ruidoso: 29 passed` (setup +0.1988 ns, hold +0.0606 ns,
the record check against the signed-off build's figures included). The second was tried on the failing
ECO database: the open net got its wire with no router violation. No ECO stage has run with it yet, and a
fresh-clone `make signoff` of the commit that carries both is owed before release 1.0.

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
stage", section "Buffers in series"). The build of 52be66c, whose sign-off runs failed, is not in the
table; its figures are under Status.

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

- Release 1.0 is not declared. The only `make signoff` that built and judged both revisions in one
  pass (fresh clone of 52be66c) failed both sign-off runs and the hand-off check (Status). The signed-off
  pair is the fresh-clone base of 64df450 with its ECO stage run by hand (`make eco`, scripts of
  7c5e959, seven threads rather than make signoff's eight) on a copy of it; the release bars passed on
  those two builds (`SIGNOFF PASS ruidoso: 29 passed` and `SIGNOFF PASS ruidoso_eco: 30 passed`, lock,
  rebuilt, levels and faults not applicable). A fresh-clone `make signoff` of the present scripts is
  owed. signoff/pending lists the two misses of 52be66c's run with their figures.
- The repair rounds' new slew section and the ECO repair's routing of nets left without a wire were each
  tried once, by hand, on the failing build of 52be66c; neither has run inside a make from the start.
- A round's own route can still bring a net over a limit that no later round sees: the slew miss of
  52be66c's build first appeared after the first round and grew in each later round (2.83, 2.92, then
  3.03 ns at the finish). The slew and capacitance sections act on the extraction at the start of each
  round only.
- The ECO's timing repair still needs the buffer move, and the runs of buffers in series that it strings
  are removed afterwards by name. Its margin on the signed-off base is +0.125 ns at the finish.
- The flow does not repeat its result exactly at a fixed thread count of eight. Global routing gave
  +0.105 ns in the first fresh-clone build and +0.063 ns in the second and third, from equal tree
  summaries; detailed routing then differed in each of the second, third and fourth (570, 584 and 532
  antenna diodes), and so did their sign-off results: setup +0.1485, +0.1199 and +0.1988 ns, and the
  fourth's one slew miss (runs record "Closure of the sign-off misses by class", sections 10 to 12).
  Other runs shared the machine each time, least in the fourth. The cause was not looked into.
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
  mutant check then caught it: 97% (29 of 30) and 85% (17 of 20 control). The run's expected records rest
  on the frozen RTL's choice where the interface allows either: a table word committed during a line is
  seen by that line because the reads run at most 16 words ahead. It has not been simulated on the
  netlists, and the mutant check has not been run on the ECO revision's bench, which carries the same
  run. Four other survivors are proved equivalent at the ports (tests/formal).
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
threads). In the one pass run so far with the two lanes (fresh clone of 52be66c) the base build took
2 h 44 min on eight threads, the ECO stage 46 minutes, each sign-off run about 55 minutes and the
hand-off 6 minutes, about 4 h 50 min in all.
