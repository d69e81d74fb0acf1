# Frozen start of the final revision

# Read the base revision's routed block
# Usage: openroad -exit frozen_start.tcl with PPS_FROZEN_IN and PPS_FROZEN_OUT set
read_db $::env(PPS_FROZEN_IN)
set block [ord::get_db_block]

# Keep the macros and the taps only
# The rest of the netlist differs between the revisions, while these cells, the outline and the pins
# must stand where the base put them.
set kept 0
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match TAP_* [$inst getName]]} {
        incr kept
    } else {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "Frozen start: kept $kept macros and taps, removed $removed cells"
if {$kept == 0} {
    error "no macro or tap found in $::env(PPS_FROZEN_IN)"
}

# Remove the wires that the removed cells left
foreach net [$block getNets] {
    if {[$net getSWires] eq "" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    } elseif {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
        odb::dbWire_destroy [$net getWire]
    }
}

write_db $::env(PPS_FROZEN_OUT)
