# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ============================================================================

set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$::env(BUILD)/4_place.odb"}]
if {![file exists $odb]} {
    puts "FLOORPLAN FAIL: no database $odb"
    exit 1
}
read_db $odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set failures 0

proc check {ok message} {
    if {!$ok} {
        puts "  fail: $message"
        incr ::failures
    }
}

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set halo $::env(MACRO_HALO)

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
puts "utilization"
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
puts [format "  %.1f %% of the core, target %s %% within %s" $utilization $::env(UTILIZATION_PCT) $::env(UTILIZATION_TOLERANCE)]
check [expr {abs($utilization - $::env(UTILIZATION_PCT)) <= $::env(UTILIZATION_TOLERANCE)}] \
    "utilization [format %.1f $utilization] % is off the target"

# ----------------------------------------------------------------------------
# Macros: count, halos, channels
# ----------------------------------------------------------------------------
puts "macros"
foreach {master count} [string map {: " "} $::env(MACRO_COUNTS)] {
    set found [llength [lsearch -all -exact [lmap inst $macros {[$inst getMaster] getName}] $master]]
    check [expr {$found == $count}] "$found instances of $master, expected $count"
}

# A macro sits flush with the core edge or leaves at least a halo to it.
proc edge_gaps {box} {
    return [list [expr {[$box xMin] - [$::core xMin]}] [expr {[$box yMin] - [$::core yMin]}] \
                 [expr {[$::core xMax] - [$box xMax]}] [expr {[$::core yMax] - [$box yMax]}]]
}

# A cell may not enter a macro's halo, which is clipped to the core.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set halo_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    check [$inst isFixed] "[plain_name $inst] is not fixed"
    foreach gap [edge_gaps $box] {
        set gap [um $gap]
        check [expr {$gap < 0 ? 0 : ($gap < $row_height || $gap >= $halo - 1e-3)}] \
            "[plain_name $inst] is [format %.2f $gap] um from the core edge"
    }
    lappend halo_boxes [list $inst \
        [expr {max([$core xMin], [$box xMin] - [ord::microns_to_dbu $halo])}] \
        [expr {max([$core yMin], [$box yMin] - [ord::microns_to_dbu $halo])}] \
        [expr {min([$core xMax], [$box xMax] + [ord::microns_to_dbu $halo])}] \
        [expr {min([$core yMax], [$box yMax] + [ord::microns_to_dbu $halo])}]]
}
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach entry $halo_boxes {
        lassign $entry macro x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            if {[incr intruders] <= 5} {
                puts "  [plain_name $inst] lies in the halo of [plain_name $macro]"
            }
        }
    }
}
check [expr {$intruders == 0}] "$intruders cells in macro halos"

# Any two macros leave at least a group channel between them.
set narrowest 1e9
foreach a $macros {
    foreach b $macros {
        if {$a eq $b} {
            continue
        }
        set p [$a getBBox]
        set q [$b getBBox]
        set gap_x [expr {max([$q xMin] - [$p xMax], [$p xMin] - [$q xMax])}]
        set gap_y [expr {max([$q yMin] - [$p yMax], [$p yMin] - [$q yMax])}]
        set gap [um [expr {max($gap_x, $gap_y)}]]
        set narrowest [expr {min($narrowest, $gap)}]
        check [expr {$gap >= $::env(GROUP_CHANNEL) - 1e-3}] \
            "[plain_name $a] and [plain_name $b] are [format %.1f $gap] um apart"
    }
}
puts [format "  %d macros, narrowest channel %.1f um" [llength $macros] $narrowest]

# ----------------------------------------------------------------------------
# Macros: orientation
# ----------------------------------------------------------------------------
# Pins lie on the bottom edge of the master. Each macro has a partner of the
# same master above or below it; the lower one is mirrored (MX) and the upper
# one is upright (R0), so that both pin edges face the channel between them.
puts "orientation"
foreach inst $macros {
    set box [$inst getBBox]
    set partner ""
    set distance 1e12
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other getMaster] ne [$inst getMaster] ||
            [$other_box xMin] != [$box xMin]} {
            continue
        }
        set gap [expr {abs(([$other_box yMin] + [$other_box yMax]) - ([$box yMin] + [$box yMax])) / 2}]
        if {$gap < $distance} {
            set distance $gap
            set partner $other
        }
    }
    if {$partner eq ""} {
        check 0 "[plain_name $inst] has no pin-facing partner"
        continue
    }
    set wanted [expr {[[$partner getBBox] yMin] > [$box yMin] ? "MX" : "R0"}]
    check [expr {[$inst getOrient] eq $wanted}] \
        "[plain_name $inst] is [$inst getOrient], its pins must face [plain_name $partner] ($wanted)"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every port is on its edge, and no pin lies beside a macro that stands
# within a halo of that edge.
puts "pins"
set sides {}
foreach {edge patterns} [list west $::env(PINS_WEST) east $::env(PINS_EAST) \
                              north $::env(PINS_NORTH) south $::env(PINS_SOUTH)] {
    foreach pattern $patterns {
        dict lappend sides $edge $pattern
    }
}
set counted {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        continue
    }
    set name [plain_name $port]
    set wanted ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    check [expr {$wanted ne ""}] "$name belongs to no edge"
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            check [expr {[$layer getRoutingLevel] <= [[$tech findLayer $::env(TOP_LAYER)] getRoutingLevel]}] \
                "$name is on [$layer getName]"
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMin] <= [$die xMin]} {
                set edge west
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
            } elseif {[$box yMax] >= [$die yMax]} {
                set edge north
            } else {
                set edge inside
            }
            check [expr {$edge eq $wanted}] "$name is on the $edge edge, not the $wanted edge"
            dict incr counted $edge
            foreach inst $macros {
                set m [$inst getBBox]
                set reach [ord::microns_to_dbu $halo]
                switch $edge {
                    west  { set beside [expr {[$m xMin] - [$core xMin] < $reach && $y >= [$m yMin] && $y <= [$m yMax]}] }
                    east  { set beside [expr {[$core xMax] - [$m xMax] < $reach && $y >= [$m yMin] && $y <= [$m yMax]}] }
                    south { set beside [expr {[$m yMin] - [$core yMin] < $reach && $x >= [$m xMin] && $x <= [$m xMax]}] }
                    north { set beside [expr {[$core yMax] - [$m yMax] < $reach && $x >= [$m xMin] && $x <= [$m xMax]}] }
                    default { set beside 0 }
                }
                check [expr {!$beside}] "$name lies beside [plain_name $inst]"
            }
        }
    }
}
puts "  [join [lmap {edge count} $counted {format "%s %d" $edge $count}] {, }]"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signals stay on Metal5 and below, and nothing is drawn on TopMetal2.
puts "layers"
set top_level [[$tech findLayer $::env(TOP_LAYER)] getRoutingLevel]
set chip_layer [$tech findLayer $::env(CHIP_LAYER)]
check [expr {[$block getMaxRoutingLayer] <= $top_level}] \
    "signal routing reaches level [$block getMaxRoutingLayer], above $::env(TOP_LAYER)"
check [expr {[[$tech findLayer $::env(MAX_ROUTING)] getRoutingLevel] <= $top_level}] \
    "the flow routes signals up to $::env(MAX_ROUTING)"

set chip_shapes 0
set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $chip_layer} {
                incr chip_shapes
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        foreach shape [$wire getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $chip_layer} {
                incr chip_shapes
            }
        }
    }
}
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $chip_layer} {
        incr chip_shapes
    }
}
check [expr {$chip_shapes == 0}] "$chip_shapes shapes on $::env(CHIP_LAYER)"
check [expr {$high_wires == 0}] "$high_wires signal wire shapes above $::env(TOP_LAYER)"
puts "  $chip_shapes shapes on $::env(CHIP_LAYER), $high_wires signal shapes above $::env(TOP_LAYER)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan input through the flip-flops' SCD and Q
# to its scan output. Its flip-flops share one clock port, traced back through
# buffers and clock gates, and a synchronizer's first stage is followed by
# the flip-flop that its output drives.
puts "scan chains"
proc clock_root {inst} {
    set seen 0
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [incr seen] < 100} {
        foreach port [$net getBTerms] {
            return [plain_name $port]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The spare flip-flops (flow/spares.tcl) stay out of the chains.
set scan_flops {}
set spare_flops {}
foreach inst $cells {
    if {[$inst findITerm SCD] ne "NULL"} {
        if {[string match spare_* [$inst getName]]} {
            dict set spare_flops $inst 1
        } else {
            dict set scan_flops $inst 0
        }
    }
}

proc is_buffer {inst} {
    foreach pattern $::env(BUFFER_CELLS) {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc flop_driven_by {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            return [$iterm getInst]
        }
    }
    # Port and repair buffers may stand between chain members.
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [is_buffer $inst]} {
            set result [flop_driven_by [[$inst findITerm X] getNet]]
            if {$result ne ""} {
                return $result
            }
        }
    }
    return ""
}

proc reaches_port {net name {depth 0}} {
    foreach port [$net getBTerms] {
        if {[plain_name $port] eq $name} {
            return 1
        }
    }
    if {$depth > 20} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "A" && [is_buffer $inst]} {
            if {[reaches_port [[$inst findITerm X] getNet] $name [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

set chains_by_clock {}
foreach {clock bits} [string map {: " "} $::env(SCAN_PORTS)] {
    lassign [split $bits -] first last
    if {$last eq ""} {
        set last $first
    }
    for {set bit $first} {$bit <= $last} {incr bit} {
        set port [$block findBTerm "scan_in\[$bit\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            check 0 "scan_in\[$bit\] is not connected"
            continue
        }
        set inst [flop_driven_by [$port getNet]]
        set length 0
        set last_inst ""
        set roots {}
        while {$inst ne ""} {
            if {[dict exists $spare_flops $inst]} {
                check 0 "chain $bit runs through spare flip-flop [plain_name $inst]"
                break
            }
            if {[dict get $scan_flops $inst]} {
                check 0 "[plain_name $inst] is in more than one chain"
                break
            }
            dict set scan_flops $inst 1
            incr length
            dict set roots [clock_root $inst] 1
            set q [[$inst findITerm Q] getNet]
            set next [flop_driven_by $q]
            if {[string match $::env(SYNC_FIRST) [plain_name $inst]]} {
                set stage2 ""
                foreach iterm [$q getITerms] {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        set stage2 [$iterm getInst]
                    }
                }
                check [expr {$next ne "" && $next eq $stage2}] \
                    "chain $bit leaves synchronizer stage [plain_name $inst] for another flip-flop or its end"
            }
            set last_inst $inst
            set inst $next
        }
        check [expr {$length > 0}] "chain $bit is empty"
        if {$last_inst ne ""} {
            check [reaches_port [[$last_inst findITerm Q] getNet] "scan_out\[$bit\]"] \
                "chain $bit does not end on scan_out\[$bit\]"
        }
        check [expr {[dict keys $roots] eq [list $clock]}] \
            "chain $bit is clocked by [join [dict keys $roots] {, }], not $clock alone"
        dict incr chains_by_clock $clock
        puts "  chain $bit on $clock: $length flip-flops"
    }
}
foreach {clock count} [string map {: " "} $::env(SCAN_CHAINS)] {
    set found [expr {[dict exists $chains_by_clock $clock] ? [dict get $chains_by_clock $clock] : 0}]
    check [expr {$found == $count}] "$clock has $found chains, expected $count"
}
set unchained 0
dict for {inst used} $scan_flops {
    if {!$used} {
        incr unchained
    }
}
check [expr {$unchained == 0}] "$unchained scan flip-flops are on no chain"
set plain_flops 0
foreach inst $cells {
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm SCD] eq "NULL" && [$inst findITerm GATE] eq "NULL"} {
        incr plain_flops
    }
}
check [expr {$plain_flops == 0}] "$plain_flops flip-flops have no scan input"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "FLOORPLAN FAIL: $failures problems in $odb"
    exit 1
}
puts "FLOORPLAN PASS: $odb"
