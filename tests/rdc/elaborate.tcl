# ============================================================================
# elaborate.tcl : flattened word-level netlist for the reset-crossing check
# ============================================================================
# Reads the RTL with the cell and macro libraries as black boxes, flattens it
# and writes it as JSON, with the register arrays turned into flip-flops, so
# that every register of the RTL is one cell of the netlist.
yosys -import
foreach lib [concat $::env(CELL_LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
    read_liberty -lib $lib
}
read_slang --top $::env(DESIGN) -G TRACK_ENTRIES=$::env(TRACK_ENTRIES) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)
yosys proc
flatten
memory_collect
memory_map
opt_clean
write_json $::env(RDC_JSON)
