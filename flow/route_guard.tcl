# ============================================================================
# route_guard.tcl : wires kept and nets routed again around a repair, and
#                   the guard for nets left without wires
# ============================================================================

# ----------------------------------------------------------------------------
# Nets with router diodes
# ----------------------------------------------------------------------------
# The resizer rebuilds each net that it changes from the global router's
# routes, which must hold every pin; without them a repair stops with
# RSZ-0074. The detailed router's antenna diodes came after global routing,
# so each net with a diode has its diode pins connected anew inside an
# incremental global route, which marks the net for rerouting.
#
# The end of that incremental route destroys the wire of every net that it
# marked: on the release build's repaired database all 290 diode nets lost
# theirs (runs record: repair rounds that change nothing). A repair round
# that then changed no cell skipped its detailed route, and the guard below
# found 314 nets without wires in a rebuild of the release commit, clock
# and reset nets among them. So each such wire is detached before its net
# is marked and attached again once the global route has ended: a net that
# the repair leaves alone keeps its wire exactly. Runs a whole incremental
# global route; returns the number of diode pins connected anew.
proc route_diode_nets_globally {} {
    set block [ord::get_db_block]
    set kept {}
    set pins 0
    global_route -start_incremental
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(DIODE_CELL)} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {![dict exists $kept $net]} {
                set wire [$net getWire]
                dict set kept $net $wire
                if {$wire ne "NULL"} {
                    odb::dbWire_detach $wire
                }
            }
            $iterm disconnect
            $iterm connect $net
            incr pins
        }
    }
    global_route -end_incremental
    dict for {net wire} $kept {
        if {$wire eq "NULL"} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            fail "net [$net getName] got a wire during the global route of the diode nets"
        }
        odb::dbWire_attach $wire $net
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Nets routed again
# ----------------------------------------------------------------------------
# Connects a pin anew to its net, also where the cell or the net is held
# (dont_touch, as every spare cell is, flow/spares.tcl): the database refuses
# to disconnect a held cell's pin (ODB-0370), so the hold is lifted for the
# reconnection and given back. The first repair round of the first release
# 1.1 build stopped so on a spare flip-flop's clock pin, whose leaf net the
# round routed again after moving the leaf's driver.
proc reconnect_iterm {member net} {
    set inst [$member getInst]
    set held_inst [$inst isDoNotTouch]
    set held_net [$net isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $member disconnect
    $member connect $net
    $inst setDoNotTouch $held_inst
    $net setDoNotTouch $held_net
}

# Each net of the list loses its wire and its antenna diodes, and each of
# its pins is connected anew, so that the global router marks it. Called
# between global_route -start_incremental and -end_incremental. A diode
# placed for the old wire stays otherwise where that wire ran: on one ECO
# base the edit had put one beside u_tracker.write_correction, 550 um from
# its driver, and after the repair buffered that flip-flop the diode loaded
# the driver's short net with 0.13 pF (1.26 ns slew). Every diode on such a
# net goes, whoever placed it; the antenna rounds after the detailed route
# place what the new wire needs. With drop_diodes 0 the diodes stay.
#
# Here a diode is only disconnected; remove_diodes destroys it once the
# global route has ended. Returns a dict of the diodes, from their handles
# to their names.
proc reroute_nets {nets {drop_diodes 1}} {
    set diodes {}
    foreach net [expr {$drop_diodes ? $nets : {}}] {
        foreach member [$net getITerms] {
            set inst [$member getInst]
            if {[[$inst getMaster] getName] eq $::env(DIODE_CELL)} {
                dict set diodes $inst [string map {\\ {}} [$inst getName]]
            }
        }
    }
    dict for {inst name} $diodes {
        foreach member [$inst getITerms] {
            if {[$member getNet] ne "NULL" && ![[$member getNet] isSpecial]} {
                $member disconnect
            }
        }
    }
    foreach net $nets {
        foreach member [$net getITerms] {
            reconnect_iterm $member $net
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    return $diodes
}

# The diodes that reroute_nets disconnected, destroyed after
# global_route -end_incremental. The router's antenna repair names a new
# diode ANTENNA_<n> from the first n that no cell has, counting up, and
# stops with signal 11 when the next name is taken: the first repair round
# of a build that had removed 49 diodes stopped so (runs record "Towards
# release 1.0.1", section 6). So the highest-numbered diodes then take the
# free numbers below them, until the names run from 1 without a gap.
# Returns the number of diodes renamed.
proc remove_diodes {diodes} {
    dict for {inst name} $diodes {
        odb::dbInst_destroy $inst
    }
    set numbered {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
            dict set numbered $number $inst
        }
    }
    set renamed 0
    set free 1
    while {[dict size $numbered]} {
        while {[dict exists $numbered $free]} {
            incr free
        }
        set top [tcl::mathfunc::max {*}[dict keys $numbered]]
        if {$top < $free} {
            break
        }
        set inst [dict get $numbered $top]
        $inst rename ANTENNA_$free
        dict unset numbered $top
        dict set numbered $free $inst
        incr renamed
    }
    return $renamed
}

# ----------------------------------------------------------------------------
# Nets left without wires
# ----------------------------------------------------------------------------
# A repair can leave a new two-pin net with no wire while the router counts
# no violation: an ECO buffer and a base gate 4 um apart, and a slew buffer
# placed one row from the flip-flop that drives it. Their pins lie in one
# routing cell, and the incremental global route gave them no guide, even
# with their pins connected again. So every signal net with two or more
# pins and no wire is routed again: on the global router's guides where it
# has them, otherwise on guides on Metal1 to Metal3 over its pins' bounding
# box grown by ROUTE_GUIDE_MARGIN. The guard is for such odd nets only:
# where it finds more than ROUTE_GUARD_NETS, something else lost the wires,
# and the stage stops at once, naming them. It fails too if a net is still
# left after the route. Returns the number found.
proc unrouted_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

proc route_unrouted_nets {route_options} {
    set unrouted [unrouted_nets]
    set found [llength $unrouted]
    if {!$found} {
        return 0
    }
    set names [lmap net $unrouted {$net getName}]
    if {$found > $::env(ROUTE_GUARD_NETS)} {
        fail "$found nets without wires, more than the guard's $::env(ROUTE_GUARD_NETS): [join $names]"
    }
    puts "nets without wires: [join $names]"
    set tech [[ord::get_db] getTech]
    set grow [expr {int([ord::microns_to_dbu $::env(ROUTE_GUIDE_MARGIN)])}]
    set own_guides 0
    foreach net $unrouted {
        if {[llength [$net getGuides]]} {
            continue
        }
        incr own_guides
        set xs {}
        set ys {}
        foreach term [concat [$net getITerms] [$net getBTerms]] {
            set box [$term getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
        set guide [odb::Rect]
        $guide init [expr {[tcl::mathfunc::min {*}$xs] - $grow}] [expr {[tcl::mathfunc::min {*}$ys] - $grow}] \
            [expr {[tcl::mathfunc::max {*}$xs] + $grow}] [expr {[tcl::mathfunc::max {*}$ys] + $grow}]
        foreach name {Metal1 Metal2 Metal3} {
            set layer [$tech findLayer $name]
            odb::dbGuide_create $net $layer $layer $guide 0
        }
    }
    puts "nets without wires: [expr {$found - $own_guides}] on the global router's guides, $own_guides on their pins' box"
    detailed_route {*}$route_options
    set left [unrouted_nets]
    if {[llength $left]} {
        fail "[llength $left] nets still have no wire after routing them again: [join [lmap net $left {$net getName}]]"
    }
    return $found
}
