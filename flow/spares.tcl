# ============================================================================
# spares.tcl : spare cell groups for metal-only changes
# ============================================================================
# Sourced by global_place.tcl once the cells are placed and the scan chains
# stitched. A group of spare cells (SPARE_CELLS and one SPARE_FLOP) stands on
# each tile of a grid over the core, so that every placed standard cell lies
# within SPARE_PLAN_REACH of a group's point, and a group is added at any cell
# that the grid leaves farther away. Its inputs are held by tie cells of its
# own, at most SPARE_TIE_LOADS pins each: the flop's reset high, with the
# last inputs in the group's order up to the tie cell's limit (the flop's
# others, the buffer's and the multiplexer's), every other input low.
# Outputs stay open. The flop's clock pin is held by a tie cell too until
# the tree exists; the tree stage then connects it to the nearest leaf of its domain
# (cts.tcl): the groups nearest the registers of a domain in SPARE_DOMAINS
# take that domain, every other group clk_core. The flop stays out of the
# scan chains.
#
# The cells are named spare_<group>_<cell>_<n>, the tie cells
# spare_<group>_tiehi / spare_<group>_tielo_<n> and their nets
# spare_<group>_high / spare_<group>_low_<n>. All but the flops are held
# from repair (dont_touch) from here on; the flops, which the tree builder
# must connect, from the end of the tree stage (cts.tcl). Legal placement
# then fixes every spare where it stands (detail_place.tcl).
#
# Locations here are those of global placement, before legalization.

set spare_reach [ord::microns_to_dbu $::env(SPARE_PLAN_REACH)]
set core        [$block getCoreArea]

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        fail "spares: no cell $name"
    }
    return $master
}

# Rows as {xMin xMax y}; a group's cells go into the rows nearest its point.
set spare_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spare_rows [list [$box xMin] [$box xMax] [$box yMin] $row]
}

# The point of a row nearest to (x, y), as {distance x y}
proc nearest_row_point {x y} {
    set best ""
    foreach entry $::spare_rows {
        lassign $entry low high row_y
        set px [expr {min(max($x, $low), $high)}]
        set d [expr {hypot($px - $x, $row_y - $y)}]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $px $row_y]
        }
    }
    return $best
}

# Centres of the placed standard cells
set spare_targets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    lappend spare_targets [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Grid: the fewest tiles whose centre lies within the planning reach of each
# of the tile's corners. A tile with no placed cell gets no group; a tile
# whose centre has no row (a macro and its halo) gets its group at the
# nearest row point.
set best ""
for {set columns 1} {$columns <= 64} {incr columns} {
    set half_x [expr {[$core dx] / (2.0 * $columns)}]
    if {$half_x >= $spare_reach} {
        continue
    }
    set tiers [expr {int(ceil([$core dy] / (2.0 * sqrt($spare_reach ** 2 - $half_x ** 2))))}]
    if {$best eq "" || $columns * $tiers < [lindex $best 0]} {
        set best [list [expr {$columns * $tiers}] $columns $tiers]
    }
}
lassign $best unused columns tiers
set tile_x  [expr {[$core dx] / double($columns)}]
set tile_y  [expr {[$core dy] / double($tiers)}]
set occupied {}
foreach point $spare_targets {
    lassign $point x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $tile_x))}]
    set tier   [expr {min($tiers - 1, int(($y - [$core yMin]) / $tile_y))}]
    dict set occupied "$column $tier" 1
}
set spare_points {}
for {set tier 0} {$tier < $tiers} {incr tier} {
    for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $occupied "$column $tier"]} {
            continue
        }
        set x [expr {int([$core xMin] + ($column + 0.5) * $tile_x)}]
        set y [expr {int([$core yMin] + ($tier + 0.5) * $tile_y)}]
        lassign [nearest_row_point $x $y] d px py
        lappend spare_points [list $px $py]
    }
}
set grid_groups [llength $spare_points]

# Any cell still beyond the planning reach gets a group at its nearest row
# point, until none is left. The groups' points are binned by the reach, so
# that a cell looks at the nine bins around it only.
set bins {}
proc bin_key {x y} {
    return "[expr {int(floor($x / double($::spare_reach)))}] [expr {int(floor($y / double($::spare_reach)))}]"
}
proc add_to_bins {point} {
    dict lappend ::bins [bin_key {*}$point] $point
}
proc covered {x y} {
    lassign [bin_key $x $y] bx by
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key "[expr {$bx + $i}] [expr {$by + $j}]"
            if {![dict exists $::bins $key]} {
                continue
            }
            foreach point [dict get $::bins $key] {
                if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $::spare_reach} {
                    return 1
                }
            }
        }
    }
    return 0
}
foreach point $spare_points {
    add_to_bins $point
}
# A cell that global placement left over a macro is judged at the nearest
# row point, where legal placement will take it.
set uncovered [lmap point $spare_targets {expr {[covered {*}$point] ? [continue] : $point}}]
set uncovered [lmap point $uncovered {lrange [nearest_row_point {*}$point] 1 2}]
set uncovered [lmap point $uncovered {expr {[covered {*}$point] ? [continue] : $point}}]
while {[llength $uncovered]} {
    lassign [nearest_row_point {*}[lindex $uncovered 0]] d px py
    lappend spare_points [list $px $py]
    add_to_bins [list $px $py]
    set uncovered [lmap point $uncovered {expr {[covered {*}$point] ? [continue] : $point}}]
    if {[llength $spare_points] > 4 * $grid_groups} {
        fail "spares: no cover within [ord::dbu_to_microns $spare_reach] um after [llength $spare_points] groups"
    }
}
puts "spares: $columns by $tiers tiles of [format %.0f [ord::dbu_to_microns [expr {int($tile_x)}]]] by\
 [format %.0f [ord::dbu_to_microns [expr {int($tile_y)}]]] um, $grid_groups groups on the grid,\
 [expr {[llength $spare_points] - $grid_groups}] added"

# Domains: the groups nearest the centre of a domain's registers take it.
set spare_domain {}
foreach {clock count} [string map {: " "} $::env(SPARE_DOMAINS)] {
    set sx 0.0
    set sy 0.0
    set n 0
    foreach register [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr n
    }
    if {!$n} {
        fail "spares: no register on $clock"
    }
    set order {}
    set index 0
    foreach point $spare_points {
        if {![dict exists $spare_domain $index]} {
            lappend order [list [expr {hypot([lindex $point 0] - $sx / $n, [lindex $point 1] - $sy / $n)}] $index]
        }
        incr index
    }
    foreach item [lrange [lsort -real -index 0 $order] 0 [expr {$count - 1}]] {
        dict set spare_domain [lindex $item 1] $clock
    }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# A group's cells are set down in rows of about SPARE_ROW_WIDTH from its
# point; legal placement moves them, and their neighbours, to free sites.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width  [ord::microns_to_dbu $::env(SPARE_ROW_WIDTH)]
set tie_hi     [spare_master [lindex $::env(TIE_HI) 0]]
set tie_lo     [spare_master [lindex $::env(TIE_LO) 0]]
set cell_list {}
foreach {name count} [string map {: " "} $::env(SPARE_CELLS)] {
    for {set n 0} {$n < $count} {incr n} {
        lappend cell_list $name
    }
}
lappend cell_list $::env(SPARE_FLOP)

set spare_cells 0
set spare_area 0.0
set spare_held {}
set report [open $reports/spares.txt w]
puts $report "group  x um      y um      flop clock"
set group 0
foreach point $spare_points {
    lassign $point gx gy
    set members {}
    set counts {}
    foreach name $cell_list {
        set short [string map {sg13g2_ {}} $name]
        set n [expr {[dict exists $counts $short] ? [dict get $counts $short] : 0}]
        dict incr counts $short
        set inst [odb::dbInst_create $block [spare_master $name] "spare_${group}_${short}_$n"]
        lappend members $inst
    }

    # Inputs: the flop's reset high, the others low, SPARE_TIE_LOADS pins
    # to a tie cell at most
    set high_pins {}
    set low_pins {}
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $::env(SPARE_FLOP_CLOCK)} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq $::env(SPARE_FLOP_RESET)} {
                lappend high_pins $iterm
            } else {
                lappend low_pins $iterm
            }
        }
    }
    # The tie-high cell takes the last inputs in the group's order as well,
    # up to its limit, so that the group needs one tie cell fewer.
    while {[llength $high_pins] < $::env(SPARE_TIE_LOADS) &&
           [llength $low_pins] % $::env(SPARE_TIE_LOADS) != 0} {
        lappend high_pins [lindex $low_pins end]
        set low_pins [lrange $low_pins 0 end-1]
    }
    set ties {}
    set tie_index 0
    foreach {kind master port pins} [list high $tie_hi [lindex $::env(TIE_HI) 1] $high_pins \
                                         low $tie_lo [lindex $::env(TIE_LO) 1] $low_pins] {
        for {set first 0} {$first < [llength $pins]} {incr first $::env(SPARE_TIE_LOADS)} {
            if {$kind eq "high"} {
                set suffix ""
                set tie_name "spare_${group}_tiehi"
                set net_name "spare_${group}_high"
            } else {
                set suffix "_$tie_index"
                set tie_name "spare_${group}_tielo$suffix"
                set net_name "spare_${group}_low$suffix"
                incr tie_index
            }
            if {$kind eq "high" && $first > 0} {
                fail "spares: more than $::env(SPARE_TIE_LOADS) pins to hold high"
            }
            set tie [odb::dbInst_create $block $master $tie_name]
            set net [odb::dbNet_create $block $net_name]
            [$tie findITerm $port] connect $net
            foreach iterm [lrange $pins $first [expr {$first + $::env(SPARE_TIE_LOADS) - 1}]] {
                $iterm connect $net
            }
            lappend ties $tie
        }
    }

    # Clock
    set clock [expr {[dict exists $spare_domain $group] ? [dict get $spare_domain $group] : "clk_core"}]
    set flop [lindex $members end]
    set clock_pin [$flop findITerm $::env(SPARE_FLOP_CLOCK)]
    if {$clock_pin eq "NULL"} {
        fail "spares: $::env(SPARE_FLOP) has no pin $::env(SPARE_FLOP_CLOCK)"
    }
    # Until the tree stage connects it to a leaf (cts.tcl), the clock pin is
    # held by the group's tie cell with the fewest loads, and the domain is
    # kept on the flop as the property spare_clock.
    set hold_net ""
    foreach tie $ties {
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal] && ($hold_net eq "" ||
                [llength [[$iterm getNet] getITerms]] < [llength [$hold_net getITerms]])} {
                set hold_net [$iterm getNet]
            }
        }
    }
    if {[llength [$hold_net getITerms]] > $::env(SPARE_TIE_LOADS)} {
        fail "spares: no room on [$hold_net getName] for the clock pin"
    }
    $clock_pin connect $hold_net
    odb::dbStringProperty_create $flop spare_clock $clock
    foreach tie $ties {
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }

    # Rows of about SPARE_ROW_WIDTH, centred on the point, the middle row on
    # the point's row
    set tier_rows {{}}
    set used 0
    foreach inst [concat $members $ties] {
        set width [[$inst getMaster] getWidth]
        if {$used > 0 && $used + $width > $row_width} {
            lappend tier_rows {}
            set used 0
        }
        lset tier_rows end [concat [lindex $tier_rows end] [list $inst]]
        incr used $width
    }
    set tier [expr {-([llength $tier_rows] / 2)}]
    foreach row_insts $tier_rows {
        set width 0
        foreach inst $row_insts {
            incr width [[$inst getMaster] getWidth]
        }
        set px [expr {$gx - $width / 2}]
        set px [expr {[$core xMin] + (($px - [$core xMin]) / $site_width) * $site_width}]
        foreach inst $row_insts {
            $inst setLocation $px [expr {$gy + $tier * $row_height}]
            $inst setPlacementStatus PLACED
            incr px [[$inst getMaster] getWidth]
            if {$inst ne $flop} {
                lappend ::spare_held $inst
            }
            incr spare_cells
            set master [$inst getMaster]
            set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
        incr tier
    }
    puts $report [format "%5d  %8.1f  %8.1f  %s" $group [ord::dbu_to_microns $gx] [ord::dbu_to_microns $gy] $clock]
    incr group
}
close $report

# Supply pins first: the global connection skips a cell held from repair.
global_connect
foreach inst $spare_held {
    $inst setDoNotTouch 1
}
puts "spares: $group groups, $spare_cells cells with their tie cells, [format %.0f $spare_area] um2"
