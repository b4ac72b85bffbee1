# ============================================================================
# detail_route.tcl : detailed routing and antenna repair
# ============================================================================

source flow/common.tcl
source flow/backend.tcl

load_backend_stage $build/5_1_grt.odb
if {![grt::have_routes]} {
    fail "the database holds no global route"
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING)-$::env(MAX_ROUTING) -clock $::env(MIN_ROUTING)-$::env(MAX_ROUTING)
set route_options [list \
    -output_drc      $reports/5_2_route_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose         1]
detailed_route {*}$route_options
set violations [drt::detailed_route_num_drvs]

# Each round of diodes reroutes the nets that it touches.
set antennas [check_antennas]
for {set round 0} {$antennas > 0 && $round < $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
    repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route {*}$route_options
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas]
}
check_antennas -report_file $reports/5_2_route_antennas.txt
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# No extraction is made in this session (an extraction drops the router's
# patches, and see below), so the database is written as the router leaves it.
if {$violations > 0} {
    write_db $build/5_2_route-failed.odb
} else {
    write_stage 5_2_route
}

# Timing is judged by the finish stage on a fresh extraction of the written
# database. An extraction in this session, right after the router, read the
# clock trees up to 1.9 ns faster than that, and setup 2.5 ns better.
set diodes [llength [get_cells -quiet -filter "ref_name == $::env(DIODE_CELL)" *]]
set channel [open $reports/5_2_route_summary.txt w]
puts $channel [format "%-28s %s\n%-28s %s\n%-28s %s" "router violations" $violations "antenna nets" $antennas \
    "antenna diodes" $diodes]
close $channel
if {$violations > 0} {
    fail "$violations routing violations remain, see $reports/5_2_route_drc.rpt"
}
