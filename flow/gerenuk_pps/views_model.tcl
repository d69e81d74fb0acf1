# Gerenuk-PPS timing model and abstract

source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
set views $::env(PPS_VIEWS)

# Read the routed block at one corner
# Each corner gets a session of its own, because a session with both gives the fast model the
# slow clock-to-output.
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the constraints without the port drivers
# write_timing_model would count the clock port's driving cell into every arc.
set input [open $::env(RESULTS_DIR)/6_final.sdc]
set lines [lsearch -all -inline -not -glob [split [read $input] \n] {set_driving_cell *}]
close $input
set constraints $::env(OBJECTS_DIR)/views_$view_corner.sdc
set output [open $constraints w]
puts $output [join $lines \n]
close $output
read_sdc $constraints
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# Write the timing model without source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name gerenuk_pps_$view_corner -cell_name gerenuk_pps $views/gerenuk_pps_$view_corner.lib

# Write the abstract once
if {$::env(PPS_VIEWS_LEF)} {
    write_abstract_lef -bloat_occupied_layers $views/gerenuk_pps.lef
}
