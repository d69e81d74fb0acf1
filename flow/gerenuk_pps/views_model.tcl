# Gerenuk-PPS timing model and parasitics

source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
set views $::env(PPS_VIEWS)
puts "views: $view_corner corner"

# Read the routed block at one corner
# Each corner gets a session of its own, because a session with both gives the fast model the
# slow clock-to-output.
source $::env(PLATFORM_TCL)
source $::env(PPS_BLOCK)/views_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Extract the parasitics as the final report does
# The kit has one set of extraction rules, so the SPEF of every corner holds the same values.
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PPS_BLOCK)/route_straps.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/gerenuk_pps_$view_corner.spef
read_spef $views/gerenuk_pps_$view_corner.spef
puts "views: wrote gerenuk_pps_$view_corner.spef"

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
set_propagated_clock [all_clocks]

# Write the timing model without source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name gerenuk_pps_$view_corner -cell_name gerenuk_pps $views/gerenuk_pps_$view_corner.lib
puts "views: wrote gerenuk_pps_$view_corner.lib"
