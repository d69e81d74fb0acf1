# Gerenuk-PPS mode constraints as read

source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(PPS_VIEWS_MODE)
set views $::env(PPS_VIEWS)
puts "views: $mode constraints"

# Read the routed block with each corner's parasitics
source $::env(PLATFORM_TCL)
source $::env(PPS_BLOCK)/views_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $views/gerenuk_pps_$corner.spef
}

# Read the mode's constraints on the built tree
# Each port budget then refers to the register clock pin nearest the mean arrival, as in the flow after
# the tree, so the written file can be read without the sign-off command's procedures.
set ::clock_tree_built 1
read_sdc $::env(PPS_SDC_[string toupper $mode])
write_sdc -no_timestamp $views/gerenuk_pps_$mode.sdc
puts "views: wrote gerenuk_pps_$mode.sdc"
