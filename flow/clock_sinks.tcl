# ============================================================================
# clock_sinks.tcl : own clock buffers for sinks over the slew limit
# ============================================================================

# The repair rounds move a clock driver that stands far from its sinks and
# enlarge one near them, and leave a driver that is already the largest
# buffer among its sinks. A register clock pin that the typical-corner
# report of the repaired database still finds over the limit gets a buffer
# of its own beside it, as a far spare flip-flop does at the tree stage. On
# fcf9e04's base the spare flip-flop spare_13 read 150.36 ps at sign-off, at
# the end of a leaf whose buf_16 also drives a far spare's own buffer. The
# new buffer's input keeps the leaf's slew, which the limit does not cover
# on tree cells. With no such pin the stage writes the database that it read.

source flow/common.tcl
source flow/backend.tcl
source flow/route_guard.tcl

load_backend_stage $build/5_3_repair.odb
set block [ord::get_db_block]

# Sinks listed over the limit by flow/clock_slew.tcl
set pins {}
set section ""
set channel [open $::env(CLOCK_SLEW_REPORT)]
foreach line [split [read $channel] \n] {
    if {[regexp {^clock slew typical, ([a-z ]+):} $line -> section]} {
        continue
    }
    if {$section eq "sinks" && [regexp {^\s+[0-9.]+ ns\s+(\S+)$} $line -> pin]} {
        lappend pins $pin
    }
}
close $channel
if {$section eq ""} {
    fail "no clock slew report in $::env(CLOCK_SLEW_REPORT)"
}
puts "clock sinks over the limit: [llength $pins] [join $pins]"

set buffered 0
set rerouted {}
set violations 0
set antennas 0
if {[llength $pins]} {
    set diode_pins [route_diode_nets_globally]
    estimate_parasitics -placement
    set old_insts {}
    foreach inst [$block getInsts] {
        dict set old_insts $inst [$inst getLocation]
    }
    global_route -start_incremental

    foreach pin $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]] eq "NULL"} {
            fail "no clock pin $pin"
        }
        lassign [$iterm getAvgXY] found x y
        # A spare flip-flop is held from repair (flow/spares.tcl); the hold is
        # lifted for the insertion and given back.
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -buffer_name clksink \
            -load_pins [get_pins $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        $inst setDoNotTouch $held
        incr buffered
    }

    # Only the new buffers move while they are legalized.
    set changed {}
    set statuses {}
    foreach inst [$block getInsts] {
        if {![dict exists $old_insts $inst]} {
            dict set changed $inst 1
        } elseif {![[$inst getMaster] isBlock]} {
            dict set statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst status} $statuses {
        $inst setPlacementStatus $status
    }
    if {[catch {check_placement -verbose} message]} {
        fail "check_placement: $message"
    }

    # The leaf and the new nets lose their wires and are routed again
    # (route_guard.tcl).
    dict for {inst unused} $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set rerouted $net 1
            }
        }
    }
    set diodes [reroute_nets [dict keys $rerouted]]
    global_route -end_incremental
    remove_diodes $diodes

    set_routing_layers -signal $::env(MIN_ROUTING)-$::env(MAX_ROUTING) -clock $::env(MIN_ROUTING)-$::env(MAX_ROUTING)
    set route_options [list \
        -output_drc      $reports/5_4_sinks_drc.rpt \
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
    if {[route_unrouted_nets $route_options]} {
        set violations [drt::detailed_route_num_drvs]
    }
    set antennas [check_antennas]
    global_connect
    check_supplies
}

set channel [open $reports/5_4_sinks_summary.txt w]
foreach {name value} [list \
    "clock sinks over the limit" [llength $pins] \
    "clock buffers added" $buffered \
    "nets routed again" [dict size $rerouted] \
    "router violations" $violations \
    "antenna nets" $antennas] {
    puts $channel [format "%-28s %s" $name $value]
}
close $channel
if {$violations > 0} {
    write_db $build/5_4_sinks-failed.odb
    fail "$violations routing violations remain, see $reports/5_4_sinks_drc.rpt"
}
write_stage 5_4_sinks
