# ============================================================================
# eco_repair.tcl : timing repair inside the changed cone
# ============================================================================

# The stage runs two rounds (flow/eco.mk): the first on the edit's routed
# database, the second on the first's, each on a fresh extraction. A round
# judges the nets that it changes on placement estimates, and in one trial
# routing then moved the worst ECO path by 0.08 ns from the first round's
# view (runs record "Towards release 1.0.1", section 5), so the second
# round repairs on the first's routed wires. ECO_REPAIR_INPUT and
# ECO_REPAIR_OUTPUT name the databases, ECO_REPAIR_TAG the reports and the
# list of repaired cells, and ECO_CONE_EXTRA lists files of further cells
# for the cone (the first round's repaired cells).

source flow/common.tcl
source flow/backend.tcl
source flow/eco_common.tcl

set repair_input  $::env(ECO_REPAIR_INPUT)
set repair_output $::env(ECO_REPAIR_OUTPUT)
set tag    $::env(ECO_REPAIR_TAG)
load_backend_stage $build/$repair_input.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global routes and extracted parasitics
# ----------------------------------------------------------------------------
# Nets with router diodes are routed globally again first, their wires
# kept (route_guard.tcl gives the reason). A net that the repair changes
# gets a placement estimate, and every other net keeps its extraction.
route_diode_nets_globally

estimate_parasitics -placement
read_corner_spefs $build/$repair_input

proc slacks {} {
    return [format "setup WNS slow %.3f TNS %.3f, hold WNS fast %.3f TNS %.3f, hold WNS slow %.3f" \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
        [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min] \
        [sta::worst_slack -corner slow -min]]
}

set before [slacks]
puts "edited, routed, extracted: $before"
report_timing_paths ${tag}_before

# ----------------------------------------------------------------------------
# Cone
# ----------------------------------------------------------------------------
# Everything outside the new and rewired cells is held, so the repair can
# only size, buffer or swap inside the change.
set cone {}
foreach file [concat $build/eco_cone.txt $::env(ECO_CONE_EXTRA)] {
    set channel [open $file]
    foreach name [split [string trim [read $channel]] "\n"] {
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL"} {
            fail "cone cell $name is not in the database"
        }
        dict set cone $inst 1
    }
    close $channel
}

set open_nets {}
dict for {inst unused} $cone {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set open_nets $net 1
        }
    }
}
# Cells and nets held already (the spare cells and their tie nets) stay
# held after the repair.
set held_before {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        dict set held_before $inst 1
    }
    if {![dict exists $cone $inst]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        dict set held_before $net 1
    }
    if {![dict exists $open_nets $net] && ![$net isSpecial]} {
        $net setDoNotTouch 1
    }
}
puts "cone: [dict size $cone] cells and [dict size $open_nets] nets open to repair"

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
global_route -start_incremental

# The new cells' loads took nets that the base had filled to the fanout
# limit (loop_valid at 13, the reset buffer at 9). repair_design stops on
# the held base loads (RSZ-3006), so such a net hands the loads of new cells
# first, then the nearest base loads, to one buffer placed among them.
set fanout_buffers 0
dict for {net unused} $open_nets {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set excess [expr {[llength $loads] - $::env(ECO_FANOUT_LIMIT) + 1}]
    if {$excess < 2 || [driver_of $net] eq ""} {
        continue
    }
    set own [lmap iterm $loads {expr {[dict exists $cone [$iterm getInst]] ? $iterm : [continue]}}]
    set group [lrange $own 0 [expr {$excess - 1}]]
    if {[llength $group]} {
        lassign [center [[lindex $group 0] getInst]] x y
    } else {
        lassign [center [[driver_of $net] getInst]] x y
    }
    set others {}
    foreach iterm $loads {
        if {[lsearch -exact $group $iterm] < 0 && [[[$iterm getInst] getMaster] getName] ne $::env(DIODE_CELL)} {
            lassign [center [$iterm getInst]] px py
            lappend others [list [expr {abs($px - $x) + abs($py - $y)}] $iterm]
        }
    }
    foreach entry [lsort -integer -index 0 $others] {
        if {[llength $group] >= $excess} {
            break
        }
        lappend group [lindex $entry 1]
    }
    set sx 0
    set sy 0
    foreach iterm $group {
        lassign [center [$iterm getInst]] px py
        incr sx $px
        incr sy $py
    }
    incr fanout_buffers
    set master [[ord::get_db] findMaster $::env(ECO_FANOUT_BUFFER)]
    set buffer [odb::dbInst_create $block $master "eco_fanout_$fanout_buffers"]
    set output [odb::dbNet_create $block "eco_fanout_net_$fanout_buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $group {
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $output
        $inst setDoNotTouch $held
    }
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    dict set cone $buffer 1
}
puts "fanout: $fanout_buffers buffers"

# The estimator loses track of nets edited outside the resizer (EST-0104),
# so the parasitics are loaded again. The split nets keep their old
# extraction until the finish extracts them.
estimate_parasitics -placement
read_corner_spefs $build/$repair_input

repair_timing -setup -setup_margin $::env(ECO_CONE_SETUP_MARGIN) -sequence $::env(ECO_MOVES) -skip_last_gasp
set after_setup [slacks]

# The buffer move strings new buffers in series, each with one load and
# all within a few microns (on the signed-off base, runs of 13 and 16
# sg13g2_buf_1 on the tracker loop). On placement estimates they cost
# nothing at the worst endpoint, but once legalized and routed each adds a
# net, and the run of 16 put the loop at -0.287 ns after the finish. Every
# new buffer that a new buffer drives alone is removed (the first of each
# run stays), and sizing and pin swaps then recover what the estimate lost.
proc chained_buffers {old_state} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[dict exists $old_state $inst] || ![is_buffer_cell $inst]} {
            continue
        }
        set net [[$inst findITerm A] getNet]
        set driver [driver_of $net]
        if {$driver ne "" && [sink_count $net] == 1 && ![dict exists $old_state [$driver getInst]] &&
            [is_buffer_cell [$driver getInst]]} {
            lappend names [$inst getName]
        }
    }
    return $names
}
set chained [chained_buffers $old_state]
puts "buffers in series removed: [llength $chained]"
# remove_buffers without a name removes every buffer of the block
if {[llength $chained]} {
    remove_buffers {*}$chained
    repair_timing -setup -setup_margin $::env(ECO_CONE_SETUP_MARGIN) -sequence sizeup,swap -skip_last_gasp
}
set after_chains [slacks]
set left [llength [chained_buffers $old_state]]
if {$left} {
    fail "$left new buffers in series remain after their removal"
}

repair_timing -hold -hold_margin $::env(ECO_CONE_HOLD_MARGIN) -allow_setup_violations
set after_repair [slacks]

foreach inst [$block getInsts] {
    $inst setDoNotTouch [dict exists $held_before $inst]
}
foreach net [$block getNets] {
    $net setDoNotTouch [dict exists $held_before $net]
}

set changed {}
foreach inst [$block getInsts] {
    if {![dict exists $old_state $inst] || [dict get $old_state $inst] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        dict set changed $inst 1
    }
}

# Only the new and changed cells move while they are legalized.
set fillers_removed 0
if {[dict size $changed]} {
    set fillers_removed [clear_fillers [lmap inst [dict keys $changed] {center $inst}]]
    legalize_only [dict keys $changed]
    incr fillers_removed [drop_covered_fillers [dict keys $changed]]
    foreach inst [$block getInsts] {
        if {[dict exists $old_state $inst] && ![dict exists $changed $inst] &&
            [lindex [dict get $old_state $inst] 1] ne [$inst getLocation]} {
            dict set changed $inst 1
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

set rerouted {}
dict for {inst unused} $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set rerouted $net 1
        }
    }
}

# A net routed again loses its wire and its antenna diodes (route_guard.tcl).
set diodes [reroute_nets [dict keys $rerouted]]
set diode_names [dict values $diodes]
dict for {inst name} $diodes {
    dict unset changed $inst
}
global_route -end_incremental
set diodes_renamed [remove_diodes $diodes]
puts "repair: [dict size $changed] cells added or changed, [dict size $rerouted] nets routed again,\
 [llength $diode_names] antenna diodes removed from them, $diodes_renamed renamed"

# ----------------------------------------------------------------------------
# Detailed routing of the changed nets
# ----------------------------------------------------------------------------
set violations 0
set antennas 0
set_routing_layers -signal $::env(MIN_ROUTING)-$::env(MAX_ROUTING) -clock $::env(MIN_ROUTING)-$::env(MAX_ROUTING)
set route_options [list \
    -output_drc      $reports/${tag}_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose         1]
if {[dict size $rerouted]} {
    detailed_route {*}$route_options
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas]
    # Diodes need free sites beside the gates they protect, which the filler
    # took (DPL-0036 on two diodes); the finish places filler again.
    if {$antennas > 0} {
        remove_fillers
    }
    for {set round 0} {$antennas > 0 && $round < $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
        repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
        detailed_route {*}$route_options
        set violations [drt::detailed_route_num_drvs]
        set antennas [check_antennas]
    }
}
set unrouted [route_unrouted_nets $route_options]
if {$unrouted} {
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas]
}
check_antennas -report_file $reports/${tag}_antennas.txt
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
# Repaired cells are listed apart, so that the edit's cone stays as written
# and the repair can run again on the same edit.
set channel [open $build/${tag}_repaired.txt w]
dict for {inst unused} $changed {
    puts $channel [plain_name $inst]
}
close $channel
set channel [open $reports/${tag}_diodes.txt w]
puts $channel [join $diode_names "\n"]
close $channel

set channel [open $reports/${tag}_summary.txt w]
foreach {name value} [list \
    "before repair" $before \
    "after setup repair, estimated" $after_setup \
    "buffers in series removed" [llength $chained] \
    "after their removal, estimated" $after_chains \
    "after repair, estimated" $after_repair \
    "cells added or changed" [dict size $changed] \
    "filler cells removed" $fillers_removed \
    "nets routed again" [dict size $rerouted] \
    "their antenna diodes removed" [llength $diode_names] \
    "nets without wires, routed" $unrouted \
    "router violations" $violations \
    "antenna nets" $antennas] {
    puts $channel [format "%-32s %s" $name $value]
}
close $channel
if {$violations > 0} {
    write_db $build/$repair_output-failed.odb
    fail "$violations routing violations remain, see $reports/${tag}_drc.rpt"
}
write_stage $repair_output
