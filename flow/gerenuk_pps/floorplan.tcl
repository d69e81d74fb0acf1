# Gerenuk-PPS floorplan

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_2_yosys.sdc
source $::env(PPS_FLOW)/lib/scan.tcl
source $::env(PPS_FLOW)/lib/pins.tcl
source $::env(PPS_FLOW)/lib/macros.tcl
set block [ord::get_db_block]

# Keep the reset synchronizers out of scan
set synchronizers [scan_synchronizer_flops {rst_n cfg_rst_n}]
puts "Reset synchronizer flops: [lmap inst $synchronizers {$inst getName}]"
if {[llength $synchronizers] != 4} {
    error "expected two synchronizer flops on each reset, found [llength $synchronizers]"
}

# Swap every other flop for its scan twin
puts "Scan flops: [scan_swap_flops scan_en $synchronizers]"

# Fix the outline
# The base netlist (DIR_ENTRIES 48, six banks) after the scan swap holds 9,769 um2 of standard cells with
# taps and ties, and the eight macros take 8,989 um2. At 51% utilization the core needs
# 9,769 / 0.51 + 8,989 = 28,144 um2, or 237.2 x 118.6 um at 2:1. The width is rounded to a multiple of
# 0.432 um (sites and M5 tracks) and the height to 2.16 um (rows and M4 tracks): 237.6 x 118.8 um gives 50.8%.
# The numbers are frozen, so that the final revision keeps the base outline.
set margin 2.16
set core_width 237.6
set core_height 118.8
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# Size the bands around the store row
# The south band holds the crossbar tail and the port registers, the west strip the configuration registers.
set south_band 8.64
set west_strip 10.8

# Leave a channel between the pin edges of each bank pair
# Its width keeps every bank's pins on the vertical tracks once the pairs repeat.
set store_channel 8.032
set lookahead_channel 6.024

# Place the store banks in one row of mirrored pairs
# Even banks are mirrored so that their pins face east into the channel, and odd banks keep their pins
# on the west side of the channel. An odd bank's back abuts the next even bank's back.
set banks [macro_instances fakeram_256x128]
set x [expr {$margin + $west_strip}]
set y [expr {$margin + $south_band}]
set pairs {}
foreach {even odd} $banks {
    set x [macro_place $even $x $y MY]
    set pair_west $x
    set x [expr {$x + [macro_width $even] + $store_channel}]
    set x [macro_place $odd $x $y R0]
    set x [expr {$x + [macro_width $odd]}]
    lappend pairs [list $pair_west $x]
}

# Place the lookahead buffer in the north-east corner
# The second regfile stands against the east edge with its pins facing the first one's.
lassign [macro_instances fakeregfile_128x64] lookahead_even lookahead_odd
set top [expr {$margin + $core_height - [macro_height $lookahead_odd]}]
set east [expr {$margin + $core_width - [macro_width $lookahead_odd] - 0.048}]
set x [expr {$east - [macro_width $lookahead_even] - $lookahead_channel}]
macro_place $lookahead_even $x $top MY
macro_place $lookahead_odd [expr {$x + [macro_width $lookahead_even] + $lookahead_channel}] $top R0
macro_report

# Place the L2 pins on the north edge above the store row
lassign [lindex $pairs 0] row_west
lassign [lindex $pairs end] - row_east
pin_place_row [pin_ports m_axi_*] north M5 $row_west $row_east

# Place the fetch ports' pins under the store row, one equal segment each
# With eight banks each segment lies under one bank pair.
set ports [lsort -dictionary -unique [lmap pin [pin_ports fp*] {lindex [split $pin _] 0}]]
set segment [expr {($row_east - $row_west) / [llength $ports]}]
set west $row_west
foreach port $ports {
    pin_place_row [pin_ports ${port}_*] south M5 $west [expr {$west + $segment}]
    set west [expr {$west + $segment}]
}

# Place the renderer pins on the east edge below the lookahead buffer
pin_place_row [pin_ports ren_*] east M4 $margin $top

# Place each chain's scan pins at the height of its band
# The chains are stitched in horizontal bands of equal flop count, so their pins are spread over the edge.
for {set chain 1} {$chain < 16} {incr chain} {
    set height [expr {$margin + ($chain - 0.5) * $core_height / 15}]
    pin_place_near "scan_in\[$chain\]" west M4 [expr {$height - 0.6}]
    pin_place_near "scan_out\[$chain\]" west M4 [expr {$height + 0.6}]
}

# Place the configuration port, clocks, resets and scan controls on the west edge
set west_pins [concat [pin_ports {s_axil_* irq}] {scan_in[0] scan_out[0] cfg_rst_n cfg_clk clk rst_n scan_en}]
pin_place_row $west_pins west M4 [expr {$margin + 0.15 * $core_height}] [expr {$margin + 0.85 * $core_height}]

# Fence each fetch port's input cone at its request pins
# Only the 950 MHz grade sets PPS_PORT_REGIONS. Its bank map (run r22) misses by up to 104 ps, and in
# run r23 the placer took port 3's cone 180 um from its pins into the west strip. Each port's cells
# from its request pins to its queue registers, less those that another port also reaches, get an
# exclusive fence across the south band, from 3 um west of the port's first request pin, wide enough
# for the cone at about 40%.
if {[env_var_equals PPS_PORT_REGIONS 1]} {
    source $::env(PPS_FLOW)/lib/cells.tcl
    source $::env(PPS_FLOW)/lib/regions.tcl
    set cones [dict create]
    set owners [dict create]
    foreach port $ports {
        set cone [regions_input_cone ${port}_req_*]
        dict set cones $port $cone
        foreach inst $cone {
            dict lappend owners [$inst getName] $port
        }
    }
    foreach port $ports {
        set own {}
        foreach inst [dict get $cones $port] {
            if {[llength [dict get $owners [$inst getName]]] == 1} {
                lappend own $inst
            }
        }
        set pins_x [lmap bterm [$block getBTerms] {
            if {![string match ${port}_req_* [$bterm getName]]} continue
            ord::dbu_to_microns [[[lindex [$bterm getBPins] 0] getBBox] xMin]
        }]
        set area [regions_area $own]
        set width [expr {0.216 * ceil(max(6.0, $area / 0.4 / $south_band) / 0.216)}]
        set west [expr {0.216 * round(max($margin, [tcl::mathfunc::min {*}$pins_x] - 3.0) / 0.216)}]
        set box [list $west $margin [expr {$west + $width}] [expr {$margin + $south_band}]]
        regions_fence ${port}_queue $own $box
        puts [format "Fence %s_queue: %d cells, %.1f um2, box %s" $port [llength $own] $area $box]
    }
}

# Give every tie load its own tie cell
repair_tie_fanout -separation $::env(TIE_SEPARATION) \
    [get_lib_pins */[lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) \
    [get_lib_pins */[lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

# Cut rows around the macros and insert taps
source $::env(TAPCELL_TCL)

# Build the power grid
source $::env(PDN_TCL)
pdngen

# Report utilization
source $::env(PPS_FLOW)/lib/density.tcl
density_report $::env(REPORTS_DIR)/2_floorplan_density.rpt

# Save the floorplan
write_db $::env(RESULTS_DIR)/2_floorplan.odb
file copy -force $::env(RESULTS_DIR)/1_2_yosys.sdc $::env(RESULTS_DIR)/2_floorplan.sdc
