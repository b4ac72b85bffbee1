# ============================================================================
# check_spares.tcl : spare cell groups on a placed database
# ============================================================================
# ODB=<database> openroad -exit -no_init scripts/check_spares.tcl
#
# Reads the spare cells by name (spare_<group>_..., flow/spares.tcl) and fails
# (SPARES FAIL, exit status 1) if:
#   - a group lacks a cell of SPARE_CELLS or its SPARE_FLOP;
#   - a spare's output is connected to anything;
#   - a spare's input other than the flop's clock is not held by a tie cell
#     (a TIE_CELLS cell named spare_*), or a tie cell holds more than
#     SPARE_TIE_LOADS pins or a pin that is not a spare's;
#   - a spare is not fixed, or not held from repair (dont_touch);
#   - a spare flop's clock net is not a leaf of a clock tree: a net that
#     register clock pins read (and at most tree buffers and antenna diodes
#     besides, such as a far spare flop's own clock buffer or the diodes that
#     antenna repair puts on a long leaf), driven by a buffer whose chain of buffers,
#     inverters and clock gates leads back to a clock port, with the domains
#     counted as SPARE_DOMAINS gives them and clk_core for the rest;
#   - a placed standard cell, filler cells aside, lies farther than
#     SPARE_REACH (um, centre to centre) from every group's centre.
# A missing database, no spare at all, or an unread setting fails too. The
# first 20 problems are listed, or all of them with SPARES_ALL set.

foreach name {SPARE_CELLS SPARE_FLOP SPARE_FLOP_CLOCK SPARE_FLOP_RESET SPARE_REACH SPARE_TIE_LOADS SPARE_DOMAINS TIE_CELLS TIE_HI DIODE_CELL} {
    if {![info exists ::env($name)]} {
        puts "SPARES FAIL: setting $name is not given"
        exit 1
    }
}
set odb [expr {[info exists ::env(ODB)] ? $::env(ODB) : ""}]
if {$odb eq "" || ![file exists $odb]} {
    puts "SPARES FAIL: no database '$odb'"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
set problems {}
proc problem {text} {
    lappend ::problems $text
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc um {dbu} {
    return [expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set groups {}
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
        dict set spares $inst $group
    }
}
if {![dict size $groups]} {
    puts "SPARES FAIL: no spare cell in $odb"
    exit 1
}

set wanted {}
foreach {name count} [string map {: " "} $::env(SPARE_CELLS)] {
    dict set wanted $name $count
}
dict set wanted $::env(SPARE_FLOP) 1
set cells 0
set ties 0
set area 0.0
set flops {}
dict for {group members} $groups {
    set have {}
    foreach inst $members {
        set master [$inst getMaster]
        dict incr have [$master getName]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master getName] in $::env(TIE_CELLS)} {
            incr ties
        } else {
            incr cells
        }
        if {[$master getName] eq $::env(SPARE_FLOP)} {
            lappend flops $inst
        }
    }
    dict for {name count} $wanted {
        set found [expr {[dict exists $have $name] ? [dict get $have $name] : 0}]
        if {$found < $count} {
            problem "group $group has $found $name of $count"
        }
    }
}

# ----------------------------------------------------------------------------
# Pins, placement and hold
# ----------------------------------------------------------------------------
dict for {inst group} $spares {
    set name [plain_name $inst]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        problem "$name is [$inst getPlacementStatus], not fixed"
    }
    if {![$inst isDoNotTouch]} {
        problem "$name is open to repair"
    }
    set is_tie [expr {[[$inst getMaster] getName] in $::env(TIE_CELLS)}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$is_tie} {
                if {$net eq "NULL"} {
                    problem "tie cell $name drives nothing"
                    continue
                }
                set loads 0
                foreach other [$net getITerms] {
                    if {$other eq $iterm} {
                        continue
                    }
                    incr loads
                    if {![dict exists $spares [$other getInst]]} {
                        problem "tie cell $name holds [plain_name [$other getInst]]/[[$other getMTerm] getName], not a spare"
                    }
                }
                if {[llength [$net getBTerms]]} {
                    problem "tie cell $name drives a port"
                }
                if {$loads > $::env(SPARE_TIE_LOADS)} {
                    problem "tie cell $name holds $loads pins, more than $::env(SPARE_TIE_LOADS)"
                }
            } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                problem "$name/$pin is connected"
            }
            continue
        }
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$inst getMaster] getName] eq $::env(SPARE_FLOP) && $pin eq $::env(SPARE_FLOP_CLOCK)} {
            continue
        }
        if {$net eq "NULL"} {
            problem "$name/$pin is open"
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $::env(TIE_CELLS) ||
            ![dict exists $spares [$driver getInst]]} {
            problem "$name/$pin is not held by a spare tie cell"
            continue
        }
        set high [expr {[[[$driver getInst] getMaster] getName] eq [lindex $::env(TIE_HI) 0]}]
        if {$pin eq $::env(SPARE_FLOP_RESET) && !$high} {
            problem "$name/$pin holds the flop in reset"
        }
    }
}

# ----------------------------------------------------------------------------
# Spare flops on clock leaves
# ----------------------------------------------------------------------------
# Up the chain from the leaf: each driver must be a buffer, an inverter or a
# clock gate, until a clock port drives the net.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            set port [lindex [$net getBTerms] 0]
            return [expr {[$port getIoType] eq "INPUT" ? [$port getName] : ""}]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input ""
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin in {A CLK}} {
                set input $iterm
            }
        }
        set kind [[$inst getMaster] getName]
        if {$input eq "" || [$input getNet] eq "NULL" ||
            ![regexp {^sg13g2_(buf|inv|dlygate|slgcp|lgcp)} $kind]} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set domains {}
set reach_max 0.0
foreach flop $flops {
    set name [plain_name $flop]
    set net [[$flop findITerm $::env(SPARE_FLOP_CLOCK)] getNet]
    if {$net eq "NULL"} {
        problem "$name has no clock"
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getBTerms]]} {
        problem "$name is clocked from a port or an undriven net, not from a leaf"
        continue
    }
    set leaf [regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver} {
            continue
        }
        set kind [[[$iterm getInst] getMaster] getName]
        if {!([[$iterm getMTerm] getName] eq $::env(SPARE_FLOP_CLOCK) && [[$iterm getInst] findITerm Q] ne "NULL") &&
            ![regexp {^sg13g2_(buf|inv|dlygate)} $kind] && $kind ne $::env(DIODE_CELL)} {
            set leaf 0
        }
    }
    if {!$leaf} {
        problem "$name: clock net [plain_name $net] is no leaf of a tree"
        continue
    }
    set root [clock_root $net]
    if {$root eq ""} {
        problem "$name: clock net [plain_name $net] leads back to no clock port"
        continue
    }
    dict lappend domains $root $name
    lassign [centre $flop] x y
    lassign [centre [$driver getInst]] dx dy
    set reach_max [expr {max($reach_max, abs($x - $dx) + abs($y - $dy))}]
}
set expected {}
set others [llength $flops]
foreach {clock count} [string map {: " "} $::env(SPARE_DOMAINS)] {
    dict set expected $clock $count
    incr others -$count
}
dict set expected clk_core $others
dict for {clock count} $expected {
    set found [expr {[dict exists $domains $clock] ? [llength [dict get $domains $clock]] : 0}]
    if {$found != $count} {
        problem "$found spare flops on $clock leaves, $count wanted"
    }
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
set points {}
dict for {group members} $groups {
    set sx 0.0
    set sy 0.0
    foreach inst $members {
        lassign [centre $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    lappend points [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}] $group]
}
# Bins of the groups' centres, to look up the near ones only
set reach [ord::microns_to_dbu $::env(SPARE_REACH)]
set bin [expr {double($reach)}]
set bins {}
foreach point $points {
    lassign $point x y
    dict lappend bins "[expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]" $point
}
set checked 0
set worst 0.0
set worst_name ""
set beyond 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced] || [dict exists $spares $inst]} {
        continue
    }
    lassign [centre $inst] x y
    set bx [expr {int(floor($x / $bin))}]
    set by [expr {int(floor($y / $bin))}]
    set nearest ""
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key "[expr {$bx + $i}] [expr {$by + $j}]"
            if {![dict exists $bins $key]} {
                continue
            }
            foreach point [dict get $bins $key] {
                set d [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
                if {$nearest eq "" || $d < $nearest} {
                    set nearest $d
                }
            }
        }
    }
    incr checked
    if {$nearest eq "" || $nearest > $reach} {
        incr beyond
        if {$beyond <= 5} {
            problem "[plain_name $inst] ([$master getName]) lies [expr {$nearest eq "" ? "more than $::env(SPARE_REACH)" : [format %.1f [um $nearest]]}] um from the nearest group"
        }
        continue
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_name [plain_name $inst]
    }
}
if {$beyond > 5} {
    problem "[expr {$beyond - 5}] more cells beyond $::env(SPARE_REACH) um"
}
if {!$checked} {
    problem "no placed standard cell to check the reach of"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set summary "[dict size $groups] groups, $cells spare cells and $ties tie cells, [format %.0f $area] um2;\
 flops on [join [lmap {clock names} $domains {string cat $clock ": " [llength $names]}] {, }];\
 $checked placed cells within [format %.1f [um $worst]] um of a group (farthest $worst_name,\
 limit $::env(SPARE_REACH)); farthest flop from its leaf driver [format %.1f [um $reach_max]] um"
if {[llength $problems]} {
    foreach text [lrange $problems 0 [expr {[info exists ::env(SPARES_ALL)] ? "end" : 19}]] {
        puts "  $text"
    }
    if {[llength $problems] > 20} {
        puts "  ... [expr {[llength $problems] - 20}] more"
    }
    puts "SPARES FAIL: [llength $problems] problems; $summary"
    exit 1
}
puts "SPARES PASS: $summary"
