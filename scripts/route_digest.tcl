# ============================================================================
# route_digest.tcl : one line for each net's routing, for comparing databases
# ============================================================================

# Reads ODB and writes DIGEST: for each signal or clock net, by name, the
# number of entries in its wire, a CRC-32 of the wire's opcodes and data,
# and a CRC-32 of its global-route guides (layer and box), then one line
# each for the cells (CRC-32 of every name, master, place and orientation),
# the antenna diodes (names and places) and the totals. Two databases route alike where their digests are equal
# (diff). A net without a wire reads "none". Used for the repeat runs of
# detailed routing and for the repair round that changes nothing.

read_db $::env(ODB)
set block [ord::get_db_block]
set lines {}
set wired 0
set bare 0
set entries 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    set name [$net getName]
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    set guides [format %08x [zlib crc32 [join $guides ,]]]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            incr bare
        }
        lappend lines "$name none $guides"
        continue
    }
    set count [$wire count]
    set data {}
    for {set i 0} {$i < $count} {incr i} {
        lappend data [$wire getOpcode $i] [$wire getData $i]
    }
    incr entries $count
    incr wired
    lappend lines [format "%s %d %08x %s" $name $count [zlib crc32 [join $data ,]] $guides]
}
set cells {}
foreach inst [$block getInsts] {
    lappend cells "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
set diodes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(DIODE_CELL)} {
        lassign [$inst getLocation] x y
        lappend diodes "[$inst getName]@$x,$y"
    }
}
set channel [open $::env(DIGEST) w]
puts $channel [join [lsort $lines] \n]
puts $channel "cells [llength $cells] [format %08x [zlib crc32 [join [lsort $cells] ,]]]"
puts $channel "diodes [llength $diodes] [format %08x [zlib crc32 [join [lsort $diodes] ,]]]"
puts $channel "totals wired $wired unwired $bare entries $entries"
close $channel
puts "digest: $wired nets with wires, $bare of two or more pins without, [llength $diodes] diodes, $entries wire entries"
