# ============================================================================
# route_repair.tcl : timing and electrical repair of the routed database
# ============================================================================

# The tree and the global-route repair work on estimates. Once routed and
# extracted, long nets and clock arrivals move, so this stage repairs slew,
# capacitance, setup and hold on the extracted parasitics of each corner,
# legalizes only the cells that the repair added or changed, and routes
# again only the nets that those cells touch. The stage runs three rounds,
# each on a fresh extraction, so that the nets that one round changed are
# judged on their own extraction by the next. Every other net keeps its
# wire as it was, and a round that changes no cell writes the routing that
# it read (make check-repair-idle).

source flow/common.tcl
source flow/backend.tcl
source flow/route_guard.tcl

set input $::env(REPAIR_INPUT)
set output $::env(REPAIR_OUTPUT)
load_backend_stage $build/$input.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global routes of the routed nets
# ----------------------------------------------------------------------------
# Each net with a router diode is routed globally again, its wire kept
# (route_guard.tcl gives the reason).
set diode_pins [route_diode_nets_globally]

# ----------------------------------------------------------------------------
# Clock drivers
# ----------------------------------------------------------------------------
proc cell_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        dict set state $inst [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $state
}

set old_state [cell_state]

# The drivers of the clock pins that the typical-corner report of the input
# found near the slew limit. A leaf buffer that stands far from its sinks
# was routed around the macros between them (one buf_16 250 um from its
# seven sinks drove 0.32 pF, twice its neighbours' load), so it goes to the
# centre of its sinks. A driver already near them gets a larger buffer. The
# changes come before the parasitics are read, because the resizer refuses
# a cell swapped under it (EST-0104), so their nets keep the old extraction
# until the next round.
set channel [open $::env(CLOCK_LEAVES)]
set clock_drivers [split [string trim [read $channel]] \n]
close $channel
set moved 0
set resized 0
set left {}
foreach name $clock_drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no clock driver $name"
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lassign [$load getAvgXY] found x y
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
    }
    set master [$inst getMaster]
    set box [$inst getBBox]
    set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set target_x [expr {$sum_x / $count}]
    set target_y [expr {$sum_y / $count}]
    set offset [expr {(abs($target_x - $center_x) + abs($target_y - $center_y)) / 1000.0}]
    if {$offset > $::env(CLOCK_LEAF_OFFSET) && ![$master isBlock]} {
        $inst setLocation [expr {$target_x - [$master getWidth] / 2}] [expr {$target_y - [$master getHeight] / 2}]
        incr moved
    } elseif {[string match sg13g2_buf_* [$master getName]] && [$master getName] ne $::env(CLOCK_LEAF_BUFFER)} {
        replace_cell $name $::env(CLOCK_LEAF_BUFFER)
        incr resized
    } else {
        lappend left $name
    }
}
puts "clock drivers: $moved moved, $resized resized, [llength $left] left [join $left]"

# Drivers near their capacitance limit
# repair_design finds a routed net's violation on the extraction but builds
# its fix on its own estimate of the wire, and left 17 such nets as they
# were in one round. One of them, a 1,180 um run at 593 fF against 600 fF,
# went over once a neighbour was routed again. So a driver within
# ECO_CAP_MARGIN of its limit on the slow extraction gets the next larger
# cell of its kind here.
proc larger_master {master} {
    if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> kind size]} {
        return ""
    }
    set best ""
    set best_size 0
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set name [$other getName]
            if {[regexp "^${kind}_(\[0-9\]+)\$" $name -> other_size] && $other_size > $size &&
                $name ni $::env(BACKEND_DONT_USE) && ($best eq "" || $other_size < $best_size)} {
                set best $other
                set best_size $other_size
            }
        }
    }
    return $best
}

# A name in a report, such as u_a.b[3]$_DFF_P_, is found with its brackets
# escaped as the database holds it.
proc find_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

# The pins of one report_check_types check within margin percent of their
# limit, as {instance pin} pairs. The report lists met pins too, worst
# first, so one that lists none, or whose last pin is still near its limit,
# fails. The command is built first, since with_output_to_variable runs its
# body in its own scope, where $check is unknown.
proc pins_near_limit {check margin what} {
    sta::with_output_to_variable report [list report_check_types -$check -max_count 1000 -digits 4]
    set pins {}
    set listed 0
    set near 0
    foreach line [split $report \n] {
        if {![regexp {^(\S+)/(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> name pin limit value]} {
            continue
        }
        incr listed
        set near [expr {$value > $limit * (1 - $margin / 100.0)}]
        if {$near} {
            lappend pins [list $name $pin]
        }
    }
    if {$listed == 0 || ($listed == 1000 && $near)} {
        fail "the $what report listed $listed pins, and the last was near its limit"
    }
    return $pins
}

read_spef -corner slow $build/${input}_slow.spef
set loaded 0
set loaded_left {}
foreach entry [pins_near_limit max_capacitance $::env(ECO_CAP_MARGIN) capacitance] {
    set name [lindex $entry 0]
    set inst [find_instance $name]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set larger [larger_master [$inst getMaster]]
    if {$larger eq ""} {
        lappend loaded_left $name
        continue
    }
    $inst swapMaster $larger
    incr loaded
}
puts "drivers near their load limit: $loaded resized, [llength $loaded_left] left [join $loaded_left]"

# Drivers near their slew limit
# repair_design treats a slew miss as it does a capacitance miss: it finds
# the net on the extraction and builds its fix on its own estimate of the
# wire. In one build a 300 um net from an o21ai_1 to a flip-flop and two
# antenna diodes stayed over its limit at the slow corner through all three
# rounds (2.83 and 2.92 ns before the second and third, 3.03 ns at the
# finish, against 2.51 ns). So the driver of each signal net that has a pin
# within ECO_SLEW_MARGIN of its slew limit on the slow extraction gets the
# next larger cell of its kind or, where its kind has none, a
# SLEW_REPAIR_BUFFER at its own place, which then drives all of the net's
# loads. A net driven by a port or a macro is listed as left. Clock nets are
# the clock drivers' part above.
set slew_nets {}
foreach entry [pins_near_limit max_slew $::env(ECO_SLEW_MARGIN) slew] {
    lassign $entry name pin
    set iterm [[find_instance $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "no pin $name/$pin"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set slew_nets [$net getName] $net
    }
}
set slew_resized 0
set slew_buffered 0
set slew_left {}
dict for {net_name net} $slew_nets {
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} {
        lappend slew_left $net_name
        continue
    }
    set larger [larger_master [$driver getMaster]]
    if {$larger ne ""} {
        $driver swapMaster $larger
        incr slew_resized
        continue
    }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $::env(SLEW_REPAIR_BUFFER) -net $net_name \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name slew_buffer
    incr slew_buffered
}
puts "drivers near their slew limit: $slew_resized resized, $slew_buffered buffered, [llength $slew_left] left [join $slew_left]"

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------
# Written by flow/extract.tcl in a session of its own. A changed net gets a
# placement estimate, which the extraction then replaces on every other net.
estimate_parasitics -placement
read_corner_spefs $build/$input

proc slacks {} {
    return [format "setup WNS slow %.3f TNS %.3f, hold WNS fast %.3f TNS %.3f, hold WNS slow %.3f" \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
        [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min] \
        [sta::worst_slack -corner slow -min]]
}

set before [slacks]
puts "routed, extracted: $before"
report_timing_paths ${output}_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
global_route -start_incremental

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_MOVES) -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
set after_repair [slacks]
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

# Every net on a new, resized or moved cell loses its wire and its antenna
# diodes, and is routed again (route_guard.tcl).
set rerouted {}
dict for {inst unused} $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted $net 1
        }
    }
}
set diodes [reroute_nets [dict keys $rerouted]]
dict for {inst name} $diodes {
    dict unset changed $inst
}
global_route -end_incremental
set diodes_renamed [remove_diodes $diodes]
puts "repair: [dict size $changed] cells added or changed, [dict size $rerouted] nets routed again,\
 [dict size $diodes] antenna diodes removed from them, $diodes_renamed renamed"

# ----------------------------------------------------------------------------
# Detailed routing of the changed nets
# ----------------------------------------------------------------------------
# Every detailed route reruns the router's first passes over the whole block,
# so a round that changed nothing leaves the routing as it is.
set violations 0
set_routing_layers -signal $::env(MIN_ROUTING)-$::env(MAX_ROUTING) -clock $::env(MIN_ROUTING)-$::env(MAX_ROUTING)
set route_options [list \
    -output_drc      $reports/${output}_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose         1]
if {[dict size $rerouted]} {
    detailed_route {*}$route_options
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas]
    for {set round 0} {$antennas > 0 && $round < $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
        repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
        detailed_route {*}$route_options
        set violations [drt::detailed_route_num_drvs]
        set antennas [check_antennas]
    }
}

# A net left without a wire by this round or an earlier one
set unrouted [route_unrouted_nets $route_options]
if {$unrouted} {
    set violations [drt::detailed_route_num_drvs]
}
set antennas [check_antennas]
check_antennas -report_file $reports/${output}_antennas.txt
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# Timing is judged by the finish stage, on a fresh extraction.
set channel [open $reports/${output}_diodes.txt w]
puts $channel [join [dict values $diodes] \n]
close $channel
set channel [open $reports/${output}_summary.txt w]
foreach {name value} [list \
    "diode pins routed again" $diode_pins \
    "before repair" $before \
    "after repair, estimated" $after_repair \
    "clock drivers moved" $moved \
    "clock drivers resized" $resized \
    "clock drivers left" [llength $left] \
    "loaded drivers resized" $loaded \
    "loaded drivers left" [llength $loaded_left] \
    "slew drivers resized" $slew_resized \
    "slew drivers buffered" $slew_buffered \
    "slew drivers left" [llength $slew_left] \
    "cells added or changed" [dict size $changed] \
    "nets routed again" [dict size $rerouted] \
    "their antenna diodes removed" [dict size $diodes] \
    "nets without wires, routed" $unrouted \
    "router violations" $violations \
    "antenna nets" $antennas] {
    puts $channel [format "%-28s %s" $name $value]
}
close $channel
if {$violations > 0} {
    write_db $build/$output-failed.odb
    fail "$violations routing violations remain, see $reports/${output}_drc.rpt"
}
write_stage $output
