# ============================================================================
# backend.tcl : loading, clock edits and reports of the later stages
# ============================================================================

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------
# After the tree the port budgets take a reference pin, so the constraints
# are read with the tree marked as built.
proc load_backend_stage {odb} {
    set ::clock_tree_built 1
    load_stage $odb
    set_dont_use $::env(BACKEND_DONT_USE)
}

proc ns {seconds} {
    return [format %.3f [expr {$seconds * 1e9}]]
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# Arrivals are the mean of early and late latency at a clock pin, as the
# port budgets count them. Clock gates and macros are not registers here.
proc pin_arrivals {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "no pin $name"
    }
    return [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
}

# {clock {corner {minimum mean maximum count}}} in ns over the registers
proc register_arrivals {} {
    set result {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set times {}
        dict for {pin corners} $pins {
            dict for {corner seconds} $corners {
                dict lappend times $corner $seconds
            }
        }
        dict for {corner values} $times {
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            dict set result $clock $corner [list [ns [tcl::mathfunc::min {*}$values]] [ns $mean] \
                [ns [tcl::mathfunc::max {*}$values]] [llength $values]]
        }
    }
    return $result
}

proc report_clock_arrivals {file} {
    set channel [open $file w]
    puts $channel [format "%-10s %-6s %9s %9s %9s %9s %7s" clock corner minimum mean maximum spread sinks]
    set arrivals [register_arrivals]
    dict for {clock corners} $arrivals {
        dict for {corner entry} $corners {
            lassign $entry low mean high count
            puts $channel [format "%-10s %-6s %9.3f %9.3f %9.3f %9.3f %7d" $clock $corner $low $mean $high \
                [expr {$high - $low}] $count]
        }
    }
    close $channel
    return $arrivals
}

# ----------------------------------------------------------------------------
# Memory clocks
# ----------------------------------------------------------------------------
# Database objects, each once, in the order of their names. A list of
# handles sorts by address, which moves from run to run: the capture
# buffers below, inserted in that order, took other names in each build
# (runs record "Towards release 1.0.1", section 4).
proc sort_by_name {objects} {
    set by_name {}
    foreach object $objects {
        dict set by_name [$object getName] $object
    }
    return [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
}

# A macro output is captured with no logic in between, but synthesis builds
# the register's enable from gates ahead of its D pin, so the search passes
# through a few levels of combinational cells.
proc capture_registers {inst} {
    set found {}
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set depth 0} {[llength $nets] && $depth < 5} {incr depth} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set cell [$load getInst]
                if {[$cell findITerm CLK] ne "NULL"} {
                    if {[[$load getMTerm] getName] eq "D"} {
                        dict set found "[$cell getName]/CLK" 1
                    }
                    continue
                }
                if {[[$cell getMaster] isBlock]} {
                    continue
                }
                foreach output [$cell getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets [sort_by_name $next]
    }
    return [lsort [dict keys $found]]
}

# Each memory clock pin against the earliest of its capture registers, at
# each corner; returns the memories whose margin falls below the threshold.
proc report_macro_clocks {file {threshold 0.0}} {
    sta::worst_slack_cmd max
    set channel [open $file w]
    puts $channel [format "%-42s %-6s %-6s %8s %8s %8s %8s" macro pin corner macro "capture min" "capture max" margin]
    set late {}
    foreach inst [macro_instances] {
        set captures [capture_registers $inst]
        if {![llength $captures]} {
            fail "[$inst getName] has no capture register"
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![string match {[AB]_CLK} $pin]} {
                continue
            }
            set macro_times [pin_arrivals "[$inst getName]/$pin"]
            foreach clock [dict keys $macro_times] {
                dict for {corner seconds} [dict get $macro_times $clock] {
                    set times {}
                    foreach capture $captures {
                        set arrivals [pin_arrivals $capture]
                        if {[dict exists $arrivals $clock $corner]} {
                            lappend times [dict get $arrivals $clock $corner]
                        }
                    }
                    set earliest [tcl::mathfunc::min {*}$times]
                    set margin [expr {$earliest - $seconds}]
                    if {$margin * 1e9 < $threshold} {
                        dict set late $inst 1
                    }
                    puts $channel [format "%-42s %-6s %-6s %8s %8s %8s %8s" [string map {\\ {}} [$inst getName]] \
                        $pin $corner [ns $seconds] [ns $earliest] [ns [tcl::mathfunc::max {*}$times]] [ns $margin]]
                }
            }
        }
    }
    close $channel
    return [dict keys $late]
}

# ----------------------------------------------------------------------------
# Clock tree edits
# ----------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer_cell {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[$inst findITerm A] ne "NULL" && [$inst findITerm X] ne "NULL" &&
                  ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])}]
}

proc sink_count {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        incr sinks [$iterm isInputSignal]
    }
    return $sinks
}

# Moves an input of a clock cell up past the buffer that drives it, where
# the net above keeps room for one more sink under the fanout limit, since a
# memory clock may join it later.
proc lift_input {inst input} {
    set block [ord::get_db_block]
    set pin [get_pins "[$inst getName]/$input"]
    set net [[$inst findITerm $input] getNet]
    set output [driver_of $net]
    if {$output eq "" || ![is_buffer_cell [set driver [$output getInst]]]} {
        return 0
    }
    set upper [[$driver findITerm A] getNet]
    if {[sink_count $upper] >= $::env(CTS_CLUSTER_SIZE) - 1} {
        return 0
    }
    disconnect_pin [get_nets [$net getName]] $pin
    connect_pin [get_nets [$upper getName]] $pin
    return 1
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# One extraction, with its capacitance scaled to the corners' spread of the
# kit's rules, as the sign-off timing reads it: up at the slow corner, down
# at the fast one. Writes PREFIX.spef and PREFIX_CORNER.spef.
proc write_corner_spefs {prefix} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $prefix.spef

    set channel [open $prefix.spef]
    set nominal [read $channel]
    close $channel
    foreach {corner scale} $::env(RC_SPREAD) {
        set channel [open ${prefix}_$corner.spef w]
        puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
        close $channel
    }
}

# The port budgets count from the registers' mean clock arrival, which the
# SDC measures when it is read. Read on placement estimates, its reference
# pin stood 0.1 ns from the extracted mean, and a scan input's hold read
# +0.060 ns here against -0.052 ns at sign-off. So the SDC is read again on
# the extraction, as the sign-off does, and the SPEF once more after it,
# because the timer keeps the reduced models that the arrival query built.
proc read_corner_spefs {prefix} {
    foreach {corner scale} $::env(RC_SPREAD) {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
    read_flow_sdc
    foreach {corner scale} $::env(RC_SPREAD) {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

# ----------------------------------------------------------------------------
# Stage summary
# ----------------------------------------------------------------------------
# Hold of the shift paths: into the scan inputs and out at the scan ports
proc shift_hold_slack {corner} {
    set ends [concat [get_pins -quiet */SCD] [get_ports {scan_out[*]}]]
    set worst ""
    foreach path [find_timing_paths -to $ends -path_delay min -corner $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        fail "no timed shift path"
    }
    return $worst
}

# Cell area leaves out filler cells, as the sign-off figures do.
proc write_summary {stage {extra {}}} {
    set block [ord::get_db_block]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ne "CORE_SPACER"} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

    set lines [list \
        [format "%-28s %s" "placed cells"        $cells] \
        [format "%-28s %.0f um2" "cell area"     $cell_area] \
        [format "%-28s %.1f %%" "utilization"    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
        [format "%-28s %.3f ns" "setup WNS slow" [sta::worst_slack -corner slow -max]] \
        [format "%-28s %.3f ns" "setup TNS slow" [sta::total_negative_slack -corner slow -max]] \
        [format "%-28s %.3f ns" "setup WNS fast" [sta::worst_slack -corner fast -max]] \
        [format "%-28s %.3f ns" "hold WNS fast"  [sta::worst_slack -corner fast -min]] \
        [format "%-28s %.3f ns" "hold TNS fast"  [sta::total_negative_slack -corner fast -min]] \
        [format "%-28s %.3f ns" "hold WNS slow"  [sta::worst_slack -corner slow -min]] \
        [format "%-28s %.3f ns" "shift hold WNS fast" [shift_hold_slack fast]] \
        [format "%-28s %.3f ns" "shift hold WNS slow" [shift_hold_slack slow]]]
    foreach {name value} $extra {
        lappend lines [format "%-28s %s" $name $value]
    }
    set channel [open $::reports/${stage}_summary.txt w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
}

proc report_timing_paths {stage} {
    report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 3 > $::reports/${stage}_setup.rpt
    report_checks -corner fast -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew cap fanout} -digits 3 > $::reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_electrical.rpt
}
