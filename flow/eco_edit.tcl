# ============================================================================
# eco_edit.tcl : functional patch on the routed base database
# ============================================================================

source flow/common.tcl
source flow/backend.tcl
source flow/eco_common.tcl

load_backend_stage $::env(ECO_BASE)/6_final.odb
set block [ord::get_db_block]
set db    [ord::get_db]
source $build/eco_patch.tcl

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        fail "no instance $name in the base database"
    }
    return $inst
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# ----------------------------------------------------------------------------
# Base cells
# ----------------------------------------------------------------------------
# The stage report compares the final database with this list.
set channel [open $build/eco_base_cells.txt w]
foreach inst [$block getInsts] {
    if {![is_filler $inst]} {
        puts $channel [list [plain_name $inst] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
close $channel

# The detailed router placed antenna diodes after global routing, so their
# nets are routed globally again, their wires kept, before anything is
# edited (route_guard.tcl gives the reason).
route_diode_nets_globally
global_route -start_incremental

# ----------------------------------------------------------------------------
# Existing signals
# ----------------------------------------------------------------------------
# An existing signal is the output of the first of its base drivers that
# the database still holds. The patch reads the base's final netlist, so the
# first is there unless the database was edited since.
set signal_net {}
dict for {ident entry} $eco_existing {
    lassign $entry base_net drivers
    set net ""
    foreach driver $drivers {
        lassign $driver name pin
        if {$name eq "port"} {
            set port [$block findBTerm $pin]
            if {$port ne "NULL" && [$port getNet] ne "NULL"} {
                set net [$port getNet]
                break
            }
            continue
        }
        set inst [$block findInst [db_name $name]]
        if {$inst eq "NULL"} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            break
        }
    }
    if {$net eq ""} {
        fail "base signal $base_net ($ident) has no driver left in the database"
    }
    dict set signal_net $ident $net
}

# Nets that carry the same signal as a net, through the buffers below it
proc buffered_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found] && [llength $found] < 64} {incr index} {
        foreach load [loads_of [lindex $found $index]] {
            set inst [$load getInst]
            if {[is_buffer_cell $inst]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend found $output
                }
            }
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------
set created  {}
set new_nets {}
set touched  {}

proc new_net {ident} {
    if {![dict exists $::signal_net $ident]} {
        set net [odb::dbNet_create $::block "eco_net_[dict size $::new_nets]"]
        dict set ::signal_net $ident $net
        dict set ::new_nets $net 1
    }
    return [dict get $::signal_net $ident]
}

proc new_inst {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master [db_name $name]]
    if {$inst eq "NULL"} {
        fail "instance $name not created"
    }
    dict set ::created $inst 1
    return $inst
}

# Each constant input gets a tie cell of its own, as the floorplan gives them.
set ties 0
proc connect_signal {iterm ident} {
    if {[string match const* $ident]} {
        set cell [expr {[string index $ident end] ? [lindex $::env(TIE_HI) 0] : [lindex $::env(TIE_LO) 0]}]
        set port [expr {[string index $ident end] ? [lindex $::env(TIE_HI) 1] : [lindex $::env(TIE_LO) 1]}]
        set tie [new_inst $cell "eco_tie_[incr ::ties]"]
        set net [odb::dbNet_create $::block "eco_tie_net_$::ties"]
        dict set ::new_nets $net 1
        [$tie findITerm $port] connect $net
        $iterm connect $net
        return
    }
    $iterm connect [new_net $ident]
}

foreach cell $eco_cells {
    lassign $cell name master inputs output ident source
    set inst [new_inst $master $name]
    [$inst findITerm $output] connect [new_net $ident]
    foreach {pin signal} $inputs {
        connect_signal [$inst findITerm $pin] $signal
    }
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------
# A new register takes the scan master that its neighbour in the record got
# at the floorplan.
set new_registers {}
set position {}
foreach register $eco_registers {
    lassign $register name pins neighbour
    set sibling [find_inst $neighbour]
    set inst [new_inst [[$sibling getMaster] getName] $name]
    dict set new_registers $inst $sibling
    foreach {pin signal} $pins {
        if {$pin eq "CLK"} {
            continue
        }
        connect_signal [$inst findITerm $pin] $signal
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL" && $pin ne "Q_N"} {
            $iterm connect [new_net "q:[regsub {\$_[A-Z0-9_]+_$} $name {}]:$pin"]
        }
    }
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------
set emptied {}
set changed_nets {}
proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::emptied $old 1
        dict set ::changed_nets $old 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$iterm getInst] 1
}

# Every reader of a cut net moves to the new signal, so that the base's own
# gates behind it stay in use, and the old driver is then dead logic.
set port_buffers 0
foreach change $eco_rewires {
    lassign $change kind target pin ident
    switch $kind {
        pin {
            set inst [find_inst $target]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                fail "$target has no pin $pin"
            }
            rewire $iterm [new_net $ident]
        }
        net {
            set net [$block findNet [db_name $target]]
            if {$net eq "NULL"} {
                fail "no net $target in the base database"
            }
            set readers 0
            foreach iterm [loads_of $net] {
                if {[[[$iterm getInst] getMaster] getName] ne $::env(DIODE_CELL)} {
                    rewire $iterm [new_net $ident]
                    incr readers
                }
            }
            if {!$readers} {
                fail "net $target has no reader"
            }
        }
        port {
            # An output port keeps its net and gets a port buffer in place
            # of its old driver, like every other output of the base.
            set port [$block findBTerm $target]
            if {$port eq "NULL" || [set net [$port getNet]] eq "NULL"} {
                fail "no output port $target"
            }
            incr port_buffers
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm disconnect
                    set spare [odb::dbNet_create $block "eco_unused_$port_buffers"]
                    $iterm connect $spare
                    dict set emptied $spare 1
                }
            }
            set buffer [new_inst $::env(ECO_PORT_BUFFER) "eco_output_$port_buffers"]
            [$buffer findITerm A] connect [new_net $ident]
            [$buffer findITerm X] connect $net
        }
        default {
            fail "unknown change $kind"
        }
    }
}

# The gates that drive the loop nets read by the new logic join the repair,
# so that it can size them for their new loads.
dict for {ident entry} $eco_existing {
    set net [dict get $signal_net $ident]
    set driver [driver_of $net]
    if {$driver ne "" && [[$driver getInst] findITerm CLK] eq "NULL" && [llength [loads_of $net]] <= 16} {
        dict set touched [$driver getInst] 1
    }
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# A gate whose output nothing reads any more is removed, with the diodes on
# its nets, and so on back through its inputs.
set removed_cells 0
set removed_names {}
set gone {}
set queue [dict keys $emptied]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $gone $net] || [$net isSpecial] || [llength [$net getBTerms]]} {
        continue
    }
    set readers 0
    set diodes {}
    foreach iterm [loads_of $net] {
        if {[[[$iterm getInst] getMaster] getName] eq $::env(DIODE_CELL)} {
            lappend diodes [$iterm getInst]
        } else {
            incr readers
        }
    }
    if {$readers} {
        continue
    }
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock] || [dict exists $created $inst]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
                lappend queue $input
                dict set changed_nets $input 1
            }
        }
        lappend removed_names [plain_name $inst]
        dict unset touched $inst
        odb::dbInst_destroy $inst
        incr removed_cells
    }
    foreach diode $diodes {
        lappend removed_names [plain_name $diode]
        odb::dbInst_destroy $diode
        incr removed_cells
    }
    dict set gone $net 1
    odb::dbNet_destroy $net
}
puts "dead logic: $removed_cells cells removed"

# ----------------------------------------------------------------------------
# Clock leaf of a new register
# ----------------------------------------------------------------------------
# The register hangs on the leaf below its clock that has room under the
# kit's fanout limit of 8 and lies nearest its neighbour in the record, and
# is placed among that leaf's sinks. The tree is not otherwise changed.
set leaf_report {}
foreach register $eco_registers {
    lassign $register name pins neighbour
    set inst [find_inst $name]
    set root [dict get $signal_net [dict get $pins CLK]]
    set leaves {}
    set nets [list $root]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set flops 0
        foreach load [loads_of $net] {
            set cell [$load getInst]
            if {[is_buffer_cell $cell] || [string match sg13g2_inv_* [[$cell getMaster] getName]]} {
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[$cell findITerm CLK] ne "NULL"} {
                incr flops
            }
        }
        if {$flops} {
            lappend leaves $net
        }
    }
    lassign [center [dict get $new_registers $inst]] x y
    set best ""
    foreach leaf $leaves {
        set sinks [llength [loads_of $leaf]]
        if {$sinks > $::env(LEAF_LIMIT)} {
            continue
        }
        lassign [center [[driver_of $leaf] getInst]] dx dy
        set d [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $leaf $sinks]
        }
    }
    if {$best eq ""} {
        fail "no clock leaf below [$root getName] has $::env(LEAF_LIMIT) sinks or fewer for $name"
    }
    lassign $best distance leaf sinks
    set sx 0
    set sy 0
    foreach load [loads_of $leaf] {
        lassign [center [$load getInst]] px py
        incr sx $px
        incr sy $py
    }
    dict set position $inst [list [expr {$sx / $sinks}] [expr {$sy / $sinks}]]
    [$inst findITerm CLK] connect $leaf
    dict set touched $inst 1
    lappend leaf_report [list $name [plain_name $leaf] $sinks [llength [loads_of $leaf]] \
        [format %.1f [ord::dbu_to_microns $distance]]]
    puts "clock leaf of $name: [plain_name $leaf], $sinks sinks before, [llength [loads_of $leaf]] after"
}

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of its drivers and loads: for an input,
# the cell or port that drives the net; for an output, every cell or port
# that reads it. New cells count at their own mean, and the means are
# repeated until they settle. Base nets with many readers (resets, enables)
# pull nothing, since their driver may stand anywhere. Until the first
# fresh-clone release an input pulled toward every other reader of its net
# too, which left a new gate among its siblings, away from the base loads
# of its output (runs record: ECO placement by drivers and loads).
#
# A register's output settles at the start of the cycle, with several ns to
# spare, so an input that a register drives pulls nothing where the cell has
# other anchors. On the base of the reset mend the record's select gates
# stood among the loop's valid and present flip-flops, 100 um from both the
# late position bit and the record register, and three long-net buffers in
# series (0.62 ns) lay on the revision's worst path.
proc is_register {inst} {
    return [string match $::env(ECO_REGISTER_CELLS) [[$inst getMaster] getName]]
}

proc anchors {inst} {
    set points {}
    set early {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set members [$net getITerms]
        if {[llength $members] > 16 && ![dict exists $::new_nets $net]} {
            continue
        }
        set output [$iterm isOutputSignal]
        foreach other $members {
            set cell [$other getInst]
            if {$cell ne $inst && ($output ? [$other isInputSignal] : [$other isOutputSignal])} {
                if {!$output && [is_register $cell]} {
                    lappend early $cell
                } else {
                    lappend points $cell
                }
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] ne [expr {$output ? "OUTPUT" : "INPUT"}]} {
                continue
            }
            foreach pin [$port getBPins] {
                set box [$pin getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    return [expr {[llength $points] ? $points : $early}]
}

dict for {inst unused} $created {
    if {![dict exists $position $inst]} {
        dict set position $inst ""
    }
}
for {set round 0} {$round < 40} {incr round} {
    dict for {inst unused} $created {
        if {[dict exists $new_registers $inst]} {
            continue
        }
        set x 0
        set y 0
        set count 0
        foreach point [anchors $inst] {
            if {[llength $point] == 2} {
                lassign $point px py
            } elseif {[dict exists $position $point]} {
                if {[dict get $position $point] eq ""} {
                    continue
                }
                lassign [dict get $position $point] px py
            } else {
                lassign [center $point] px py
            }
            incr x $px
            incr y $py
            incr count
        }
        if {$count} {
            dict set position $inst [list [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
}
dict for {inst point} $position {
    if {$point eq ""} {
        fail "[plain_name $inst] has no placed neighbour"
    }
    lassign $point x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# A new input on a buffered net taps the copy nearest to its cell.
set retapped 0
dict for {inst unused} $created {
    lassign [dict get $position $inst] x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $new_nets $net] || [llength [loads_of $net]] <= 16} {
            continue
        }
        set best $net
        set distance ""
        foreach carrier [buffered_nets $net] {
            set driver [driver_of $carrier]
            if {$driver eq ""} {
                continue
            }
            lassign [center [$driver getInst]] dx dy
            set d [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance eq "" || $d < $distance} {
                set best $carrier
                set distance $d
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr retapped
        }
    }
}

# Long new nets
# A new gate whose readers lie far away gets a buffer beside it, which then
# drives them all, so that the wire's load falls on the buffer, not on the
# gate. In the release build the worst path of the revision ran through
# eco_94, an sg13g2_xor2_1 (the kit's only size) driving 61 fF at 0.81 ns of
# slew to three base gates 70 to 150 um away; the repair had judged that
# net on a placement estimate and left it, and the route took 50 ps more
# than the estimate. A net counts as long where a reader stands more than
# ECO_LONG_NET um (Manhattan) from its driver. The port buffer of a
# rewired output, buffers and tie cells are left as they are.
proc far_reach {inst net} {
    lassign [dict get $::position $inst] x y
    set reach 0
    foreach other [$net getITerms] {
        if {[$other getInst] eq $inst || ![$other isInputSignal]} {
            continue
        }
        set cell [$other getInst]
        if {[dict exists $::position $cell]} {
            lassign [dict get $::position $cell] px py
        } else {
            lassign [center $cell] px py
        }
        set reach [expr {max($reach, abs($px - $x) + abs($py - $y))}]
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            set box [$pin getBBox]
            set reach [expr {max($reach, abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
        }
    }
    return [ord::dbu_to_microns $reach]
}

set long_buffers {}
foreach inst [dict keys $created] {
    set master [[$inst getMaster] getName]
    if {[is_buffer_cell $inst] || $master in [list [lindex $::env(TIE_HI) 0] [lindex $::env(TIE_LO) 0]] ||
        ![dict exists $position $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [far_reach $inst $net] <= $::env(ECO_LONG_NET)} {
            continue
        }
        set buffer [new_inst $::env(ECO_NET_BUFFER) "eco_long_[llength $long_buffers]"]
        set far [odb::dbNet_create $block "eco_long_net_[llength $long_buffers]"]
        dict set new_nets $far 1
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                $other disconnect
                $other connect $far
            }
        }
        foreach port [$net getBTerms] {
            $port disconnect
            $port connect $far
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $far
        dict set changed_nets $net 1
        dict set changed_nets $far 1
        lassign [dict get $position $inst] x y
        dict set position $buffer [list $x $y]
        $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend long_buffers "[plain_name $inst]:[format %.0f [far_reach $buffer $far]]"
    }
}
puts "long nets buffered: [llength $long_buffers] [join $long_buffers]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# A new register joins the chain of its clock domain between the two
# neighbours that it lengthens least, and the chain report of the revision
# lists it there for the shift simulation.
set chains {}
set chain_clock {}
set channel [open $::env(ECO_BASE)/reports/scan_chains.txt]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> bit clock length]} {
        set current $bit
        dict set chains $bit {}
        dict set chain_clock $bit $clock
    } elseif {[regexp {^  (\S+)$} $line -> flop]} {
        dict lappend chains $current $flop
    } elseif {[string trim $line] ne ""} {
        fail "unreadable scan chain line: $line"
    }
}
close $channel

set scan_enable_port [$block findBTerm scan_en]
foreach register $eco_registers {
    lassign $register name pins neighbour
    set inst [find_inst $name]
    set domain ""
    dict for {bit flops} $chains {
        if {[lsearch -exact $flops [plain_name [find_inst $neighbour]]] >= 0} {
            set domain [dict get $chain_clock $bit]
        }
    }
    if {$domain eq ""} {
        fail "$neighbour is on no scan chain"
    }
    lassign [dict get $position $inst] x y
    set best ""
    dict for {bit flops} $chains {
        if {[dict get $chain_clock $bit] ne $domain} {
            continue
        }
        for {set index 0} {$index < [llength $flops]} {incr index} {
            set before [lindex $flops $index]
            if {[string match $::env(SYNC_FIRST) $before]} {
                continue
            }
            lassign [center [find_inst $before]] bx by
            set cost [expr {abs($bx - $x) + abs($by - $y)}]
            if {$index + 1 < [llength $flops]} {
                lassign [center [find_inst [lindex $flops [expr {$index + 1}]]]] ax ay
                set cost [expr {$cost + abs($ax - $x) + abs($ay - $y) - abs($ax - $bx) - abs($ay - $by)}]
            }
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $bit $index]
            }
        }
    }
    lassign $best cost bit index
    set flops [dict get $chains $bit]
    set before [find_inst [lindex $flops $index]]
    set scan_in [$inst findITerm SCD]
    set scan_enable [$inst findITerm SCE]
    set output [[$inst findITerm Q] getNet]
    if {$index + 1 < [llength $flops]} {
        set after [find_inst [lindex $flops [expr {$index + 1}]]]
        set next [$after findITerm SCD]
        set net [$next getNet]
        $next disconnect
        $scan_in connect $net
        $next connect $output
        dict set changed_nets $net 1
        $scan_enable connect [[$after findITerm SCE] getNet]
        dict set touched $after 1
    } else {
        set port [$block findBTerm "scan_out\[$bit\]"]
        set net [$port getNet]
        $port disconnect
        $scan_in connect $net
        $port connect $output
        dict set changed_nets $net 1
        $scan_enable connect [[$before findITerm SCE] getNet]
    }
    dict set chains $bit [linsert $flops [expr {$index + 1}] $name]
    puts "scan chain $bit: $name after [lindex $flops $index]"
}

set channel [open $reports/scan_chains.txt w]
dict for {bit flops} $chains {
    puts $channel "chain $bit [dict get $chain_clock $bit] [llength $flops]"
    foreach flop $flops {
        puts $channel "  $flop"
    }
}
close $channel

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Filler cells make way around each new cell, and every other cell is
# locked, so only the new cells move.
set fillers_removed [clear_fillers [dict values $position]]
legalize_only [dict keys $created]
incr fillers_removed [drop_covered_fillers [dict keys $created]]
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
global_connect
check_supplies

set moved 0
dict for {inst point} $position {
    lassign $point x y
    lassign [center $inst] cx cy
    set moved [expr {max($moved, abs($cx - $x) + abs($cy - $y))}]
}
puts "legalized: [dict size $created] new cells, largest move [format %.1f [ord::dbu_to_microns $moved]] um,\
 $fillers_removed filler cells removed"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Every net that gained or lost a pin loses its wire and is routed again
# (route_guard.tcl). The edit keeps those nets' antenna diodes: one of the
# nets is the clock leaf that takes the new register, and the revision
# keeps the base's clock tree. The repair after the edit removes the
# diodes of the nets that it routes again.
dict for {inst unused} $created {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set changed_nets [$iterm getNet] 1
        }
    }
}
set rerouted {}
dict for {net unused} $changed_nets {
    if {![dict exists $gone $net] && ![$net isSpecial]} {
        dict set rerouted $net 1
    }
}
reroute_nets [dict keys $rerouted] 0
global_route -end_incremental
puts "routing: [dict size $rerouted] nets routed again"

set_routing_layers -signal $::env(MIN_ROUTING)-$::env(MAX_ROUTING) -clock $::env(MIN_ROUTING)-$::env(MAX_ROUTING)
set route_options [list \
    -output_drc      $reports/eco_edit_drc.rpt \
    -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose         1]
detailed_route {*}$route_options
set violations [drt::detailed_route_num_drvs]

# Rerouted long nets can break the antenna rules again. Diodes need free
# sites beside the gates they protect, which the filler took on the second
# fresh-clone base (DPL-0036 on four diodes); the finish places filler again.
set antennas [check_antennas]
if {$antennas > 0} {
    remove_fillers
}
for {set round 0} {$antennas > 0 && $round < $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
    repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route {*}$route_options
    set violations [drt::detailed_route_num_drvs]
    set antennas [check_antennas]
}
check_antennas -report_file $reports/eco_edit_antennas.txt
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set channel [open $build/eco_cone.txt w]
foreach inst [concat [dict keys $created] [dict keys $touched]] {
    if {![catch {$inst getName}]} {
        puts $channel [plain_name $inst]
    }
}
close $channel

set channel [open $reports/eco_edit_summary.txt w]
foreach {name value} [list \
    "new cells"               [dict size $created] \
    "tie cells among them"    $ties \
    "port buffers among them" $port_buffers \
    "rewired base cells"      [dict size $touched] \
    "dead cells removed"      $removed_cells \
    "inputs moved to a nearer buffered copy" $retapped \
    "long nets buffered"      [llength $long_buffers] \
    "filler cells removed"    $fillers_removed \
    "nets routed again"       [dict size $rerouted] \
    "router violations"       $violations \
    "antenna nets"            $antennas] {
    puts $channel [format "%-40s %s" $name $value]
}
foreach entry $leaf_report {
    lassign $entry name leaf before after distance
    puts $channel [format "%-40s %s" "clock leaf of $name" "$leaf, $before sinks before, $after after, driver $distance um away"]
}
close $channel
set channel [open $reports/eco_removed_cells.txt w]
puts $channel [join $removed_names "\n"]
close $channel

if {$violations > 0} {
    write_db $build/5_2_route-failed.odb
    fail "$violations routing violations remain, see $reports/eco_edit_drc.rpt"
}
write_stage 5_2_route
