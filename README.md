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

The picture is the routed and filled block of the frozen RTL streamed to GDS (runs record "Routed block
of the frozen RTL", flow files of d64d35b), drawn by flow/snapshot.py: the calibration pairs in the west
corners, the two FFT sets on the north and south edges of the centre band with the raw-line pair between
them, the history pair in the north-east corner, and the TopMetal1 supply straps over everything.

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst, the
floorplan in doc/floorplan.rst and the review findings in doc/design_review.rst. Run records are in runs/.

## Status

The design is not signed off. The RTL is frozen at commit cff76ce (specification, section 14), and the
outline is derived from the first pass's routed standard-cell area (doc/floorplan.rst, section 2). The
frozen RTL has been built from synthesis to GDS with the flow files of d64d35b (runs/second_routing.rst):
after the repair that follows detailed routing, the finish stage's extraction reads setup +0.282 ns at
the slow corner and hold +0.045 ns at the fast corner, with no router violation and no antenna net.
The sign-off command on that block (`signoff run signoff/ruidoso.toml -j 10 --record`) ended `SIGNOFF
FAIL ruidoso (not signed off): 26 passed; failed: slack; open: clocks, electrical`. Functional-mode setup
and hold now pass at every corner, so their two pending rows failed as stale, and shift-mode recovery was
a new miss; with the pending list corrected, `--only slack` reads it open. DRC, LVS, the comparison with
the RTL, equivalence, gate-level simulation of both netlists, IR, power, coverage and mutants pass. The
project's own checks pass except idle power (15.19% against 15%).

The first full pass (`make signoff` in a fresh clone, runs/full_signoff.rst) ran on the RTL of 41089a2.
The changes since are in runs/axi_crossings.rst (two RTL changes, cycle-identical at the ports),
runs/second_pass.rst (register names, estimates fitted to extraction, read-capture clock branches,
clock power, global-route adjustments) and runs/route_repair.rst (repair after detailed routing). A
`make signoff` in a fresh clone of 79da748 stopped at global route with 99 gcells of overflow, and the
routed block above comes from a worktree build, not from `make signoff` in a fresh clone.

## Targets against results

The figures below come from the runs named, at the commit given. "Routed block" is the run of
runs/second_routing.rst (RTL cff76ce, flow files d64d35b).

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Sustained line rate | at most 1,200 core cycles per line | 1,199.6 | signoff bench, workload run, cff76ce |
| Record latency | fixed | 2,657 core cycles from the line's last pixel, every line | signoff bench, workload run, cff76ce |
| Core clock, routed, slow corner with OCV | 8.51 ns, setup met | WNS +0.282 ns, TNS 0 (flow's extraction) | routed block, finish, d64d35b |
| Hold, routed, fast corner | met | WNS +0.045 ns, TNS 0 (flow's extraction) | routed block, finish, d64d35b |
| Utilization | 52% | 52.2% routed (cells without fill and macros over the core) | routed block, finish, d64d35b |
| Routed standard-cell area | | 1.136 mm2 without fill | routed block, finish, d64d35b |
| Logic cells | about 32,000 estimated, ceiling 64,000 | 56,484 | routed block, synthesis, cff76ce |
| Aspect ratio | about 1.6:1 | 2,750.40 x 1,719.90 um core (1.6:1) | outline |
| Coverage | 90% lines and branches | 99.3% lines, 98.0% branches | signoff coverage, cff76ce |
| Mutants | 85% of 30, 70% of 20 control | 93% (28 of 30), 85% (17 of 20) | signoff mutants, cff76ce |
| Envelope estimator error | at most 0.2 fringe at 32 fringes per bin | 0.031 fringe | model test |
| Routing | no violation | 0 router violations, 0 antenna nets, 451 diodes | routed block, route and repair, d64d35b |
| Setup, sign-off, both modes, all corners | met | functional mode met at every corner; shift mode -0.522 ns (setup) and -0.629 ns (recovery) on rst_core_n paths at the slow corner | routed block, signoff slack, d64d35b |
| Hold, sign-off, both modes, all corners | met | functional mode met; shift mode -0.253 ns, scan_in[3] into one capture register | routed block, signoff slack, d64d35b |
| Clock slew | at most 150 ps at the typical corner | 464.72 ps at a memory wrapper's read_pending, 33 of 7,094 clock pins over | routed block, signoff clocks, d64d35b |
| Electrical | within the kit's and macros' limits | 23 slew and 18 capacitance pins over at the slow corner | routed block, signoff electrical, d64d35b |
| Idle power | at most 15% of full load | 15.19% (8.885 of 58.498 mW, final netlist with extracted parasitics), not met | routed block, scripts/idle_power.py on 6_final.v, d64d35b |

## Open items

- Setup and recovery in shift mode: rst_core_n reaches register data and reset pins through the reset
  synchronizers' scan bypass in up to 8.6 ns against the 8 ns that shift mode allows the reset pins
  (-0.522 and -0.629 ns). The flow times the functional mode only, where those pins are bounded by the
  same 8 ns but reach the registers through the synchronizers.
- Hold in shift mode: scan_in[3] into the scan input of one FFT read-capture register, -0.253 ns.
- Clock slew: 464.72 ps against 150 ps at the typical corner, 33 pins. The memory wrappers'
  ungated `read_pending` registers, one beside each macro, share leaves that run across the block; a
  buffer by each far sink, or a leaf of its own per macro, would end those long leaf nets.
  `repair_clock_nets -max_wire_length 250` did not shorten them in a trial on the clock-tree database.
- Electrical: 23 slew and 18 capacitance pins over at the slow corner (the scan-enable net into three FFT
  clock gates, FFT bank data pins, capture-register outputs). The repair after routing judges the nets
  that it changes on estimates until the finish extracts them again, and left these.
- Idle power: 15.19% against 15% (15.98% in the first pass). The free clock network still toggles in
  idle: the trunk to the unit gates, the tree builder's balance chains ahead of them (125 links of
  `sg13g2_buf_8`) and the memory tree.
- The routed block of the frozen RTL comes from a worktree build and a sign-off run by hand with the
  commands of `scripts/signoff.sh`; `make signoff` in a fresh clone has not been repeated since the
  global-route adjustments changed (a fresh clone of 79da748 stopped at global route with 99 gcells of
  overflow).
- The cell count is about 76% over the specification's estimate; the FFT engine alone is about 23,000 cells.
- Mutant survivors: a resampler look-ahead constant whose change stays within its queue, the FFT bank
  capture enable, the FFT negate phase, the CORDIC direction capture and the history read select, which
  were analysed as not reachable at the ports, and a history pointer bit that no run reaches.
- The tracker loop measures about 6.4 ns at the slow corner after placement, not the plan's 4 ns; it
  closes in one cycle without exceptions.
- An AXI reset that lands on the access edge of a calibration table write can corrupt that word.
- The workload run sets no correction bit, so the port comparison alone would not see a change of the
  fringe-order rule; the jumps and onechannel runs of the bench do.
- The functional ECO (its patch, its configuration and its bench case) is not started.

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
arrival, TopMetal2, four-state reset, floorplan). It takes about three hours on eight threads.
