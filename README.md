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

The design is not signed off. The first full pass has been made: `make signoff` in a fresh clone built
the block from synthesis to GDS in 5,697 s and ran the sign-off command in both modes and the project's
own checks (runs/full_signoff.rst). The sign-off run ended SIGNOFF FAIL with 24 checks passed, slack
failed and rtl, clocks and electrical open: one slack item, setup in shift mode, was put on the pending
list while the run went on, and `--only slack` with the final list reads it open. Everything that fails
is listed in signoff/pending with its figure; the timing misses are the main open work. The RTL is
frozen at commit 41089a2 (specification, section 14), and the outline is derived from the routed
standard-cell area (doc/floorplan.rst, section 2).

Closed: function (bench, gate-level simulation on the synthesized and final netlists, coverage,
mutants, equivalence of the synthesized and final netlists), structure of the netlist with its listed
exceptions, crossings, placement, macros, grid, routing (no router violation, open or short), antennas,
DRC, LVS, power and IR, and the constraints checks. The project's own checks on the final layout pass:
scan shift through all eight chains, cycle-for-cycle port comparison of the RTL and of the final netlist
against the frozen RTL, port and macro clock arrival, no TopMetal2 shape, the record-register clock
leaf, four-state reset and the floorplan check.

Open (signoff/pending, with figures): setup and hold in both modes, electrical slew and capacitance,
clock slew at the read-capture registers of the calibration macros, the RTL-to-netlist comparison, and
the project's idle-power target (15.98% against 15%). See "Open items".

## Targets against results

The figures below come from the runs named, at the commit given.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Sustained line rate | at most 1,200 core cycles per line | 1,199.6 | signoff bench, workload run, 41089a2 |
| Record latency | fixed | 2,657 core cycles from the line's last pixel, every line | bench workload run, 41089a2 |
| Core clock, routed, slow corner with OCV | 8.51 ns, setup met | WNS -3.424 ns, TNS -254.9 ns (flow's extraction) | finish, 2,750 x 1,719, 8275905 |
| Hold, routed, fast corner | met | WNS -0.370 ns, TNS -1.041 ns (flow's extraction) | finish, 2,750 x 1,719, 8275905 |
| Utilization | 52% | 51.8% routed (cells without fill and macros over the core) | finish, 2,750 x 1,719, 8275905 |
| Routed standard-cell area | | 1.120 mm2 without fill | finish, 2,750 x 1,719, 8275905 |
| Logic cells | about 32,000 estimated, ceiling 64,000 | 56,099 | trial_synthesis |
| Aspect ratio | about 1.6:1 | 2,750.40 x 1,719.90 um core (1.6:1) | outline |
| Coverage | 90% lines and branches | 99.3% lines, 98.0% branches | signoff coverage, 41089a2 |
| Mutants | 85% of 30, 70% of 20 control | 93% (28 of 30), 85% (17 of 20) | signoff mutants, 5f32902 |
| Envelope estimator error | at most 0.2 fringe at 32 fringes per bin | 0.031 fringe | model test |
| Routing | no violation | 0 router violations, 0 antenna nets, 323 diodes | route, 2,750 x 1,719, 8275905 |
| Clock slew | at most 150 ps at the typical corner | 622 ps at a calibration capture register, 182 of 6,896 clock pins over | signoff clocks, 8275905 |
| Idle power | at most 15% of full load | 15.98% (9.43 of 59.00 mW, final netlist with extracted parasitics): missed | scripts/idle_power.py on 6_final.v, 8275905 |

## Open items

- Setup at the slow corner: WNS -3.424 ns on the routed block. The worst paths are (a) the AXI address
  field ``cal_addr[0]`` (``clk_axi``) into the calibration ports' half select of ``ax_rdata``
  (``clk_core``), a single-cycle path from the north edge to the west macros, (b) the AXI read-data
  select from the ``clk_core`` sources to ``s_axi_rdata`` (``clk_axi``), and (c) FFT bank read data from
  the capture registers in the pair channels to the FFT read-out. The global route read these paths met
  on its own estimates; after detailed routing the long nets of the selects are driven by small cells.
- Hold at the fast corner: WNS -0.370 ns after routing, on paths into ``axi_regs`` and the calibration
  ports.
- The repair stage on the routed database (flow/route_repair.tcl) stops in the resizer of this OpenROAD
  (RSZ-0074 with the incremental global router on, signal 11 in the global router with it off), so no
  repair follows detailed routing; the finish reads the routed database as it is (runs record
  "Routed-area outline").
- Clock slew at the read capture registers of the calibration macros: 622 ps against 150 ps at the
  typical corner; their pair channels open only at the east end, so their clock nets run the channel's
  length.
- Electrical: 190 pins over the slew limit and 174 over the capacitance limit at the slow corner, on long
  routed nets that no repair after routing has buffered.
- The sign-off command's RTL-to-netlist comparison finds no partner for 187 RTL registers, mostly in the
  FFT engine, and 695 registers' next states differ; the equivalence of the synthesized and final
  netlists and gate-level simulation of both pass. The cause has not been found.
- Idle power: 15.98% of full load on the final netlist with its parasitics, against 15%; the clock trunk
  to the unit gates, the memories' clock tree and the AXI tree's root delay buffers toggle in idle.
- The routing stage's own extraction read the clocks up to 1.9 ns fast; timing after routing is taken
  from the finish stage's fresh extraction.
- The cell count is 75% over the specification's estimate; the FFT engine alone is about 23,000 cells.
- Mutant survivors: a resampler look-ahead constant whose change stays within its queue, the FFT bank
  capture enable, the FFT negate phase, the CORDIC direction capture and the history read select, which
  were analysed as not reachable at the ports, and a history pointer bit that no run reaches.
- The tracker loop measures about 6.4 ns at the slow corner after placement, not the plan's 4 ns; it
  closes in one cycle without exceptions.
- The AXI request fields reach the calibration macros' pins and half select without a local register
  (item above), and an AXI reset that lands on the access edge of a table write can corrupt that word.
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
