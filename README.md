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

The picture is the routed and filled block streamed to GDS (run "same, finish" after "2,750 x 1,719,
Metal3 0.45" in runs/index.rst, flow files of commit 8275905), drawn by flow/snapshot.py: the calibration pairs in the west corners,
the two FFT sets on the north and south edges of the centre band with the raw-line pair between them, the
history pair in the north-east corner, and the TopMetal1 supply straps over everything.

The specification is doc/specification.rst, the ports and registers are in doc/interface.rst, the
floorplan in doc/floorplan.rst and the review findings in doc/design_review.rst. Run records are in runs/.

## Status

The design is not signed off. The first full pass (`make signoff` in a fresh clone, runs/full_signoff.rst)
built the block from synthesis to GDS and ran the sign-off command in both modes and the project's own
checks; its routed block is the one pictured and the source of the routed figures below. The second pass
changes the RTL in two places (setup paths between `clk_axi` and `clk_core`, and the input stage's
calibration select), names the flip-flops as the RTL does, fits the estimates' wire capacitance to the
first pass's extraction, builds the read-capture clock branches inside the pair channels with less clock
power, and adds timing repair after detailed routing (runs/second_pass.rst, runs/axi_crossings.rst,
runs/route_repair.rst). Its `make signoff` in a fresh clone stopped at global route: 99 gcells of
overflow after the repairs and setup -2.417 ns on the estimates, so detailed routing was not started. The
RTL is frozen at commit cff76ce (specification, section 14), and the outline is derived from the first
pass's routed standard-cell area (doc/floorplan.rst, section 2).

Closed in the first pass's sign-off run: function (bench, gate-level simulation on the synthesized and
final netlists, coverage, mutants, equivalence of the synthesized and final netlists), structure of the
netlist with its listed exceptions, crossings, placement, macros, grid, routing (no router violation, open
or short), antennas, DRC, LVS, power and IR, and the constraints checks. The comparison of the netlist
with the RTL (sign-off check rtl), open in that run, passes on the placed database of the second pass's
synthesis (`signoff run --only rtl -D final=4_place`). The project's own checks on the first pass's final
layout pass: scan shift through all eight chains, cycle-for-cycle port comparison of the RTL and of the
final netlist against the frozen RTL, port and macro clock arrival, no TopMetal2 shape, the
record-register clock leaf, four-state reset and the floorplan check.

Open (signoff/pending, with figures): setup and hold in both modes, electrical slew and capacitance,
clock slew, and the project's idle-power target. See "Open items".

## Targets against results

The figures below come from the runs named, at the commit given.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Sustained line rate | at most 1,200 core cycles per line | 1,199.6 | signoff bench, workload run, cff76ce |
| Record latency | fixed | 2,657 core cycles from the line's last pixel, every line | signoff bench, workload run, cff76ce |
| Core clock, routed, slow corner with OCV | 8.51 ns, setup met | WNS -3.424 ns, TNS -254.9 ns (flow's extraction), not met | first pass, finish, 8275905 |
| Core clock, global route, slow corner with OCV | 8.51 ns, setup met | WNS -2.417 ns, TNS -79.6 ns on estimates, 99 gcells of overflow | second pass, global route, 79da748 |
| Hold, routed, fast corner | met | WNS -0.370 ns, TNS -1.041 ns (flow's extraction), not met | first pass, finish, 8275905 |
| Utilization | 52% | 51.8% routed (cells without fill and macros over the core) | first pass, finish, 8275905 |
| Routed standard-cell area | | 1.120 mm2 without fill | first pass, finish, 8275905 |
| Logic cells | about 32,000 estimated, ceiling 64,000 | 56,484 | synthesis, cff76ce |
| Aspect ratio | about 1.6:1 | 2,750.40 x 1,719.90 um core (1.6:1) | outline |
| Coverage | 90% lines and branches | 99.3% lines, 98.0% branches | signoff coverage, cff76ce |
| Mutants | 85% of 30, 70% of 20 control | 93% (28 of 30), 85% (17 of 20) | signoff mutants, cff76ce |
| Envelope estimator error | at most 0.2 fringe at 32 fringes per bin | 0.031 fringe | model test |
| Routing | no violation | 0 router violations, 0 antenna nets, 323 diodes | first pass, route, 8275905 |
| Clock slew | at most 150 ps at the typical corner | 622 ps at a calibration capture register, 182 of 6,896 clock pins over | first pass, signoff clocks, 8275905 |
| Idle power | at most 15% of full load | 15.98% (9.43 of 59.00 mW, final netlist with extracted parasitics), not met | first pass, scripts/idle_power.py on 6_final.v, 8275905 |

## Open items

- Setup at the slow corner. In the first pass's routed block, WNS -3.424 ns, mostly on paths between
  `clk_axi` and `clk_core`, which the RTL change of 2e59599 turned into register-to-register paths: at the
  second pass's global route they have 0.26 ns to spare. That global route reads -2.417 ns on the input
  stage's calibration select (changed in cff76ce, not yet through layout), -1.0 ns from the AXI write-data
  registers to the calibration macros' data pins, and -0.33 ns on the FFT read-out.
- Global-route overflow: the second pass's first route had none at Metal3 0.20 and Metal5 0.10, but the
  repairs' incremental routes left 99 gcells in the upper calibration pair's channel, which opens only at
  its east end. The flow now uses 0.10 and 0.05; that setting has not been through a full global route
  of the current RTL yet.
- Hold at the fast corner: WNS -0.370 ns in the first pass's routed block. The repair after routing took
  it to -0.021 ns on that block in a trial (runs/route_repair.rst).
- The repair after routing judges each net that it changes on a placement estimate until the finish
  extracts it again; on the first pass's block it read setup +0.051 ns and the finish -2.554 ns.
- Clock slew: 622 ps against 150 ps at the first pass's calibration capture registers, whose leaves ran
  from buffers 600 um outside the channel. The capture branches now stay in the channel. On the second
  pass's clock-tree estimate the worst clock pins are the wrappers' `read_pending` registers and a
  resampler register, ungated sinks far apart that one leaf serves (0.53 to 0.68 ns at the slow corner);
  `repair_clock_nets` did not shorten those leaves in a trial.
- Electrical: 190 pins over the slew limit and 174 over the capacitance limit at the slow corner in the
  first pass's routed block, on long nets that no repair after routing buffered then.
- Idle power: 15.98% of full load in the first pass, against 15%. The tree builder's balance chains
  ahead of the gates (1.5 mW in idle) and the memory tree's buffers (0.93 mW) are now `sg13g2_buf_8`
  instead of `sg13g2_buf_16`; on the clock-tree estimates with the gates held still, the free clock
  network drops from 5.01 to 4.37 mW (slow-corner library). Not measured on a final netlist yet.
- The cell count is 76% over the specification's estimate; the FFT engine alone is about 23,000 cells.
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
