# ============================================================================
# synth.tcl : flat synthesis to the slow-corner cells
# ============================================================================

yosys -import

set build   $::env(BUILD)
set reports $::env(REPORTS)

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
set liberty_args {}
foreach lib [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
    read_liberty -lib $lib
    lappend liberty_args -liberty $lib
}

set dont_use_args {}
foreach cell $::env(DONT_USE) {
    lappend dont_use_args -dont_use $cell
}

read_slang --top $::env(DESIGN) -G TRACK_ENTRIES=$::env(TRACK_ENTRIES) {*}$::env(RTL_FILES)

# read_slang leaves init values on registers that have none in the RTL
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
# Booth multipliers and Kogge-Stone carry chains for the datapath adders
set synth_args [list -top $::env(DESIGN) -booth -extra-map +/choices/kogge-stone.v]
synth {*}$synth_args -flatten -run :coarse

# Register arrays become flip-flops an element at a time, before the memory
# passes can join two elements into one wider word: the flip-flops of a
# joined word were named after the word, and the sign-off comparison with
# the RTL found no partner for them. Equal flip-flops are kept apart for the
# same reason.
yosys proc
memory_collect
memory_map
opt_clean
setattr -set keep 1 {t:$dff} {t:$adff} {t:$dffe} {t:$adffe} {t:$sdff} {t:$sdffe} {t:$sdffce} \
    {t:$aldff} {t:$aldffe} {t:$dffsr} {t:$dffsre}

synth {*}$synth_args -run coarse:fine
synth {*}$synth_args -run fine:check
chformal -remove
delete t:\$print

# Name every flip-flop after the register it holds
splitnets
yosys rename -wire t:*DFF*
opt -purge

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
dfflibmap -liberty $::env(CELL_LIB_SLOW) {*}$dont_use_args
opt
setundef -zero

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD_FF)"
close $file

# The stock ABC script gives slow logic on this kit; this one maps for delay
# and sizes, and the buffers that it adds are removed at the floorplan.
set abc_script "+strash;dch;map,-B,0.9,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}"
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraints -D $::env(ABC_DELAY_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf sg13g2_buf_1 A X

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args

set total 0
set logic 0
foreach line [split [read [open $reports/synth_stat.txt]] "\n"] {
    if {![regexp {^\s+(\d+)\s+[\d.E+-]+\s+(sg13g2_\S+|RM_\S+)$} $line -> count cell]} {
        continue
    }
    incr total $count
    set skip 0
    foreach pattern [concat $::env(BUFFER_CELLS) $::env(TIE_CELLS)] {
        if {[string match $pattern $cell]} { set skip 1 }
    }
    if {!$skip} { incr logic $count }
}
set file [open $reports/synth_cells.txt w]
puts $file "cells       $total"
puts $file "logic cells $logic (TRACK_ENTRIES $::env(TRACK_ENTRIES), buffers and ties aside)"
close $file
puts "logic cells $logic"

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
