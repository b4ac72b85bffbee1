# ============================================================================
# floorplan.tcl : outline, scan flip-flops, macros, keep-outs and pins
# ============================================================================

source flow/common.tcl

read_physical
read_verilog $build/1_synth.v
link_design $::env(DESIGN)
read_flow_constraints

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
        set site $found
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set core_width  [expr {ceil($::env(CORE_WIDTH) / $site_width) * $site_width}]
set core_height [expr {ceil($::env(CORE_HEIGHT) / $row_height) * $row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area  [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
    -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

# Track pitches on the cells' own grid; the platform's default misses it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# Metal1 holds the rails and the cell pins, so global routing starts at Metal2.
set_routing_layers -signal $::env(MIN_ROUTING)-$::env(MAX_ROUTING)

# ----------------------------------------------------------------------------
# Netlist clean-up
# ----------------------------------------------------------------------------
foreach {cell port} [concat $::env(TIE_LO) $::env(TIE_HI)] {
    set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $lib/$cell/$port
}

# ABC's buffers are removed here, before any tree exists; repair_design
# buffers the placed netlist again. The tracker's loop sum S and fringe
# count n keep their nets, where the functional ECO changes the loop:
# removing the buffers that carry their names left 6 of their 48 bits.
set eco_nets [get_nets -regexp {u_tracker\.(S|n)\[[0-9]+\]}]
if {[llength $eco_nets] != 48} {
    fail "[llength $eco_nets] of the tracker's 48 loop nets found"
}
set_dont_touch $eco_nets
remove_buffers
unset_dont_touch $eco_nets

# scan_replace crashes on this kit once the power grid is built.
scan_replace

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Each memory is found by its master and by the pattern of its instance path,
# matched without the escapes that the database keeps in bus-style names.
proc find_macro {master pattern} {
    set found {}
    foreach inst [macro_instances] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "$master $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc snap_x {x} {
    return [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
}
proc snap_up {y} {
    return [expr {$::core_y0 + ceil(($y - $::core_y0) / $::row_height - 1e-6) * $::row_height}]
}
proc snap_down {y} {
    return [expr {$::core_y0 + floor(($y - $::core_y0) / $::row_height + 1e-6) * $::row_height}]
}

# A pair faces its pins across the channel that holds its wrapper logic: the
# lower macro is mirrored so that its bottom-edge pins point up. A pair on the
# north edge is stacked down from the core's top. The channel is PAIR_CHANNEL
# wide unless the caller gives its own width (the history pair's HIST_CHANNEL).
proc place_pair {lower upper x edge {channel ""}} {
    lassign [macro_size $lower] width height
    if {$channel eq ""} {
        set channel $::env(PAIR_CHANNEL)
    }
    if {$edge eq "north"} {
        set upper_y [snap_down [expr {$::core_y1 - $height}]]
        set lower_y [snap_down [expr {$upper_y - $channel - $height}]]
    } else {
        if {$edge eq "south"} {
            set lower_y $::core_y0
        } else {
            set lower_y [snap_down [expr {$edge - $height - $channel / 2.0}]]
        }
        set upper_y [snap_up [expr {$lower_y + $height + $channel}]]
    }
    set x [snap_x $x]
    place_macro -macro_name [$lower getName] -location [list $x $lower_y] -orientation MX -exact
    place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0 -exact
    $lower setPlacementStatus FIRM
    $upper setPlacementStatus FIRM
    return [list $x $lower_y [expr {$x + $width}] [expr {$upper_y + $height}]]
}

set cal_master  RM_IHPSG13_1P_512x64_c2_bm_bist
set raw_master  RM_IHPSG13_2P_512x16_c2_bm_bist
set fft_master  RM_IHPSG13_1P_256x32_c2_bm_bist
set hist_master RM_IHPSG13_1P_512x32_c2_bm_bist
set channel $::env(GROUP_CHANNEL)

# Calibration pairs in the west corners, beside the pixel front end
set cal_south [place_pair [find_macro $cal_master {g_cal\[0\]}] [find_macro $cal_master {g_cal\[1\]}] $core_x0 south]
set cal_north [place_pair [find_macro $cal_master {g_cal\[2\]}] [find_macro $cal_master {g_cal\[3\]}] $core_x0 north]

# FFT sets on the north and south edges of the centre band, one group channel
# east of the calibration pairs, each as two pairs side by side
set fft_x0 [expr {[lindex $cal_south 2] + $channel}]
lassign [macro_size [find_macro $fft_master {fft_bank_0_0}]] fft_width
set fft_x1 [expr {$fft_x0 + $fft_width + $channel}]
set fft_groups {}
foreach set_index {0 1} edge {north south} {
    set first  [place_pair [find_macro $fft_master "fft_bank_${set_index}_0"] [find_macro $fft_master "fft_bank_${set_index}_1"] $fft_x0 $edge]
    set second [place_pair [find_macro $fft_master "fft_bank_${set_index}_2"] [find_macro $fft_master "fft_bank_${set_index}_3"] $fft_x1 $edge]
    lappend fft_groups [list [lindex $first 0] [lindex $first 1] [lindex $second 2] [lindex $second 3]]
}
lassign $fft_groups fft_north fft_south

# Raw-line pair in the middle of the centre band, west of the resampler
set band_middle [expr {([lindex $fft_south 3] + [lindex $fft_north 1]) / 2.0}]
set raw_pair [place_pair [find_macro $raw_master {u_raw_0}] [find_macro $raw_master {u_raw_1}] $fft_x0 $band_middle]

# History pair in the north-east corner, beside the AXI registers
lassign [macro_size [find_macro $hist_master {u_hist_0}]] hist_width
set hist_pair [place_pair [find_macro $hist_master {u_hist_0}] [find_macro $hist_master {u_hist_1}] \
    [expr {$core_x1 - $hist_width}] north $::env(HIST_CHANNEL)]

check_macros

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Rows are cut under every macro and its halo, and the halo is also a hard
# placement blockage, clipped to the core, so no cell sits in front of the pins.
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

foreach inst [macro_instances] {
    set box [$inst getBBox]
    set x0 [expr {max($core_x0, [ord::dbu_to_microns [$box xMin]] - $halo)}]
    set y0 [expr {max($core_y0, [ord::dbu_to_microns [$box yMin]] - $halo)}]
    set x1 [expr {min($core_x1, [ord::dbu_to_microns [$box xMax]] + $halo)}]
    set y1 [expr {min($core_y1, [ord::dbu_to_microns [$box yMax]] + $halo)}]
    create_blockage -region [list $x0 $y0 $x1 $y1]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Pins of one edge are spread evenly along a stretch of that edge with no
# macro beside it, on the routing tracks, at most one pin pitch apart.
set die [[ord::get_db_block] getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports $pattern] {
            lappend group [get_full_name $port]
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

proc place_edge {edge names from to} {
    if {$edge in {west east}} {
        set layer $::env(PIN_LAYER_H)
        set track 0.42
    } else {
        set layer $::env(PIN_LAYER_V)
        set track 0.48
    }
    set count [llength $names]
    set pitch [expr {floor(min($::env(PIN_PITCH), ($to - $from) / $count) / $track) * $track}]
    if {$pitch < 2 * $track} {
        fail "$count pins do not fit on the $edge edge between $from and $to"
    }
    set start [expr {round((($from + $to) / 2.0 - $pitch * ($count - 1) / 2.0) / $track) * $track}]
    foreach name $names {
        switch $edge {
            west  { set location [list 0.0 $start] }
            east  { set location [list $::die_x1 $start] }
            south { set location [list $start 0.0] }
            north { set location [list $start $::die_y1] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
        set start [expr {$start + $pitch}]
    }
}

# Pixel port on the west edge between the calibration pairs
place_edge west [port_names $::env(PINS_WEST)] \
    [expr {[lindex $cal_south 3] + $halo}] [expr {[lindex $cal_north 1] - $halo}]

# Record port on the east edge below the history pair
place_edge east [port_names $::env(PINS_EAST)] \
    [expr {$core_y0 + $halo}] [expr {[lindex $hist_pair 1] - $halo}]

# AXI4-Lite, interrupt, AXI clock and reset on the north edge between FFT set 0
# and the history pair
place_edge north [port_names $::env(PINS_NORTH)] \
    [expr {[lindex $fft_north 2] + $halo / 4}] [expr {[lindex $hist_pair 0] - $halo / 4}]

# Core clock, reset and scan on the south edge, just east of FFT set 1
set south_pins [port_names $::env(PINS_SOUTH)]
set south_from [expr {[lindex $fft_south 2] + $halo}]
place_edge south $south_pins $south_from [expr {$south_from + [llength $south_pins] * $::env(PIN_PITCH)}]

foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getFirstPinPlacementStatus] eq "NONE"} {
        fail "pin [$port getName] has no place"
    }
}

# ----------------------------------------------------------------------------
# Checks and result
# ----------------------------------------------------------------------------
check_constrained 2_floorplan 0
report_design_area
write_stage 2_floorplan
