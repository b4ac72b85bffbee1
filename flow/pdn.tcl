# ============================================================================
# pdn.tcl : power grid on Metal1, Metal5 and TopMetal1
# ============================================================================

source flow/common.tcl

read_db $build/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect
check_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Cell rails on Metal1 join the TopMetal1 straps by via stacks where they
# cross. Metal5 straps lying on the rails across the whole core, joined to
# them by via arrays along their length, put a wall across every vertical
# track of Metal2 to Metal4 once every 26.46 um, and global routing then
# overflowed on Metal2 and Metal4 by 23,427 and 14,946 gcells (run record:
# first routing). Without those arrays the grid generator finds the rails
# between the straps unjoined (PDN-0179), so Metal5 is left to the macros.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_WIDTH) -pitch $::env(TM1_PITCH) \
    -offset $::env(TM1_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The memories' supply pins run upright on Metal4. Metal5 straps cross each
# macro, join its pins and rise to the TopMetal1 straps.
set masters {}
foreach inst [macro_instances] {
    lappend masters [[$inst getMaster] getName]
}
define_pdn_grid -name macros -macro -cells [lsort -unique $masters] -voltage_domains CORE \
    -starts_with POWER
add_pdn_stripe -grid macros -layer Metal5 -width $::env(M5_WIDTH) -pitch $::env(M5_PITCH) \
    -offset $::env(M5_OFFSET)
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks and result
# ----------------------------------------------------------------------------
# The cells are not placed yet, so only the grid and the macros are judged
# here; the placement stage checks every cell.
check_supplies
check_grid -floorplanning

# Every Metal1 rail must have a via, and no via may run along a rail.
set block [ord::get_db_block]
set wall_limit [ord::microns_to_dbu $::env(TM1_PITCH)]
foreach net {VDD VSS} {
    set vias {}
    set rails {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            set middle [expr {([$wire yMin] + [$wire yMax]) / 2}]
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "Metal1"} {
                    if {[$wire getDX] > $wall_limit} {
                        fail "$net via [$via getName] runs [ord::dbu_to_microns [$wire getDX]] um along a rail"
                    }
                    dict lappend vias $middle [expr {([$wire xMin] + [$wire xMax]) / 2}]
                }
            } elseif {[[$wire getTechLayer] getName] eq "Metal1"} {
                lappend rails [list $middle [$wire xMin] [$wire xMax]]
            }
        }
    }
    set floating 0
    foreach rail $rails {
        lassign $rail middle low high
        set joined 0
        if {[dict exists $vias $middle]} {
            foreach x [dict get $vias $middle] {
                if {$x >= $low && $x <= $high} {
                    set joined 1
                    break
                }
            }
        }
        if {!$joined} {
            incr floating
            if {$floating <= 5} {
                puts "$net rail at y [ord::dbu_to_microns $middle] from x [ord::dbu_to_microns $low] has no via"
            }
        }
    }
    if {$floating} {
        fail "$floating $net rails have no via"
    }
    puts "$net: [llength $rails] rails, each with a via"
}

write_stage 3_pdn
