# ============================================================================
# global_route.tcl : global routing, repair and antenna diodes
# ============================================================================

source flow/common.tcl
source flow/backend.tcl

load_backend_stage $build/4_cts.odb

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------
# Capacity is held back most on Metal2, which the cell pins crowd, so that
# detailed routing finds room there.
set_routing_layers -signal $::env(MIN_ROUTING)-$::env(MAX_ROUTING) -clock $::env(MIN_ROUTING)-$::env(MAX_ROUTING)
foreach entry $::env(LAYER_ADJUSTMENTS) {
    lassign [split $entry :] layer adjustment
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router lists each overflowing gcell in its congestion report, which
# it writes only when there is one.
set congestion $reports/5_1_grt_congestion.rpt
proc route {args} {
    file delete $::congestion
    global_route -congestion_report_file $::congestion -allow_congestion {*}$args
    set ::overflow 0
    if {[file exists $::congestion]} {
        set channel [open $::congestion]
        foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
            incr ::overflow $count
        }
        close $channel
    }
}

proc incremental {body} {
    global_route -start_incremental
    uplevel 1 $body
    detailed_placement
    route -end_incremental
}

pin_access
route
puts "global route overflow $overflow"
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Memory clocks
# ----------------------------------------------------------------------------
# Once routed, a memory clock can lose part of its lead over the capture
# registers. The buffer that drives a late memory then moves up its tree,
# until every memory leads by MEMORY_CLOCK_MARGIN at both corners.
proc memory_branch_top {inst} {
    foreach iterm [$inst getITerms] {
        if {[string match {[AB]_CLK} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            return [[driver_of [$iterm getNet]] getInst]
        }
    }
    fail "[$inst getName] has no clock"
}

for {set round 0} {$round < $::env(MEMORY_ROUNDS)} {incr round} {
    set late [report_macro_clocks $reports/5_1_grt_macro_clocks.txt $::env(MEMORY_CLOCK_MARGIN)]
    if {![llength $late]} {
        break
    }
    set tops [sort_by_name [lmap inst $late {memory_branch_top $inst}]]
    set moved 0
    incremental {
        foreach top $tops {
            incr moved [lift_input $top A]
        }
    }

    # Only a placement estimate clears the nets that the moves invalidated;
    # the repair commands refuse to start (EST-0104) while any is left.
    estimate_parasitics -placement
    estimate_parasitics -global_routing
    puts "memory clocks: [llength $late] memories late, $moved branches moved up"
    if {!$moved} {
        break
    }
}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
puts "before repair: setup WNS slow [format %.3f [sta::worst_slack -corner slow -max]],\
 hold WNS fast [format %.3f [sta::worst_slack -corner fast -min]]"
report_timing_paths 5_1_grt_before

incremental {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
estimate_parasitics -global_routing
incremental {
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN) -sequence $::env(REPAIR_MOVES) -repair_tns $::env(REPAIR_TNS)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN) \
    -allow_congestion
incremental {}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
set antennas [check_antennas -report_file $reports/5_1_grt_antennas.txt]
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports and gate
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_timing_paths 5_1_grt
set late [llength [report_macro_clocks $reports/5_1_grt_macro_clocks.txt]]
set diodes [llength [get_cells -quiet -filter "ref_name == $::env(DIODE_CELL)" *]]
write_summary 5_1_grt [list "overflow" $overflow "antenna nets" $antennas "antenna diodes" $diodes \
    "memories clocked late" $late]

# Detailed routing starts only from a routing without overflow.
if {$overflow > 0} {
    write_db $build/5_1_grt-failed.odb
    fail "global route overflows by $overflow, see $reports/5_1_grt_congestion.rpt"
}
write_stage 5_1_grt
