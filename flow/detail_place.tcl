# ============================================================================
# detail_place.tcl : electrical repair, legal placement and timing report
# ============================================================================

source flow/common.tcl
source flow/backend.tcl

load_stage $build/4_1_global.odb
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Drivers at the memory pins
# ----------------------------------------------------------------------------
# The memory input pins allow 0.60 ns of slew at the slow corner. Routed nets
# into them run along the macro edge and around the halo, and read up to
# 1.09 ns once extracted where the estimate had them within the limit. A net
# whose driver stands further than MEMORY_PIN_DISTANCE from the pin gets a
# buffer just outside the halo in front of it.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu [expr {$::env(MACRO_HALO) + 2.0}]]
set reach [ord::microns_to_dbu $::env(MEMORY_PIN_DISTANCE)]
set pin_buffers 0
foreach inst [macro_instances] {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match {[AB]_CLK} [[$iterm getMTerm] getName]]} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] in $::env(TIE_CELLS)} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lassign [$driver getAvgXY] found driver_x driver_y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
            continue
        }
        set edges [list \
            [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $halo}]] \
            [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $halo}]] \
            [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $halo}] $y] \
            [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $halo}] $y]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] distance point_x point_y
        insert_buffer -buffer_cell $::env(MEMORY_PIN_BUFFER) -buffer_name memorypin \
            -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
            -location [list [ord::dbu_to_microns $point_x] [ord::dbu_to_microns $point_y]]
        incr pin_buffers
    }
}
puts "memory pins: $pin_buffers buffers"

# ----------------------------------------------------------------------------
# Drivers at the capture registers
# ----------------------------------------------------------------------------
# A read-capture register (sg13g2_sdfrbpq_1) drives its unit across the
# block from the channel, and such outputs read up to 349 fF routed against
# 300 fF. One that spans more than CAPTURE_NET_SPAN gets a buffer beside it.
set capture_buffers 0
foreach inst [macro_instances] {
    foreach name [capture_registers $inst] {
        set register [$block findInst [file dirname $name]]
        set net [[$register findITerm Q] getNet]
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] <= [ord::microns_to_dbu $::env(CAPTURE_NET_SPAN)]} {
            continue
        }
        insert_buffer -buffer_cell $::env(CAPTURE_NET_BUFFER) -buffer_name capturenet -net [$net getName] \
            -location [lmap value [$register getLocation] {ord::dbu_to_microns $value}]
        incr capture_buffers
    }
}
puts "capture registers: $capture_buffers buffers"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
buffer_ports
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------
detailed_placement

# A light setup repair on the legal placement; hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup -sequence $::env(REPAIR_MOVES) -skip_last_gasp
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# The spare cells stay where legal placement put them, through every later
# step (flow/spares.tcl).
set spares_fixed 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr spares_fixed
    }
}
puts "spares: $spares_fixed cells fixed"

global_connect
check_supplies
check_grid
check_macros

# ----------------------------------------------------------------------------
# Timing at the slow corner, hold at the fast corner
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constrained 4_place

report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/4_place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt

set cell_area 0
set macro_area 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

set summary [open $reports/4_place_summary.txt w]
puts $summary [format "%-28s %s" "placed cells"        $cells]
puts $summary [format "%-28s %.0f um2" "cell area"     $cell_area]
puts $summary [format "%-28s %.0f um2" "macro area"    $macro_area]
puts $summary [format "%-28s %.0f um2" "core area"     $core_area]
puts $summary [format "%-28s %.1f %%" "utilization"    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-28s %.3f ns" "setup WNS slow" [sta::worst_slack -corner slow -max]]
puts $summary [format "%-28s %.3f ns" "setup TNS slow" [sta::total_negative_slack -corner slow -max]]
puts $summary [format "%-28s %.3f ns" "hold WNS fast"  [sta::worst_slack -corner fast -min]]
puts $summary [format "%-28s %.3f ns" "hold WNS slow"  [sta::worst_slack -corner slow -min]]
puts $summary [format "%-28s %.3f ns" "shift hold WNS fast" [shift_hold_slack fast]]
puts $summary [format "%-28s %d" "memory pin buffers" $pin_buffers]
puts $summary [format "%-28s %d" "capture net buffers" $capture_buffers]
close $summary

write_stage 4_place
