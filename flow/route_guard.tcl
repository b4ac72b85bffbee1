# ============================================================================
# route_guard.tcl : routing of nets that a repair left without wires
# ============================================================================

# Nets left without wires
# A repair can leave a new two-pin net with no wire while the router counts
# no violation: an ECO buffer and a base gate 4 um apart, and a slew buffer
# placed one row from the flip-flop that drives it. Their pins lie in one
# routing cell, and the incremental global route gave them no guide, even
# with their pins connected again. So every signal net with two or more
# pins and no wire gets guides on Metal1 to Metal3 over its pins' bounding
# box grown by ROUTE_GUIDE_MARGIN, and a detailed route, and the stage fails
# if one is still left. Returns the number found.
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
    puts "nets without wires: [join [lmap net $unrouted {$net getName}]]"
    set tech [[ord::get_db] getTech]
    set grow [expr {int([ord::microns_to_dbu $::env(ROUTE_GUIDE_MARGIN)])}]
    foreach net $unrouted {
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
    detailed_route {*}$route_options
    set left [unrouted_nets]
    if {[llength $left]} {
        fail "[llength $left] nets still have no wire after routing them again: [join [lmap net $left {$net getName}]]"
    }
    return $found
}
