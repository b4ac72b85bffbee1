# ============================================================================
# common.tcl : libraries, constraints and checks for every stage
# ============================================================================

set_thread_count $::env(THREADS)

set build   $::env(BUILD)
set reports $::env(REPORTS)

# ----------------------------------------------------------------------------
# Constraint lookups
# ----------------------------------------------------------------------------
# While the constraints are read, a name that matches nothing stops the flow.
# The stock lookups only warn, and the tools' own scripts rely on that, so
# the strict versions stand only around read_sdc.
set lookups {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_lookups {on} {
    foreach command $::lookups {
        if {!$on} {
            rename ::$command {}
            rename ::loose_$command ::$command
            continue
        }
        rename ::$command ::loose_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set options {}
            set patterns {}
            for {set i 0} {$i < [llength $args]} {incr i} {
                set word [lindex $args $i]
                if {$word in {-filter -of_objects}} {
                    lappend options $word [lindex $args [incr i]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-quiet" ni $options && "-of_objects" ni $options} {
                foreach pattern $patterns {
                    if {[llength [::loose_COMMAND {*}$options $pattern]] == 0} {
                        error "COMMAND $pattern matches nothing"
                    }
                }
            }
            return [::loose_COMMAND {*}$args]
        }]
    }
}

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
define_corners slow fast
foreach lib [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(CELL_LIB_FAST) $::env(MACRO_LIBS_FAST)] {
    read_liberty -corner fast $lib
}

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
}

proc load_stage {odb} {
    read_db $odb
    read_flow_constraints
}

proc read_flow_sdc {} {
    strict_lookups 1
    set failed [catch {read_sdc $::env(SDC_FLOW)} message]
    strict_lookups 0
    if {$failed} {
        fail $message
    }
}

proc read_flow_constraints {} {
    read_flow_sdc

    source $::env(RC_SETTINGS)

    # The platform gives Metal5 0.086 fF per um, and the extraction of the
    # first routed block 0.196, so the long nets that global routing puts on
    # Metal5 read up to three times their estimate once routed. Capacitance
    # by layer is taken from that extraction, scaled at each corner as the
    # final extraction is.
    #
    # The clock tree is built and balanced on placement estimates. The
    # platform's clock wire (2.49 ohm and 0.145 fF per um, near Metal2)
    # overstated the routed tree: the first routed block carried its clock
    # wires 26% on Metal2, 36% on Metal3, 20% on Metal4 and 17% on Metal5,
    # and clocks matched on the estimate then differed by up to 0.6 ns at the
    # fast corner. CLOCK_WIRE_RC is that mix of the layers' values.
    lassign $::env(CLOCK_WIRE_RC) clock_resistance clock_capacitance

    # platform's signal wire, whose capacitance matches the routed mean
    set signal_resistance 2.07259E-03
    set signal_capacitance 1.73072E-04
    foreach {corner scale} $::env(RC_SPREAD) {
        foreach entry $::env(LAYER_CAPACITANCE) {
            lassign [split $entry :] layer capacitance
            set_layer_rc -corner $corner -layer $layer -capacitance [expr {$capacitance * $scale}]
        }
        set_wire_rc -corner $corner -signal -resistance $signal_resistance \
            -capacitance [expr {$signal_capacitance * $scale}]
        set_wire_rc -corner $corner -clock -resistance $clock_resistance \
            -capacitance [expr {$clock_capacitance * $scale}]
    }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
proc fail {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

# check_setup's report without the clock pins of spare flip-flops that a tie
# cell still holds: the tree stage connects them to a leaf (flow/spares.tcl),
# so before it they are no clock miss. The count line above the pins goes
# too when nothing else is left.
proc spare_clock_lines {text} {
    set block [ord::get_db_block]
    set kept {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(spare_\d+_\S+)/CLK$} $line -> name]} {
            set inst [$block findInst $name]
            set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm CLK] getNet]}]
            set held 0
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::env(TIE_CELLS)} {
                        set held 1
                    }
                }
            }
            if {$held} {
                continue
            }
        }
        lappend kept $line
    }
    set text [string trim [join $kept "\n"]]
    if {[regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.?$} $text]} {
        return ""
    }
    return $text
}

# Before the chains are stitched, the scan inputs of the flip-flops are open
# and count as unconstrained, so that check waits for the stitched netlist.
# After it, the first flip-flop of each chain takes scan_in, whose paths the
# functional constraints cut; the shift mode times them.
proc check_constrained {stage {endpoints 1}} {
    set file "$::reports/${stage}_check_setup.txt"
    check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $file
    set found [string trim [read [set channel [open $file]]]]
    close $channel
    # A spare flip-flop's clock pin is held by a tie cell until the tree
    # stage connects it to a leaf (flow/spares.tcl), and is no clock miss.
    set found [spare_clock_lines $found]
    if {$found ne ""} {
        puts $found
        fail "check_setup reports problems, see $file"
    }
    if {!$endpoints} {
        return
    }

    check_setup -verbose -unconstrained_endpoints > $file
    set channel [open $file]
    set unconstrained {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> pin] && ![chain_head $pin]} {
            lappend unconstrained $pin
        }
    }
    close $channel
    if {[llength $unconstrained]} {
        puts [join $unconstrained "\n"]
        fail "[llength $unconstrained] unconstrained endpoints, see $file"
    }
}

proc chain_head {pin} {
    if {![string match */SCD $pin]} {
        return 0
    }
    set name [string map {[ \\[ ] \\]} [file dirname $pin]]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        return 0
    }
    set net [[$inst findITerm SCD] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
        foreach port [$net getBTerms] {
            return [string match scan_in* [$port getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] findITerm A]
            }
        }
        if {$driver eq "" || $driver eq "NULL"} {
            return 0
        }
        set net [$driver getNet]
    }
    return 0
}

proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros [macro_instances]
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {![$inst isFixed]} {
            fail "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fail "$name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            fail "$name is off the manufacturing grid"
        }
    }
    foreach a $macros {
        foreach b $macros {
            if {$a eq $b} {
                continue
            }
            set p [$a getBBox]
            set q [$b getBBox]
            if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] &&
                [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
                fail "[$a getName] overlaps [$b getName]"
            }
        }
    }
}

proc check_supplies {} {
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}

proc check_grid {args} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$args} message]} {
            fail "$net: $message"
        }
    }
}

proc write_stage {name} {
    write_db $::build/$name.odb
}
