# ============================================================================
# global_place.tcl : global placement and scan chains by location
# ============================================================================

source flow/common.tcl

load_stage $build/3_pdn.odb

# ----------------------------------------------------------------------------
# Read capture at the macro pins
# ----------------------------------------------------------------------------
# A macro's read data arrives 6.8 ns into the 8.51 ns period at the slow
# corner, so the register that captures it must stand at the pins. Left to
# the placer, the capture registers followed their loads into the centre
# band, 300 to 900 um from their macros, and the global router's detours
# around the macros then cost up to 4 ns on those paths. Each register on a
# macro's read data, with the gates between it and its pin, is therefore
# placed in the rows in front of the pin edge, beyond the halo, each cell as
# near its pin as the rows allow, and held there through global placement.
set block [ord::get_db_block]
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set halo        [ord::microns_to_dbu $::env(MACRO_HALO)]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_register {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

# The cells from a read-data pin up to and including the register it feeds;
# none for a pin that is left unread
proc capture_cone {iterm} {
    set cone {}
    set nets [list [$iterm getNet]]
    for {set level 0} {$level < $::env(CAPTURE_LEVELS) && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set inst [$load getInst]
                if {[[$inst getMaster] isBlock] || [lsearch -exact $cone $inst] >= 0} {
                    continue
                }
                lappend cone $inst
                if {[is_register $inst]} {
                    # with the tie cell of its reset pin
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                            set driver [driver_of [$input getNet]]
                            if {$driver ne "" && [[[$driver getInst] getMaster] getName] in $::env(TIE_CELLS)} {
                                lappend cone [$driver getInst]
                            }
                        }
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    if {[llength $cone] && ![llength [lmap inst $cone {expr {[is_register $inst] ? $inst : [continue]}}]]} {
        fail "read data [[$iterm getInst] getName]/[[$iterm getMTerm] getName] reaches no register\
 within $::env(CAPTURE_LEVELS) cells"
    }
    return $cone
}

# Rows in front of the pin edge, beyond the halo, nearest first
proc facing_rows {macro top} {
    set box [$macro getBBox]
    set rows {}
    foreach row [$::block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} {
            continue
        }
        if {$top && [$rbox yMin] >= [$box yMax] + $::halo} {
            lappend rows [list [expr {[$rbox yMin] - [$box yMax]}] $row]
        } elseif {!$top && [$rbox yMax] <= [$box yMin] - $::halo} {
            lappend rows [list [expr {[$box yMin] - [$rbox yMax]}] $row]
        }
    }
    return [lmap item [lsort -integer -index 0 $rows] {lindex $item 1}]
}

# The start of the free stretch of a row nearest to the wanted start, on
# the site grid, or nothing
set row_used  {}
set row_taken {}
proc free_stretch {row want width} {
    set rbox [$row getBBox]
    set taken [expr {[dict exists $::row_taken $row] ? [lsort -integer -index 0 [dict get $::row_taken $row]] : {}}]
    set gaps {}
    set from [$rbox xMin]
    foreach interval $taken {
        lappend gaps [list $from [lindex $interval 0]]
        set from [lindex $interval 1]
    }
    lappend gaps [list $from [$rbox xMax]]
    set best ""
    foreach gap $gaps {
        lassign $gap low high
        set last [expr {$high - $width}]
        if {$last < $low} {
            continue
        }
        set place [expr {min(max($want, $low), $last)}]
        set place [expr {[$rbox xMin] + (($place - [$rbox xMin]) / $::site_width) * $::site_width}]
        if {$place < $low} {
            incr place $::site_width
        }
        if {$place > $last} {
            continue
        }
        if {$best eq "" || abs($place - $want) < abs($best - $want)} {
            set best $place
        }
    }
    return $best
}

set held {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    set units {}
    set width 0
    set top 0
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set top [expr {[$pin yMin] > ([$box yMin] + [$box yMax]) / 2}]
        set cells {}
        set unit_width 0
        foreach inst [capture_cone $iterm] {
            if {![dict exists $held $inst]} {
                dict set held $inst 1
                lappend cells $inst
                incr unit_width [[$inst getMaster] getWidth]
            }
        }
        if {[llength $cells]} {
            lappend units [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $unit_width $cells]
            incr width $unit_width
        }
    }
    if {![llength $units]} {
        continue
    }

    # Each pin's cells stay together as a unit. In pin order, a unit takes the
    # free stretch nearest its pin in one of the CAPTURE_ROWS rows nearest the
    # pin edge, at a cost of its distance from the pin, with each row filled
    # to CAPTURE_FILL of its length at most. A pair of macros shares the rows
    # of its channel.
    set rows [lrange [facing_rows $macro $top] 0 [expr {$::env(CAPTURE_ROWS) - 1}]]
    set total 0
    foreach unit [lsort -integer -index 0 $units] {
        lassign $unit x unit_width cells
        set best ""
        foreach row $rows {
            set rbox [$row getBBox]
            set used [expr {[dict exists $::row_used $row] ? [dict get $::row_used $row] : 0}]
            if {$used + $unit_width > $::env(CAPTURE_FILL) * [$rbox dx]} {
                continue
            }
            set place [free_stretch $row [expr {$x - $unit_width / 2}] $unit_width]
            if {$place eq ""} {
                continue
            }
            set cost [expr {abs($place + $unit_width / 2 - $x) + abs(([$rbox yMin] + [$rbox yMax]) / 2 - ($top ? [$box yMax] : [$box yMin]))}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $row $place]
            }
        }
        if {$best eq ""} {
            fail "[$macro getName]: no room for its capture cells in the [llength $rows] rows in front of its pins"
        }
        lassign $best cost row place
        dict incr ::row_used $row $unit_width
        dict lappend ::row_taken $row [list $place [expr {$place + $unit_width}]]
        foreach inst $cells {
            $inst setOrient [$row getOrient]
            $inst setLocation $place [[$row getBBox] yMin]
            $inst setPlacementStatus FIRM
            incr place [[$inst getMaster] getWidth]
            incr total
        }
    }
    puts "[string map {\\ {}} [$macro getName]]: $total capture cells"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(TIMING_DRIVEN)} {
    lappend placement_options -timing_driven
}
global_placement {*}$placement_options

# The capture cells are legal already, and stay movable for repair.
foreach inst [dict keys $held] {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains are stitched on the placed flip-flops, one clock domain at a time.
# A synchronizer's first stage is always followed by its second, so that it
# feeds nothing else and never ends a chain.

proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} {
        fail "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
        dict set scan_flops $inst 1
    }
}

# Domains, with synchronizer pairs kept together as one unit
set units {}
set assigned 0
foreach {clock count} [string map {: " "} $::env(SCAN_CHAINS)] {
    set members {}
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {[dict exists $scan_flops $inst]} {
            dict set members $inst 1
        }
    }
    set domain_units {}
    set followers {}
    dict for {inst unused} $members {
        if {![string match $::env(SYNC_FIRST) [plain_name $inst]]} {
            continue
        }
        set next {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && [dict exists $members $load]} {
                lappend next $load
            }
        }
        if {[llength $next] != 1} {
            fail "synchronizer stage [plain_name $inst] feeds [llength $next] flip-flops"
        }
        lappend domain_units [list $inst [lindex $next 0]]
        dict set followers [lindex $next 0] 1
    }
    dict for {inst unused} $members {
        if {![dict exists $followers $inst] && ![string match $::env(SYNC_FIRST) [plain_name $inst]]} {
            lappend domain_units [list $inst]
        }
    }
    dict set units $clock [list $count $domain_units [dict size $members]]
    incr assigned [dict size $members]
}
if {$assigned != [dict size $scan_flops]} {
    fail "[expr {[dict size $scan_flops] - $assigned}] scan flip-flops belong to no listed clock"
}

# Each domain is cut into strips from west to east with an equal share of
# flip-flops. A chain runs north through the west half of its strip and back
# south through the east half, so that it starts and ends near the south edge.
proc strip_order {strip} {
    set xs [lsort -integer [lmap unit $strip {lindex [location [lindex $unit 0]] 0}]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set north {}
    set south {}
    foreach unit $strip {
        lassign [location [lindex $unit 0]] x y
        if {$x < $middle} {
            lappend north [list $y $unit]
        } else {
            lappend south [list $y $unit]
        }
    }
    set order {}
    foreach item [concat [lsort -integer -index 0 $north] [lsort -integer -decreasing -index 0 $south]] {
        lappend order {*}[lindex $item 1]
    }
    return $order
}

set scan_enable [port_net scan_en]
set chain_ports {}
foreach {clock bits} [string map {: " "} $::env(SCAN_PORTS)] {
    lassign [split $bits -] first last
    if {$last eq ""} {
        set last $first
    }
    for {set bit $first} {$bit <= $last} {incr bit} {
        dict lappend chain_ports $clock $bit
    }
}

set report [open $reports/scan_chains.txt w]
dict for {clock entry} $units {
    lassign $entry count domain_units total
    set bits [dict get $chain_ports $clock]
    if {[llength $bits] != $count} {
        fail "$clock has $count chains but [llength $bits] scan ports"
    }
    set sorted [lsort -integer -index 0 [lmap unit $domain_units {list [lindex [location [lindex $unit 0]] 0] $unit}]]
    set strips {}
    set strip {}
    set filled 0
    set index 0
    foreach item $sorted {
        set unit [lindex $item 1]
        lappend strip $unit
        incr filled [llength $unit]
        if {$filled >= ($index + 1) * $total / double($count) && $index < $count - 1} {
            lappend strips $strip
            set strip {}
            incr index
        }
    }
    lappend strips $strip

    foreach strip $strips bit $bits {
        set chain [strip_order $strip]
        set previous [port_net "scan_in\[$bit\]"]
        foreach inst $chain {
            [$inst findITerm SCD] connect $previous
            [$inst findITerm SCE] connect $scan_enable
            set previous [[$inst findITerm Q] getNet]
        }

        # The port loses its tie cell and follows the chain's last flip-flop.
        set port [$block findBTerm "scan_out\[$bit\]"]
        set old [$port getNet]
        $port disconnect
        if {$old ne "NULL"} {
            foreach iterm [$old getITerms] {
                set driver [$iterm getInst]
                if {[[$driver getMaster] getName] in $::env(TIE_CELLS)} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
        $port connect $previous

        puts $report "chain $bit $clock [llength $chain]"
        puts "scan chain $bit on $clock: [llength $chain] flip-flops"
        foreach inst $chain {
            puts $report "  [plain_name $inst]"
        }
    }
}
close $report

foreach {inst unused} $scan_flops {
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            fail "[plain_name $inst]/$pin is not stitched"
        }
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
source flow/spares.tcl

# ----------------------------------------------------------------------------
# Checks and result
# ----------------------------------------------------------------------------
check_constrained 4_1_global
report_design_area
write_stage 4_1_global
