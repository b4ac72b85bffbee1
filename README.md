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

The base revision is signed off. `make signoff` in a fresh clone of 64df450, on an empty build folder
of its own and without interruption, built the block to GDS in about 2 h 30 min on eight threads, and
the sign-off command (`signoff run signoff/ruidoso.toml -j 8 --record`) ended `SIGNOFF PASS ruidoso: 28
passed; not applicable: lock, frozen, rebuilt, levels, faults, record` (runs record "Closure of the
sign-off misses by class", section 10). The flow's finish read setup +0.149 ns at the slow corner and
hold +0.062 ns at the fast corner in both modes, which the sign-off run confirmed (+0.1485 and
+0.0617 ns). The RTL is frozen at cff76ce (specification, section 14), and the outline at 2,750 by
1,719 um. The three misses of the first fresh-clone build (shift-mode hold, one net over its
capacitance limit, clock slew at one leaf) were fixed in the repair stage after routing (section 9 of
that record).

The same `make signoff` goes on to the project's own checks on the block and then to the functional
ECO revision. Of the own checks, only the record register's clock-leaf check had finished on this build
when these figures were taken (`CLOCK LEAF PASS: 62 record flip-flops on 14 leaves, fewest sinks 2`).
The scan shift, cycle-for-cycle comparisons, idle power, port clocks, TopMetal2, four-state reset and
floorplan checks are not recorded for this build; on the first fresh-clone build (ccc5d99) they all
passed, idle power at 12.10% of full load. That clone also runs the ECO stage of 64df450, which is the earlier method
with 429 cells.

The functional ECO revision (eco/) now patches the routed base with the planned order logic
(eco/tracker_order.sv) instead of resynthesized cones. On the first fresh-clone base (ccc5d99) it added
182 cells and moved none (limits 250 and 500), its finish read setup +0.057 ns and hold +0.060 ns,
its final netlist equals the patched RTL cycle for cycle over the workload and fringe-rule runs, its
scan shift passes, and the sign-off groups equiv and frozen pass; slack and electrical failed there
only on that base's own misses (runs record "First trials of the ECO stage", last section). On the
signed-off base of 64df450 its edit first stopped on four antenna diodes beside the filler (fixed in
a709eed). The rerun (stage report of `make eco` in a clone of a709eed on a copy of that base) added
221 cells and moved none, hold +0.060 ns, but its finish read setup -0.287 ns at the slow corner (TNS
-1.248 ns) on the tracker loop, so the revision is not closed there. Its sign-off run was not made, so
it has no sign-off verdict, and release 1.0 is not declared.

## Targets against results

Figures come from the fresh-clone build of 64df450 and its sign-off run (runs record "Closure of the
sign-off misses by class", section 10), unless another run is named.

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained line rate | at most 1,200 core cycles per line | 1,199.6 | signoff bench, workload run |
| Record latency | fixed | 2,657 core cycles from the line's last pixel, every line | signoff bench, workload run |
| Core clock, slow corner with OCV | 8.51 ns, setup met | WNS +0.149 ns, TNS 0 | signoff slack, both modes |
| Hold, all corners, both modes | met | WNS +0.062 ns | signoff slack |
| Recovery and removal | met | met in both modes | signoff slack |
| Clock slew | at most 150 ps at the typical corner | met (flow's report 127 ps worst) | signoff clocks |
| Electrical | within the kit's and macros' limits | met | signoff electrical |
| Die area | at most 4,830,000 um2 | 4,827,900 um2 | signoff goals |
| Utilization | 52% | 52.3% (cells without fill and macros over the core) | finish |
| Routed standard-cell area | | 1.141 mm2 without fill | finish |
| Logic cells | about 32,000 estimated, ceiling 64,000 | 56,468 | signoff size |
| Coverage | 90% lines and branches | 99.3% lines, 98.0% branches | signoff coverage |
| Mutants | 85% of 30, 70% of 20 control | 93% (28 of 30), 85% (17 of 20) | signoff mutants |
| Routing | no violation | 0 router violations, 0 antenna nets, DRC and LVS pass | route, signoff drc and lvs |
| Idle power | at most 15% of full load | not run on this build; 12.10% (6.812 of 56.319 mW) on the first fresh-clone build (ccc5d99) | scripts/idle_power.py on the final netlist |
| Envelope estimator error | at most 0.2 fringe at 32 fringes per bin | 0.031 fringe | model test |

## Open items

- Release 1.0 is not declared, because the functional ECO revision has no sign-off verdict (see Status).
- Global routing did not repeat its result at a fixed thread count of eight: the second fresh-clone
  build read setup +0.063 ns after it against +0.105 ns in the first, from the same placed and clocked
  database (runs record "Closure of the sign-off misses by class", section 10). The cause was not
  looked into.
- The last round of repair after routing is judged only by the finish and the sign-off run. A net that
  its detailed route brings near a limit gets no further round.
- clk_core's arrivals spread over 2.2 ns at the slow corner, because the memory wrappers' read_pending
  registers sit on the early memory tree; the sign-off's port skew check passes. A tree cell's input
  (not a clock pin) reads 0.53 ns of slew at the typical corner.
- An rst_axi_n assertion that reaches a calibration port inside the macro's setup and hold window of the
  write edge is not simulated (review row R3-2); the reset pins' paths are bounded, not timed.
- Mutant survivor: the resampler look-ahead constant (review row R3-1a) has no test or proof. Four other
  survivors are proved equivalent at the ports (tests/formal).
- The reset pins keep the 8 ns bound in shift mode rather than the 20 ns port budget, because their paths
  into an unrelated clock can only be bounded from the pin (runs record "Closure of the sign-off misses
  by class", section 2).
- The hand-off Liberty models hold no on-chip variation, and the chip-readable SDC counts port budgets
  from mean arrivals (doc/integration.rst).
- TopMetal1's strap density (about 13%) lies under the technology LEF's minimum density of 25%, which no
  deck run here checks.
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
comparison against the frozen RTL for the RTL and the final netlist, idle power, port and macro clock
arrival, TopMetal2, four-state reset, floorplan); then the functional ECO revision on the base's final
database with its own sign-off run and checks, and `make handoff handoff-check` for the views of both
revisions. The base takes about three hours on eight threads.
