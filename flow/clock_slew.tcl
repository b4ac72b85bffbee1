# ============================================================================
# clock_slew.tcl : worst clock-pin slew at the typical corner
# ============================================================================

# The flow times the slow and fast corners, and the clock slew limit holds
# at the typical one, so this report loads the typical libraries alone.
set odb   $::env(ODB)
set spef  [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set limit $::env(CLOCK_SLEW_LIMIT)

set typical {slow_1p08V_125C typ_1p20V_25C}
foreach lib [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
    set lib [string map $typical $lib]
    if {![file exists $lib]} {
        puts "CLOCK SLEW FAIL: no typical library $lib"
        exit 1
    }
    read_liberty $lib
}
read_db $odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
if {$spef ne ""} {
    read_spef $spef
} else {
    source $::env(RC_SETTINGS)
    lassign $::env(CLOCK_WIRE_RC) resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------
# Sinks are the clock pins of registers, gates and memories, which the clock
# slew limit covers; the network adds the inputs of the tree's own cells.
set sinks {}
set sink_nets {}
set network {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}} {
            lappend sinks $name
            dict set sink_nets $name $net
        } elseif {[$net getSigType] eq "CLOCK"} {
            lappend network $name
        }
    }
}
if {![llength $sinks]} {
    puts "CLOCK SLEW FAIL: no clock pin found"
    exit 1
}

proc report_slews {label names} {
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach name $names {
        set slew [get_property [get_pins $name] slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
        if {$slew > $::limit} {
            incr over
        }
    }
    puts [format "clock slew typical, %s: worst %.3f ns at %s, %d of %d pins over %.3f ns" \
        $label $worst [string map {\\ {}} $worst_pin] $over [llength $names] $::limit]
    set ranked [lsort -real -decreasing -index 0 [lmap name $names {list [get_property [get_pins $name] slew_max] $name}]]
    foreach entry [lrange $ranked 0 [expr {min($over, 10) - 1}]] {
        puts [format "  %.3f ns  %s" {*}[string map {\\ {}} $entry]]
    }
}

report_slews sinks $sinks
report_slews "tree cells" $network

# ----------------------------------------------------------------------------
# Drivers to repair
# ----------------------------------------------------------------------------
# The repair after routing moves or resizes the driver of each sink within
# CLOCK_SLEW_MARGIN of the limit, because extractions differ by a few ps.
if {[info exists ::env(LEAVES)]} {
    set threshold [expr {$limit - $::env(CLOCK_SLEW_MARGIN)}]
    set drivers {}
    foreach name $sinks {
        if {[get_property [get_pins $name] slew_max] <= $threshold} {
            continue
        }
        foreach iterm [[dict get $sink_nets $name] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set drivers [[$iterm getInst] getName] 1
            }
        }
    }
    set channel [open $::env(LEAVES) w]
    foreach driver [dict keys $drivers] {
        puts $channel $driver
    }
    close $channel
    puts [format "clock drivers of sinks over %.3f ns: %d" $threshold [dict size $drivers]]
}
