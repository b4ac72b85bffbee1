# ============================================================================
# spares_break.tcl : a broken copy of a database, for the spare check
# ============================================================================
# ODB=<database> OUT=<database> KIND=<kind> openroad -exit -no_init scripts/spares_break.tcl
#
# Writes OUT as ODB with one fault in the spare cells of group 0, which
# scripts/check_spares.tcl must find (make check-spares-bad):
#   output  the first inverter's output drives the second inverter's input
#   input   the first NAND gate's input A is left open
#   clock   the flop is clocked from the clk_core port, not from a leaf
#   reach   the group nearest the core's centre is removed
#   hold    the first inverter is open to repair
#   place   the first inverter is no longer fixed

foreach name {ODB OUT KIND} {
    if {![info exists ::env($name)]} {
        puts "BREAK FAIL: $name is not given"
        exit 1
    }
}
read_db $::env(ODB)
set block [ord::get_db_block]
# the spares' tie nets are held from repair, and pins on them cannot move
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 0
    }
}

proc find {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        puts "BREAK FAIL: no $name"
        exit 1
    }
    $inst setDoNotTouch 0
    return $inst
}

switch $::env(KIND) {
    output {
        set first [find spare_0_inv_2_0]
        set second [find spare_0_inv_2_1]
        set net [odb::dbNet_create $block spare_break_net]
        [$first findITerm Y] connect $net
        [$second findITerm A] disconnect
        [$second findITerm A] connect $net
        $first setDoNotTouch 1
        $second setDoNotTouch 1
    }
    input {
        set inst [find spare_0_nand2_2_0]
        [$inst findITerm A] disconnect
        $inst setDoNotTouch 1
    }
    clock {
        set flop [find spare_0_sdfrbpq_1_0]
        set pin [$flop findITerm CLK]
        $pin disconnect
        $pin connect [[$block findBTerm clk_core] getNet]
        $flop setDoNotTouch 1
    }
    reach {
        set core [$block getCoreArea]
        set cx [expr {([$core xMin] + [$core xMax]) / 2.0}]
        set cy [expr {([$core yMin] + [$core yMax]) / 2.0}]
        set best ""
        foreach inst [$block getInsts] {
            if {[regexp {^spare_(\d+)_tiehi$} [$inst getName] -> group]} {
                lassign [$inst getLocation] x y
                set d [expr {hypot($x - $cx, $y - $cy)}]
                if {$best eq "" || $d < [lindex $best 0]} {
                    set best [list $d $group]
                }
            }
        }
        set group [lindex $best 1]
        puts "removing group $group"
        foreach inst [$block getInsts] {
            if {[string match spare_${group}_* [$inst getName]]} {
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
            }
        }
    }
    hold {
        find spare_0_inv_2_0
    }
    place {
        [find spare_0_inv_2_0] setPlacementStatus PLACED
        [find spare_0_inv_2_0] setDoNotTouch 1
    }
    default {
        puts "BREAK FAIL: unknown kind $::env(KIND)"
        exit 1
    }
}
write_db $::env(OUT)
puts "BREAK DONE: $::env(KIND) in $::env(OUT)"
