# ============================================================================
# cts.tcl : clock tree, timing repair and legal placement
# ============================================================================

source flow/common.tcl
source flow/backend.tcl

load_stage $build/4_place.odb
set_dont_use $::env(BACKEND_DONT_USE)
set block [ord::get_db_block]

proc centre_of_loads {net} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found load_x load_y
            incr x $load_x
            incr y $load_y
            incr count
        }
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ----------------------------------------------------------------------------
# Read-capture branches
# ----------------------------------------------------------------------------
# The read-capture registers stand in the channel in front of their macro's
# pins, away from the rest of their unit. Left to the tree builder, leaves
# from buffers outside the channel ran its length to them (622 ps of clock
# slew at the typical corner). The capture registers of each macro get a
# buffer at their centre, under which the tree builder makes a branch of its
# own inside the channel.
set capture_buffers 0
foreach inst [macro_instances] {
    set by_net {}
    foreach name [capture_registers $inst] {
        dict lappend by_net [[$block findITerm $name] getNet] $name
    }
    dict for {net names} $by_net {
        if {[llength $names] < 2} {
            continue
        }
        set x 0
        set y 0
        foreach name $names {
            lassign [[$block findITerm $name] getAvgXY] found pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set point [list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]]
        insert_buffer -buffer_cell $::env(CAPTURE_CLOCK_BUFFER) -buffer_name clkcapture \
            -load_pins [lmap name $names {get_pins $name}] \
            -location [lmap value $point {ord::dbu_to_microns $value}]
        [[driver_of [[$block findITerm [lindex $names 0]] getNet]] getInst] setSourceType NETLIST
        incr capture_buffers
    }
}
puts "read capture: $capture_buffers clock branches"

# ----------------------------------------------------------------------------
# Clock gates and roots
# ----------------------------------------------------------------------------
# Each unit and memory gate moves to the centre of its registers, and each
# clock port gets a root buffer at the centre of its loads. The tree builder
# otherwise draws the top of a tree from the port at the die edge, where its
# buffers land on macros and are legalized far away.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
        $inst setLocation {*}[centre_of_loads [[$inst findITerm GCLK] getNet]]
    }
}

# The memories leave the tree while it is built: their clock pins join it
# afterwards, ahead of the gates of their capture registers.
set macro_clocks {}
foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
        if {[string match {[AB]_CLK} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks $iterm
            $iterm disconnect
        }
    }
}

# Each memory wrapper's read_pending register runs on the macro's own clock,
# so it leaves the tree with the macro and joins the macro's leaf. On the
# register tree these registers, one beside each macro, shared leaves that
# ran across the block (464 ps of clock slew at the typical corner).
set pending_clocks {}
foreach inst [macro_instances] {
    set wrapper [string range [$inst getName] 0 [string last . [$inst getName]]]
    foreach register [$block getInsts] {
        if {[string first "${wrapper}read_pending\$" [$register getName]] == 0 && [$register findITerm CLK] ne "NULL"} {
            set iterm [$register findITerm CLK]
            dict lappend pending_clocks [$inst getName] $iterm
            $iterm disconnect
        }
    }
    if {![dict exists $pending_clocks [$inst getName]]} {
        fail "no read_pending register beside [$inst getName]"
    }
}

# The tree builder skips a net that a buffer of its own already drives, so
# the root buffers are marked as netlist cells.
foreach port {clk_core clk_axi clk_pix} {
    set net [[$block findBTerm $port] getNet]
    lassign [centre_of_loads $net] x y
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net $port -buffer_name clkroot \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    foreach iterm [$net getITerms] {
        [$iterm getInst] setSourceType NETLIST
    }
}
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's fanout limit of 8 holds on clock nets too, so no leaf takes more
# than 8 sinks, and every branching point gets a buffer: without one, a small
# tree hangs all its leaves on a single net. Without a non-default rule the
# tree keeps repair_timing clear of ODB-0445 later on. The builder's dummy
# loads are left out: with the capture branches in the channels one of them
# found no legal site (DPL-0036), and each one adds clock power.
#
# The builder balances the gated branches against the free ones with chains
# of its root buffer ahead of the gates, which toggle in idle too. With
# sg13g2_buf_16 there, 62 of them took 1.5 mW of the 9.4 mW of idle power in
# the full pass, so the root buffer is CTS_BALANCE_BUFFER. Links of
# sg13g2_buf_4 instead, which drive the longer links slowly, raised the
# insertion delay by 0.41 ns and the spread by 0.19 ns at the slow corner.
#
# The tree builder clones a clock gate whose registers lie far apart, unless
# the gate is fixed, so the gates are fixed while it runs.
foreach inst $gates {
    $inst setPlacementStatus FIRM
}
repair_clock_inverters
clock_tree_synthesis \
    -buf_list                         $::env(CTS_BUFFERS) \
    -root_buf                         $::env(CTS_BALANCE_BUFFER) \
    -sink_clustering_enable \
    -sink_clustering_size             $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter     $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers         $::env(CTS_BUFFER_DISTANCE) \
    -branching_point_buffers_distance $::env(CTS_BRANCH_DISTANCE) \
    -apply_ndr                        none \
    -dont_use_dummy_load \
    -repair_clock_nets
report_cts -out_file $reports/4_cts_tree.txt
foreach inst $gates {
    $inst setPlacementStatus PLACED
}
set gate_count [llength [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]]
if {$gate_count != [llength $gates]} {
    fail "clock gates changed from [llength $gates] to $gate_count"
}

# The gate cell drives weakly, and the tree builder puts the first buffers of
# a gated tree up to 1 mm from its gate, which gave 1.3 ns of slew at the
# typical corner and 344 fF on a gate output. Each gate drives a buffer of
# its own beside it, which drives the gated tree. A buffer ahead of the tree
# builder's run made it hang 32 registers on one balance buffer.
foreach inst $gates {
    insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -buffer_name clkgate \
        -net [[[$inst findITerm GCLK] getNet] getName] \
        -location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
}

# ----------------------------------------------------------------------------
# Free clock network
# ----------------------------------------------------------------------------
# The builder's buffers ahead of the gates, and those of clk_axi and clk_pix,
# toggle in idle too. Of 8.9 mW of idle power on the routed block of the
# frozen RTL, 3.8 mW went to those trees, mostly in sg13g2_buf_16, so their
# buffers are made CTS_FREE_BUFFER. Buffers behind a gate keep their size.
set gated {}
set nets [lmap gate $gates {[$gate findITerm GCLK] getNet}]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $gated $inst]} {
                continue
            }
            dict set gated $inst 1
            if {[is_buffer_cell $inst]} {
                lappend next [[$inst findITerm X] getNet]
            }
        }
    }
    set nets $next
}
set free_master [[ord::get_db] findMaster $::env(CTS_FREE_BUFFER)]
set free_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && ![dict exists $gated $inst] &&
        [[$inst getMaster] getName] eq $::env(CTS_ROOT_BUFFER)} {
        $inst swapMaster $free_master
        incr free_buffers
    }
}
puts "free clock network: $free_buffers buffers made $::env(CTS_FREE_BUFFER)"

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Port budgets count from the mean register arrival, which exists only now,
# so the constraints are read again with the tree marked as built.
detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance chains
# ----------------------------------------------------------------------------
# The tree builder balances the gated branches against the free ones with
# chains of sg13g2_buf_8 (delaybuf_*), most of them ahead of the gates, so
# they toggle in idle: 125 links took about 1.1 mW of the 8.9 mW of idle
# power on the routed block of the frozen RTL. Each chain keeps its last
# link, which drives the branch, and the links ahead of it give way to delay
# cells of the same total delay at the slow corner, which cost about a tenth
# of the power per ns. A link that drives a long wire to the next one stays,
# since a delay cell drives too weakly for it, and so does the link after it.
# Links that drive nothing are removed first.
proc is_chain_link {inst} {
    if {![string match delaybuf_* [$inst getName]]} {
        return 0
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} {
        return 0
    }
    lassign [[$inst findITerm X] getAvgXY] found x y
    lassign [[lindex $loads 0] getAvgXY] found load_x load_y
    return [expr {abs($x - $load_x) + abs($y - $load_y) <= [ord::microns_to_dbu $::env(BALANCE_LINK_SPAN)]}]
}

proc next_link {inst} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getInst]
        }
    }
}

proc remove_cell {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend nets [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

set dead_links 0
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} {
            continue
        }
        if {![sink_count [[$inst findITerm X] getNet]]} {
            remove_cell $inst
            incr dead_links
            set removed 1
        }
    }
}

proc slow_arrival {pin} {
    sta::worst_slack_cmd max
    dict for {clock corners} [pin_arrivals $pin] {
        return [dict get $corners slow]
    }
    fail "$pin has no clock arrival"
}

# Chains of two links or more, from the link whose driver is no link
set chains {}
foreach inst [$block getInsts] {
    if {![is_chain_link $inst]} {
        continue
    }
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver ne "" && [is_chain_link [$driver getInst]]} {
        continue
    }
    set chain [list $inst]
    while {[is_chain_link [lindex $chain end]]} {
        lappend chain [next_link [lindex $chain end]]
    }
    lappend chains $chain
}

# Arrival at each chain's last link, then the links ahead of it removed
estimate_parasitics -placement
set targets {}
foreach chain $chains {
    set last [lindex $chain end]
    dict set targets [$last getName] [slow_arrival "[$last getName]/A"]
    set source [[[lindex $chain 0] findITerm A] getNet]
    set input [$last findITerm A]
    $input disconnect
    foreach link [lrange $chain 0 end-1] {
        remove_cell $link
    }
    $input connect $source
}

# Delay cells ahead of each last link, the long cell first and the short
# one for the rest. Each cell's step is measured on the chain that lacks
# the most delay.
set delay_cells 0
set cell_steps {}
foreach cell $::env(BALANCE_DELAY_CELLS) {
    estimate_parasitics -placement
    set shorts {}
    dict for {name target} $targets {
        lappend shorts [list $name [expr {$target - [slow_arrival $name/A]}]]
    }
    set step ""
    foreach entry [lsort -real -decreasing -index 1 $shorts] {
        lassign $entry name short
        set pin [get_pins $name/A]
        set location [lmap value [[$block findInst $name] getLocation] {ord::dbu_to_microns $value}]
        if {$step eq ""} {
            if {$short <= 0} {
                break
            }
            set before [slow_arrival $name/A]
            insert_buffer -buffer_cell $cell -buffer_name clkbalance -load_pins $pin -location $location
            incr delay_cells
            estimate_parasitics -placement
            set step [expr {[slow_arrival $name/A] - $before}]
            dict set ::cell_steps $cell [expr {$step * 1e9}]
            set short [expr {$short - $step}]
            puts [format "balance chains: %s adds %.3f ns at the slow corner, %s lacks %.3f ns" \
                $cell [expr {$step * 1e9}] $name [expr {($short + $step) * 1e9}]]
        }
        for {set count [expr {int($short / $step)}]} {$count > 0} {incr count -1} {
            insert_buffer -buffer_cell $cell -buffer_name clkbalance -load_pins $pin -location $location
            incr delay_cells
        }
    }
}
detailed_placement
estimate_parasitics -placement
puts "balance chains: [llength $chains] chains, $dead_links links without load removed,\
 $delay_cells delay cells"

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# The tree builder balances the gated branches only roughly, and a branch
# whose mean arrival lies far from its clock's mean puts its port registers
# outside the sign-off's port skew. Each branch is taken from the highest
# cell that clocks it alone, its anchor. A late anchor moves up one level of
# the tree and an early one gets a buffer ahead of it, until every branch lies
# within BRANCH_TOLERANCE of its clock's mean at the slow corner.
proc clock_branches {clock} {
    set paths {}
    set owners {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set path {}
        set domain ungated
        set net [[$inst findITerm CLK] getNet]
        while {[set driver [driver_of $net]] ne ""} {
            set cell [$driver getInst]
            if {[[$cell getMaster] getName] eq "sg13g2_slgcp_1" && $domain eq "ungated"} {
                set domain $cell
            }
            lappend path $cell
            set input [expr {[is_buffer_cell $cell] ? [$cell findITerm A] : [$cell findITerm CLK]}]
            if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} {
                break
            }
        }
        lappend paths [list [dict get $corners slow] $domain $path]
        foreach cell $path {
            dict set owners $cell $domain 1
        }
    }
    set branches {}
    foreach entry $paths {
        lassign $entry seconds domain path
        set anchor ""
        foreach cell $path {
            if {[dict size [dict get $owners $cell]] > 1} {
                break
            }
            set anchor $cell
        }
        if {$anchor ne ""} {
            dict lappend branches $anchor $seconds
        }
    }
    return $branches
}

proc anchor_input {anchor} {
    return [expr {[is_buffer_cell $anchor] ? "A" : "CLK"}]
}

proc balance_branches {clock} {
    set changes 0
    for {set round 0} {$round < $::env(BRANCH_ROUNDS)} {incr round} {
        set branches [clock_branches $clock]
        set all {}
        dict for {anchor times} $branches {
            lappend all {*}$times
        }
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        set moved 0
        dict for {anchor times} $branches {
            set offset [expr {([tcl::mathop::+ {*}$times] / [llength $times] - $mean) * 1e9}]
            if {$offset > $::env(BRANCH_TOLERANCE)} {
                if {[lift_input $anchor [anchor_input $anchor]]} {
                    estimate_parasitics -placement
                    incr moved
                }
            } elseif {$offset < -$::env(BRANCH_TOLERANCE)} {
                insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -buffer_name clkskew \
                    -load_pins [get_pins "[$anchor getName]/[anchor_input $anchor]"] \
                    -location [lmap value [$anchor getLocation] {ord::dbu_to_microns $value}]
                incr moved
            }
        }
        estimate_parasitics -placement
        incr changes $moved
        if {!$moved} {
            break
        }
    }
    return $changes
}

set branch_changes [balance_branches clk_core]
puts "clk_core branches: $branch_changes buffers added or removed"

# ----------------------------------------------------------------------------
# Memory clocks
# ----------------------------------------------------------------------------
# The memories get a tree of their own from the clk_core root: a root
# buffer, a buffer at the clock pins of the memories behind each gate, and
# repeaters every MEMORY_REPEATER_DISTANCE on the way. It reaches them well
# ahead of their capture registers, which sit behind gates, and delay buffers
# at its root then bring that lead down to MEMORY_CLOCK_LEAD at the slow
# corner, so that the paths into the memories keep their time. Hung on the
# nets of the gates instead, the memory clocks ran around macros and fell
# behind their capture registers once routed. A second run of the tree
# builder in one session stops with CTS-0065.
proc root_buffer {port} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        set root [$iterm getInst]
    }
    return $root
}

proc delay_after {root cell} {
    insert_buffer -buffer_cell $cell -net [[[$root findITerm X] getNet] getName] \
        -buffer_name clkdelay -location [lmap value [$root getLocation] {ord::dbu_to_microns $value}]
    estimate_parasitics -placement
}

# Delay after a root until the gap that the script measures, in ns, is
# closed at the slow corner. Each new cell goes right after the root, so the
# first, a buffer, drives the root's loads. Delay cells follow while a whole
# one fits, at the step measured in the balance chains, and buffers close
# the rest to within half a step.
proc delay_root {root gap_script} {
    set count 0
    set gap [uplevel #0 $gap_script]
    foreach {cell rule} [list $::env(CTS_DELAY_BUFFER) first $::env(CLOCK_DELAY_CELL) whole \
                             $::env(CTS_DELAY_BUFFER) half] {
        set step 0.0
        while {$count < $::env(DELAY_LIMIT)} {
            if {($rule eq "first" && ($count > 0 || $gap <= 0)) ||
                ($rule eq "whole" && (![dict exists $::cell_steps $cell] || $gap < [dict get $::cell_steps $cell])) ||
                ($rule eq "half" && $gap <= $step / 2)} {
                break
            }
            delay_after $root $cell
            incr count
            set next [uplevel #0 $gap_script]
            set step [expr {$gap - $next}]
            set gap $next
        }
    }
    return $count
}

proc microns {point} {
    return [lmap value $point {ord::dbu_to_microns $value}]
}

# The least lead of a memory clock over its capture registers, in ns
proc memory_lead {corner} {
    sta::worst_slack_cmd max
    set lead ""
    foreach iterm $::macro_clocks {
        set inst [$iterm getInst]
        set memory [dict get [pin_arrivals "[$inst getName]/[[$iterm getMTerm] getName]"] clk_core $corner]
        foreach capture [capture_registers $inst] {
            set margin [expr {([dict get [pin_arrivals $capture] clk_core $corner] - $memory) * 1e9}]
            if {$lead eq "" || $margin < $lead} {
                set lead $margin
            }
        }
    }
    return $lead
}

# Memories by the gate of their capture registers
set groups {}
foreach iterm $macro_clocks {
    set inst [$iterm getInst]
    set capture [$block findInst [file dirname [lindex [capture_registers $inst] 0]]]
    set net [[$capture findITerm CLK] getNet]
    set gate ""
    for {set depth 0} {$gate eq "" && $depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        if {[[$cell getMaster] getName] eq "sg13g2_slgcp_1"} {
            set gate $cell
        } else {
            set net [[$cell findITerm A] getNet]
        }
    }
    if {$gate eq ""} {
        fail "no clock gate ahead of the capture registers of [$inst getName]"
    }
    dict lappend groups $gate "[$inst getName]/[[$iterm getMTerm] getName]"
    foreach pending [dict get $pending_clocks [$inst getName]] {
        set name "[[$pending getInst] getName]/CLK"
        if {$name ni [dict get $groups $gate]} {
            dict lappend groups $gate $name
        }
    }
}
if {[dict size $groups] > $::env(CTS_CLUSTER_SIZE)} {
    fail "[dict size $groups] memory groups exceed the fanout limit"
}

set core_root [root_buffer clk_core]
set root_point [$core_root getLocation]
set memory_pins [lmap iterm $macro_clocks {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
foreach iterms [dict values $pending_clocks] {
    foreach iterm $iterms {
        lappend memory_pins [get_pins "[[$iterm getInst] getName]/CLK"]
    }
}
foreach pin $memory_pins {
    connect_pin [get_nets [[[$core_root findITerm X] getNet] getName]] $pin
}
estimate_parasitics -placement
insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -buffer_name clkmemory -load_pins $memory_pins \
    -location [microns $root_point]
set memory_root [[driver_of [[lindex $macro_clocks 0] getNet]] getInst]
$memory_root setSourceType NETLIST

set spacing [ord::microns_to_dbu $::env(MEMORY_REPEATER_DISTANCE)]
dict for {gate names} $groups {
    set x 0
    set y 0
    foreach name $names {
        lassign [[$block findITerm $name] getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set x [expr {$x / [llength $names]}]
    set y [expr {$y / [llength $names]}]
    insert_buffer -buffer_cell $::env(MEMORY_CLOCK_BUFFER) -buffer_name clkmemory \
        -load_pins [lmap name $names {get_pins $name}] -location [microns [list $x $y]]
    set leaf [[driver_of [[$block findITerm [lindex $names 0]] getNet]] getInst]

    # Repeaters from the leaf back towards the root
    lassign $root_point root_x root_y
    set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
    set count [expr {int($length / $spacing)}]
    for {set i 1} {$i <= $count} {incr i} {
        set fraction [expr {double($i) / ($count + 1)}]
        set point [list [expr {round($x + ($root_x - $x) * $fraction)}] [expr {round($y + ($root_y - $y) * $fraction)}]]
        insert_buffer -buffer_cell $::env(MEMORY_CLOCK_BUFFER) -buffer_name clkmemory \
            -load_pins [get_pins "[$leaf getName]/A"] -location [microns $point]
        set leaf [[driver_of [[$leaf findITerm A] getNet]] getInst]
    }
}
detailed_placement
estimate_parasitics -placement

set memory_buffers [delay_root $memory_root {expr {[memory_lead slow] - $::env(MEMORY_CLOCK_LEAD)}}]
puts "memory clocks: $memory_buffers delay cells, least lead [format %.3f [memory_lead slow]] ns slow,\
 [format %.3f [memory_lead fast]] ns fast"

# ----------------------------------------------------------------------------
# Spare flip-flops on leaves
# ----------------------------------------------------------------------------
# The spare flip-flops' clock pins were held by tie cells while the tree was
# built (flow/spares.tcl). Each now joins the nearest leaf of its domain's
# tree, gated or not, that has fewer than CTS_CLUSTER_SIZE sinks, by the
# distance from its clock pin to the leaf's driver, and one that stands
# further than SPARE_CLOCK_REACH from that driver gets a buffer of its own
# beside it. (Joined to the domain's root net before the tree instead, in a
# first trial, 11 of 105 were left on inner nets of the tree and 64 over
# 100 um from their driver, up to 489 um; joined to the clock net of their
# nearest register, a few were put on leaves over 700 um away.) A leaf is a
# net that a tree buffer drives and that only register clock pins read.
# reports/spare_clocks.txt gives each spare flip-flop's leaf, its distance
# from the leaf's driver and the clock gate above the leaf, if any.
proc is_leaf {net} {
    set driver [driver_of $net]
    if {$driver eq "" || [llength [$net getBTerms]] || ![is_buffer_cell [$driver getInst]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && ([[$iterm getMTerm] getName] ne "CLK" || [[$iterm getInst] findITerm Q] eq "NULL")} {
            return 0
        }
    }
    return 1
}
# The clock port above a net through buffers, inverters and clock gates,
# with the gates passed, or nothing
proc tree_root {net} {
    set gates {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list [[lindex [$net getBTerms] 0] getName] $gates]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set kind [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $kind]} {
            set input [$inst findITerm A]
        } elseif {[regexp {^sg13g2_s?lgcp} $kind]} {
            set input [$inst findITerm CLK]
            lappend gates [string map {\\ {}} [$inst getName]]
        } else {
            return ""
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm $::env(SPARE_FLOP_CLOCK)] ne "NULL"} {
        lappend spare_flops $inst
    }
}
set leaves {}
foreach net [$block getNets] {
    if {[is_leaf $net] && [set path [tree_root $net]] ne ""} {
        lassign [[driver_of $net] getAvgXY] found x y
        dict lappend leaves [lindex $path 0] [list $net $x $y]
    }
}
set spare_buffers 0
set far_spares {}
set spare_report [open $reports/spare_clocks.txt w]
puts $spare_report [format "%-24s %-8s %8s  %-44s %s" "flip-flop" clock "um" leaf "clock gate above the leaf"]
foreach flop [sort_by_name $spare_flops] {
    set pin [$flop findITerm $::env(SPARE_FLOP_CLOCK)]
    set property [odb::dbStringProperty_find $flop spare_clock]
    if {$property eq "NULL" || ![dict exists $leaves [set root [$property getValue]]]} {
        fail "spare flip-flop [$flop getName] has no domain with leaves"
    }
    lassign [$pin getAvgXY] found x y
    set best ""
    foreach leaf [dict get $leaves $root] {
        lassign $leaf candidate lx ly
        set d [expr {abs($lx - $x) + abs($ly - $y)}]
        if {[sink_count $candidate] < $::env(CTS_CLUSTER_SIZE) && ($best eq "" || $d < [lindex $best 0])} {
            set best [list $d $candidate]
        }
    }
    if {$best eq ""} {
        fail "no leaf of $root has room for spare flip-flop [$flop getName]"
    }
    lassign $best d leaf
    set held [$pin getNet]
    if {$held ne "NULL"} {
        $held setDoNotTouch 0
        $pin disconnect
        $held setDoNotTouch 1
    }
    $pin connect $leaf
    set gates [lindex [tree_root $leaf] 1]
    puts $spare_report [format "%-24s %-8s %8.1f  %-44s %s" [$flop getName] $root [ord::dbu_to_microns $d] \
        [string map {\\ {}} [$leaf getName]] [expr {[llength $gates] ? [join $gates] : "none"}]]
    if {$d > [ord::microns_to_dbu $::env(SPARE_CLOCK_REACH)]} {
        lappend far_spares [list $flop $x $y]
    }
}
close $spare_report
# The estimator loses track of nets edited outside the resizer (EST-0104),
# so the buffers come after a new estimate.
estimate_parasitics -placement
foreach entry $far_spares {
    lassign $entry flop x y
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -buffer_name clkspare \
        -load_pins [get_pins "[$flop getName]/$::env(SPARE_FLOP_CLOCK)"] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr spare_buffers
}
detailed_placement
estimate_parasitics -placement
puts "spare flip-flops: [llength $spare_flops] on leaves, $spare_buffers with a buffer of their own"

# ----------------------------------------------------------------------------
# Far clock sinks
# ----------------------------------------------------------------------------
# A register that stands far from the rest of its leaf, such as a reset
# synchronizer by its domain's edge, was left up to 1 mm from its leaf
# buffer, with 0.27 ns of clock slew at the typical corner on the placement
# estimate. Each clock pin further than CLOCK_SINK_REACH from its driver gets
# a buffer of its own beside it.
set far_sinks 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL" || [set driver [driver_of $net]] eq ""} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu $::env(CLOCK_SINK_REACH)]} {
        insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -buffer_name clkreach \
            -load_pins [get_pins "[$inst getName]/CLK"] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr far_sinks
    }
}
detailed_placement
estimate_parasitics -placement
puts "far clock sinks: $far_sinks buffers"

# No clock net may drive more sinks than the kit's fanout limit.
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set clock_nets $net 1
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK} && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set clock_nets [$iterm getNet] 1
        }
    }
}
foreach net [dict keys $clock_nets] {
    set sinks [sink_count $net]
    if {$sinks > $::env(CTS_CLUSTER_SIZE)} {
        write_db $build/4_cts-failed.odb
        fail "clock net [$net getName] drives $sinks pins"
    }
}

# ----------------------------------------------------------------------------
# AXI clock against the core clock
# ----------------------------------------------------------------------------
# clk_axi and clk_core are timed together, but each has a tree of its own and
# the gated core tree is far deeper. Buffers at the root of clk_axi bring its
# mean arrival to that of clk_core.
proc mean_arrival {clock corner} {
    return [lindex [dict get [register_arrivals] $clock $corner] 1]
}

set gap [expr {[mean_arrival clk_core slow] - [mean_arrival clk_axi slow]}]
set axi_buffers [delay_root [root_buffer clk_axi] {expr {[mean_arrival clk_core slow] - [mean_arrival clk_axi slow]}}]
puts "clk_axi root delay: $axi_buffers delay cells for a gap of [format %.3f $gap] ns,\
 [format %.3f [expr {[mean_arrival clk_core slow] - [mean_arrival clk_axi slow]}]] ns left"
detailed_placement
estimate_parasitics -placement

puts "before repair: setup WNS slow [format %.3f [sta::worst_slack -corner slow -max]],\
 hold WNS fast [format %.3f [sta::worst_slack -corner fast -min]]"
report_clock_arrivals $reports/4_cts_clock_arrivals_before.txt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence $::env(REPAIR_MOVES) \
    -repair_tns $::env(REPAIR_TNS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
check_constrained 4_cts
report_timing_paths 4_cts
report_clock_skew -setup -digits 3 > $reports/4_cts_skew.txt
report_clock_skew -hold -digits 3 >> $reports/4_cts_skew.txt

set arrivals [report_clock_arrivals $reports/4_cts_clock_arrivals.txt]
set late [llength [report_macro_clocks $reports/4_cts_macro_clocks.txt]]

set extra {}
foreach clock {clk_core clk_axi} {
    foreach corner {slow fast} {
        lassign [dict get $arrivals $clock $corner] low mean high
        lappend extra "$clock insertion $corner" "$mean ns" \
                      "$clock spread $corner" "[format %.3f [expr {$high - $low}]] ns"
    }
}
lappend extra "read capture branches" $capture_buffers \
              "balance chain links" [llength [get_cells -quiet delaybuf_*]] \
              "balance delay cells" $delay_cells \
              "free clock buffers resized" $free_buffers \
              "far clock sink buffers" $far_sinks \
              "spare flip-flop clock buffers" $spare_buffers \
              "clk_axi root delay cells" $axi_buffers "memory root delay cells" $memory_buffers \
              "memories clocked late" $late
write_summary 4_cts $extra

if {$late} {
    fail "$late memories are clocked after their capture registers, see $reports/4_cts_macro_clocks.txt"
}

# The spare flip-flops are on their leaves now, and are held from repair
# like the other spares (flow/spares.tcl).
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
write_stage 4_cts
