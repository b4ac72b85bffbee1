# ============================================================================
# finish.tcl : filler, final views and sign-off reports
# ============================================================================

source flow/common.tcl
source flow/backend.tcl

load_backend_stage $build/5_4_sinks.odb

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
# Plain filler only: the kit's decap cells break M1.b beside routed wires.
filler_placement $::env(FILL_CELLS)
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
global_connect
check_supplies
check_grid

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The views are written before extraction, which drops the router's patches.
write_stage 6_final
write_def $build/6_final.def
write_verilog $build/6_final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
write_corner_spefs $build/6_final
read_corner_spefs $build/6_final

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check_constrained 6_final

# The functional ECO edits the tracker loop at its sum S and fringe count n.
# The repairs after the floorplan may rename some of them, so the count is
# reported rather than required.
set eco_nets [llength [get_nets -quiet -regexp {u_tracker\.(S|n)\[[0-9]+\]}]]
report_timing_paths 6_final
report_clock_skew -setup -digits 3 > $reports/6_final_skew.txt
report_clock_skew -hold -digits 3 >> $reports/6_final_skew.txt
set arrivals [report_clock_arrivals $reports/6_final_clock_arrivals.txt]
set late [llength [report_macro_clocks $reports/6_final_macro_clocks.txt]]

set extra {}
foreach clock {clk_core clk_axi} {
    foreach corner {slow fast} {
        lassign [dict get $arrivals $clock $corner] low mean high
        lappend extra "$clock insertion $corner" "$mean ns" \
                      "$clock spread $corner" "[format %.3f [expr {$high - $low}]] ns"
    }
}
lappend extra "memories clocked late" $late \
              "tracker loop nets kept" "$eco_nets of 48" \
              "filler cells" [llength [get_cells -quiet -filter "ref_name =~ sg13g2_fill_*" *]]
write_summary 6_final $extra
