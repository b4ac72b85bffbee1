# ============================================================================
# route_repair.tcl : timing repair on the routed database (ECO)
# ============================================================================
# Not part of the flow's chain: with this OpenROAD the repair stops in the
# resizer. With the global router's incremental mode on before the repair,
# repair_timing fails on a net whose global route the detailed router's
# antenna diodes left stale ([ERROR RSZ-0074] Failed to build tree from
# global routes); with it off, sizing a cell crashes in
# grt::GlobalRouter::addDirtyNet and removing a buffer in
# grt::GlobalRouter::getPinGridPositions (signal 11). Run it as 'make repair'.
#
# The tree and the global-route repair work on estimates. Once routed and
# extracted, the clocks' arrivals move by some tenths of a nanosecond, so
# this stage repairs setup and hold on the extracted parasitics of each
# corner, legalizes only the cells that the repair added or changed, and
# routes again only the nets that those cells touch.

source flow/common.tcl
source flow/backend.tcl

load_backend_stage $build/5_2_route.odb
set block [ord::get_db_block]
set_dont_use $::env(BACKEND_DONT_USE)

# ----------------------------------------------------------------------------
# Extracted parasitics, as finish.tcl writes them
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
proc read_extracted {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::build/5_3_nominal.spef
    estimate_parasitics -placement
    set channel [open $::build/5_3_nominal.spef]
    set nominal [read $channel]
    close $channel
    foreach {corner scale} $::env(RC_SPREAD) {
        set channel [open $::build/5_3_$corner.spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
        close $channel
        read_spef -corner $corner $::build/5_3_$corner.spef
    }
}

proc slacks {} {
    return [list [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
                 [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min] \
                 [sta::worst_slack -corner slow -min]]
}

proc format_slacks {values} {
    lassign $values setup setup_tns hold hold_tns hold_slow
    return [format "setup WNS slow %.3f TNS %.3f, hold WNS fast %.3f TNS %.3f, hold WNS slow %.3f" \
        $setup $setup_tns $hold $hold_tns $hold_slow]
}

# The repair commands rebuild the parasitics of each net that they change.
# With the global router's incremental mode on they take them from its
# routes, which the detailed router's antenna diodes have left stale
# (RSZ-0074). So the placement estimate is made their source, between the
# extraction and the reading of its corners, which then replace it on every
# net, and the incremental mode starts only after the repair.
read_extracted
set before [slacks]
puts "routed, extracted: [format_slacks $before]"
report_timing_paths 5_3_repair_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
proc cell_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        dict set state $inst [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}

set old_state [cell_state]
# Removing a buffer is judged on global routes, which a routed database no
# longer has in the router (a crash in getPinGridPositions), so the repair
# only sizes, swaps pins and adds buffers.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap,buffer -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
set changed {}
foreach inst [$block getInsts] {
    if {![dict exists $old_state $inst] || [dict get $old_state $inst] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        dict set changed $inst 1
    }
}

# Only the new and changed cells move while they are legalized.
set statuses {}
foreach inst [$block getInsts] {
    if {![dict exists $changed $inst] && ![[$inst getMaster] isBlock]} {
        dict set statuses $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
foreach inst [$block getInsts] {
    if {[dict exists $old_state $inst] && ![dict exists $changed $inst] &&
        [lindex [dict get $old_state $inst] 1] ne [$inst getLocation]} {
        dict set changed $inst 1
    }
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# Every net on a new, resized or moved cell loses its wires and is routed
# again. Each of its pins is connected anew once the incremental mode is on,
# so that the global router marks the net for rerouting.
global_route -start_incremental
set rerouted {}
dict for {inst unused} $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        $iterm disconnect
        $iterm connect $net
        if {![dict exists $rerouted $net]} {
            dict set rerouted $net 1
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
}
global_route -end_incremental
puts "repair: [dict size $changed] cells added or changed, [dict size $rerouted] nets routed again"

# ----------------------------------------------------------------------------
# Detailed routing of the changed nets
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING)-$::env(MAX_ROUTING) -clock $::env(MIN_ROUTING)-$::env(MAX_ROUTING)
set route_options [list \
    -output_drc      $reports/5_3_repair_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose         1]
detailed_route {*}$route_options
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas]
for {set round 0} {$antennas > 0 && $round < $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
    repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route {*}$route_options
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas]
}
check_antennas -report_file $reports/5_3_repair_antennas.txt
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# The database is written before extraction, which drops the router's patches.
if {$violations > 0} {
    write_db $build/5_3_repair-failed.odb
} else {
    write_stage 5_3_repair
}
read_extracted
report_timing_paths 5_3_repair
write_summary 5_3_repair [list \
    "before repair" [format_slacks $before] \
    "cells added or changed" [dict size $changed] \
    "nets routed again" [dict size $rerouted] \
    "router violations" $violations \
    "antenna nets" $antennas]
foreach name {nominal slow fast} {
    file delete $build/5_3_$name.spef
}
if {$violations > 0} {
    fail "$violations routing violations remain, see $reports/5_3_repair_drc.rpt"
}
