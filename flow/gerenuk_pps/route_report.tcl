# Gerenuk-PPS detailed routing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(PPS_FLOW)/lib/clock.tcl

# Extract the routed wires for both corners
# The kit has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_2_route.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
clock_timing_report route

# Count the router's violations
set count 0
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
        incr count
    }
}
close $report
puts "FIGURES route drc_violations $count"
