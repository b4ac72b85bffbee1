# ============================================================================
# port_clock.tcl : clock arrival at port registers and SRAM clocks
# ============================================================================

proc fail_now {message} {
    puts "PORT CLOCK FAIL: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Database after the clock tree
# ----------------------------------------------------------------------------
if {[info exists ::env(ODB)] && $::env(ODB) ne ""} {
    set odb $::env(ODB)
} else {
    set odb ""
    set candidates [lsort -decreasing [glob -nocomplain $::env(BUILD)/*cts*.odb]]
    foreach candidate [concat [list $::env(BUILD)/6_final.odb] $candidates] {
        if {[file exists $candidate]} {
            set odb $candidate
            break
        }
    }
}
if {$odb eq "" || ![file exists $odb]} {
    fail_now "no database after the clock tree in $::env(BUILD) (6_final.odb or *cts*.odb)"
}
puts "database $odb"

define_corners slow fast
foreach lib [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
    read_liberty -corner slow $lib
}
foreach lib [concat $::env(CELL_LIB_FAST) $::env(MACRO_LIBS_FAST)] {
    read_liberty -corner fast $lib
}
read_db $odb

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

source $::env(RC_SETTINGS)
set spef_slow [expr {[info exists ::env(SPEF_SLOW)] ? $::env(SPEF_SLOW) : ""}]
set spef_fast [expr {[info exists ::env(SPEF_FAST)] ? $::env(SPEF_FAST) : ""}]
if {$spef_slow ne "" && $spef_fast ne ""} {
    read_spef -corner slow $spef_slow
    read_spef -corner fast $spef_fast
    puts "parasitics $spef_slow, $spef_fast"
} else {
    estimate_parasitics -placement
    puts "parasitics estimated from placement"
}

# One search, so that the path iterators below hold arrivals
report_worst_slack -max

# ----------------------------------------------------------------------------
# Clock arrival at a pin
# ----------------------------------------------------------------------------
# Returns {clock {corner seconds}}: the rising clock edge at the pin, midway
# between its early and late arrival, as the port budgets count it. The
# corner and clock are read from the path tag, which OpenSTA prints as
# "index corner side clock edge (clock prop) ...".
proc rising_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
                continue
            }
            set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
            set key [list $clock $corner $side]
            if {[dict exists $times $key]} {
                set time [expr {$side eq "min" ? min($time, [dict get $times $key]) : max($time, [dict get $times $key])}]
            }
            dict set times $key $time
        }
        $paths finish
    }
    set found {}
    dict for {key time} $times {
        lassign $key clock corner side
        if {$side eq "max" && [dict exists $times [list $clock $corner min]]} {
            dict set found $clock $corner [expr {($time + [dict get $times [list $clock $corner min]]) / 2.0}]
        }
    }
    return $found
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

# ----------------------------------------------------------------------------
# Register sinks of each clock
# ----------------------------------------------------------------------------
set macros {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] in $::env(MACROS)} {
        lappend macros $cell
    }
}
set macro_names [lmap cell $macros {get_full_name $cell}]
set corners {slow fast}

# arrival($clock,$corner,$register) in seconds
array set arrival {}
foreach pin [all_registers -clock_pins] {
    set register [get_full_name [get_cells -of_objects $pin]]
    if {$register in $macro_names} {
        continue
    }
    dict for {clock times} [rising_arrival $pin] {
        dict for {corner time} $times {
            set arrival($clock,$corner,$register) $time
        }
    }
}
set clocks [lsort -unique [lmap key [array names arrival] {lindex [split $key ,] 0}]]
set registers [lsort -unique [lmap key [array names arrival] {join [lrange [split $key ,] 2 end] ,}]]
if {![llength $clocks]} {
    fail_now "no propagated clock reaches a register"
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------
# Scan ports carry no functional path (false paths in the functional mode).
# The reset pins carry no port budget: each may fall at any time without a
# clock, and each path from one is bounded at 8.0 ns from the pin
# (integration notes, section 4). Since the reset mend their first readers
# are the synchronizers' first stages, which sample the pin on D, and the
# flow gives the pins an input delay only so that those D pins are timed.
# On the base of the reset mend this check counted u_fifo_rd_rst.stage1,
# 0.858 ns from clk_core's mean at the slow corner, as a port register.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
set data_outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[string match scan_* $name] || [string match rst_*_n $name] || $name in $clock_ports} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        lappend data_inputs $port
    } else {
        lappend data_outputs $port
    }
}

# The cones are traced by hand, because get_fanin crashes on this database.
proc port_net {port} {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    return [get_nets [$net getName]]
}

set is_register [dict create]
foreach cell [all_registers -cells] {
    dict set is_register [get_full_name $cell] 1
}
set port_registers {}
set visited [dict create]

set nets [lmap port $data_inputs {port_net $port}]
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $is_register $name]} {
            if {[get_property $pin lib_pin_name] eq "D"} {
                lappend port_registers $name
            }
            continue
        }
        if {$name in $macro_names || [dict exists $visited $name]} {
            continue
        }
        dict set visited $name 1
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            lappend nets [get_nets -of_objects $output]
        }
    }
}

set visited [dict create]
set nets [lmap port $data_outputs {port_net $port}]
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $is_register $name]} {
            lappend port_registers $name
            continue
        }
        if {$name in $macro_names || [dict exists $visited $name]} {
            continue
        }
        dict set visited $name 1
        foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
            lappend nets [get_nets -of_objects $input]
        }
    }
}
set port_registers [lsort -unique $port_registers]
puts "[llength $port_registers] registers on port paths, [llength $macros] macros"
if {![llength $port_registers]} {
    fail_now "no register found on a port path"
}

# ----------------------------------------------------------------------------
# Port-register skew
# ----------------------------------------------------------------------------
# The limit is the larger of a share of the period and a floor, with the
# wider pair where the block holds macros.
if {[llength $macros]} {
    set share 0.03
    set floor 0.5e-9
} else {
    set share 0.02
    set floor 0.3e-9
}
set failures 0

puts ""
puts [format "%-9s %-5s %6s %8s %8s %8s %6s %8s %8s %8s %8s  %s" clock corner sinks mean_ns min_ns max_ns \
    ports min_ns max_ns skew_ns limit_ns worst]
foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    set limit [expr {max($share * $period * 1e-9, $floor)}]
    # A trial limit from the environment, for runs by hand
    if {[info exists ::env(PORT_SKEW_LIMIT_NS)]} {
        set limit [expr {$::env(PORT_SKEW_LIMIT_NS) * 1e-9}]
    }
    foreach corner $corners {
        set times {}
        foreach key [array names arrival $clock,$corner,*] {
            lappend times $arrival($key)
        }
        if {![llength $times]} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set worst 0.0
        set worst_register "-"
        set at_ports {}
        foreach register $port_registers {
            if {![info exists arrival($clock,$corner,$register)]} {
                continue
            }
            lappend at_ports $arrival($clock,$corner,$register)
            set off [expr {abs($arrival($clock,$corner,$register) - $mean)}]
            if {$off > $worst} {
                set worst $off
                set worst_register $register
            }
        }
        set port_range {- -}
        if {[llength $at_ports]} {
            set port_range [list [ns [tcl::mathfunc::min {*}$at_ports]] [ns [tcl::mathfunc::max {*}$at_ports]]]
        }
        puts [format "%-9s %-5s %6d %8s %8s %8s %6d %8s %8s %8s %8s  %s" $clock $corner [llength $times] [ns $mean] \
            [ns [tcl::mathfunc::min {*}$times]] [ns [tcl::mathfunc::max {*}$times]] [llength $at_ports] \
            {*}$port_range [ns $worst] [ns $limit] $worst_register]
        puts "FIGURE port_skew_${clock}_${corner}_ns [ns $worst]"
        puts "FIGURE clock_insertion_${clock}_${corner}_ns [ns $mean]"
        if {$worst > $limit} {
            puts "  fail: $worst_register is [ns $worst] ns from the mean of $clock at $corner, limit [ns $limit] ns"
            incr failures
        }
    }
}

# ----------------------------------------------------------------------------
# SRAM clocks against their capture registers
# ----------------------------------------------------------------------------
# Each macro must be clocked no later than the registers that capture its
# read data, because its clock-to-output already takes most of the period.
puts ""
puts [format "%-40s %-5s %10s %12s %9s" macro corner clock_ns capture_ns margin_ns]
foreach macro $macros {
    set name [get_full_name $macro]
    set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
    set captures {}
    foreach register $registers {
        if {[string first "$wrapper.dout\[" $register] == 0 || [string first "$wrapper.b_dout\[" $register] == 0} {
            lappend captures $register
        }
    }
    if {![llength $captures]} {
        puts "  fail: no capture register found for $name (dout or b_dout of $wrapper)"
        incr failures
        continue
    }
    foreach pin [get_pins -of_objects $macro -filter "is_register_clock == 1"] {
        dict for {clock times} [rising_arrival $pin] {
            dict for {corner time} $times {
                set capture_times {}
                foreach register $captures {
                    if {[info exists arrival($clock,$corner,$register)]} {
                        lappend capture_times $arrival($clock,$corner,$register)
                    }
                }
                if {![llength $capture_times]} {
                    puts "  fail: no capture register of $name is clocked by $clock at $corner"
                    incr failures
                    continue
                }
                set earliest [tcl::mathfunc::min {*}$capture_times]
                set margin [expr {$earliest - $time}]
                puts [format "%-40s %-5s %10s %12s %9s" [get_full_name $pin] $corner [ns $time] [ns $earliest] [ns $margin]]
                if {$margin < 0.0} {
                    puts "  fail: [get_full_name $pin] is clocked [ns [expr {-$margin}]] ns after its first capture register at $corner"
                    incr failures
                }
            }
        }
    }
}

puts ""
if {$failures} {
    puts "PORT CLOCK FAIL: $failures items over their limits"
    exit 1
}
puts "PORT CLOCK PASS"
