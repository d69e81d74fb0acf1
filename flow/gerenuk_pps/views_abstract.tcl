# Gerenuk-PPS abstract and netlists

source $::env(SCRIPTS_DIR)/load.tcl
set views $::env(PPS_VIEWS)

# Read the routed block
source $::env(PLATFORM_TCL)
source $::env(PPS_BLOCK)/views_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# Check that every port has a net of its own and a pin shape
set signals 0
set supplies 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "port $name has no net"
    }
    if {[llength [$net getBTerms]] != 1} {
        error "port $name shares net [$net getName] with another port"
    }
    if {![llength [$bterm getBPins]]} {
        error "port $name has no pin shape"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr supplies
    } else {
        incr signals
    }
}
puts "views: $signals signal ports and $supplies supply ports, each on its own net"

# Mark the clock ports
# The ports keep the signal type of synthesis, while the tree has made their nets clock nets, and the
# abstract takes each pin's USE from its port.
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] eq "CLOCK"} {
        $bterm setSigType CLOCK
        puts "views: [$bterm getName] is a clock pin"
    }
}

# Write the abstract with obstructions over every layer that the block uses
write_abstract_lef -bloat_occupied_layers $views/gerenuk_pps.lef

# Give the abstract the site of the block's rows
# write_abstract_lef writes no SITE for a block, and a placer with hybrid rows stops on a macro without
# one.
set site [[[lindex [$block getRows] 0] getSite] getName]
set input [open $views/gerenuk_pps.lef]
set text [read $input]
close $input
if {![regsub -line {^(\s*)(SIZE [^;]*;)$} $text "\\1\\2\n\\1SITE $site ;" text]} {
    error "no SIZE statement in $views/gerenuk_pps.lef"
}
set output [open $views/gerenuk_pps.lef w]
puts -nonewline $output $text
close $output
puts "views: wrote gerenuk_pps.lef on site $site"

# Write the netlist without and with the physical cells
# The physical netlist also holds fill, taps and decap, and the supply connections of every cell.
write_verilog -remove_cells [find_physical_only_masters] $views/gerenuk_pps.v
write_verilog -include_pwr_gnd $views/gerenuk_pps_physical.v
puts "views: wrote gerenuk_pps.v and gerenuk_pps_physical.v"
