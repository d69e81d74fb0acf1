# Gerenuk-PPS worst setup path to each register group of the victim select

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PPS_PATHS_DB)
load_design $stage.odb $stage.sdc

# Read the extraction of a routed block, else estimate
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
} elseif {[string match 3_* $stage]} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}

# Report each group's worst path
# The list slots take the name of the select's output, cand_slot, in the netlist.
foreach group {list_hot_q cand_slot list_valid_q prior_q g_row} {
    set pins [get_pins -quiet directory.u_victim.${group}*/D]
    if {![llength $pins]} {
        error "victim paths: no registers named directory.u_victim.$group"
    }
    set path [lindex [find_timing_paths -to $pins -sort_by_slack -group_path_count 1] 0]
    puts [format "VICTIM %-12s worst slack %7.1f ps from %s to %s" $group [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
