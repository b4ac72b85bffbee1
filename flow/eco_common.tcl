# ============================================================================
# eco_common.tcl : names and filler handling of the ECO stages
# ============================================================================

source flow/route_guard.tcl

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_filler {inst} {
    return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Filler cells within ECO_FILL_WINDOW of any point are removed, so that the
# cells placed there can be legalized; the finish stage fills the gaps again.
proc clear_fillers {points} {
    if {![llength $points]} {
        return 0
    }
    set margin [ord::microns_to_dbu $::env(ECO_FILL_WINDOW)]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set low_x  [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
    set high_x [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
    set low_y  [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
    set high_y [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_filler $inst]} {
            continue
        }
        lassign [center $inst] fx fy
        if {$fx < $low_x || $fx > $high_x || $fy < $low_y || $fy > $high_y} {
            continue
        }
        foreach point $points {
            lassign $point x y
            if {abs($fx - $x) < $margin && abs($fy - $y) < $margin} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    return $removed
}

# Filler cells that a legalized cell covers are removed.
proc drop_covered_fillers {insts} {
    if {![llength $insts]} {
        return 0
    }
    set boxes [lmap inst $insts {set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set low_x  [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set low_y  [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set high_x [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set high_y [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_filler $inst]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] <= $low_x || [$box xMin] >= $high_x || [$box yMax] <= $low_y || [$box yMin] >= $high_y} {
            continue
        }
        foreach other $boxes {
            lassign $other x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    return $removed
}

# Every cell but the given ones is locked while detailed placement runs.
proc legalize_only {insts} {
    set moving {}
    foreach inst $insts {
        dict set moving $inst 1
    }
    set statuses {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $moving $inst] && ![[$inst getMaster] isBlock]} {
            dict set statuses $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {inst status} $statuses {
        $inst setPlacementStatus $status
    }
}
