# Gerenuk-PPS paths through the base ECO

# Report the three worst setup and hold paths of each class that the ECO touches, on the base's final
# database or on the ECO'd base's, with the extraction of that database. On the base, the classes run
# through the points that the ECO later joins: the blocked registers' outputs, the tapped hit nets, the
# next states of the valid and blocked registers, and the pick's valid register.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
package require json

# Collect the pins of each class
set hits [json::json2dict [read [open $::env(PPS_ECO_HITS)]]]
set blocked_pins [get_pins -quiet {directory.u_victim.blocked_q*/QN}]
if {[string match *base_eco* $::env(RESULTS_DIR)]} {
    set classes [list \
        mask [get_pins -quiet {eco_r3_mask_*/Y}] \
        hit_register [get_pins -quiet {directory.u_victim.lookup_hit_q*/D}] \
        hit_register_out [get_pins -quiet {directory.u_victim.lookup_hit_q*/QN}] \
        free_flag [get_pins -quiet {directory.u_victim.free_outside_q*/D}] \
        free_flag_out [get_pins -quiet {directory.u_victim.free_outside_q*/QN}] \
        pick_valid [get_pins -quiet {directory.u_victim.pick_valid_q*/D}]]
} else {
    set tapped {}
    dict for {slot item} $hits {
        foreach name [expr {[dict exists $item net] ? [list [dict get $item net]] : [dict get $item nets]}] {
            set net [$block findNet $name]
            set driver [$net getFirstOutput]
            lappend tapped [get_pins [string map {[ \\[ ] \\]} [$driver getName]]]
        }
    }
    set classes [list mask $blocked_pins hit_register $tapped \
        free_flag [get_pins -quiet {directory.valid_q*/D directory.u_victim.blocked_q*/D}] \
        pick_valid [get_pins -quiet {directory.u_victim.pick_valid_q*/D}]]
}

# Report each class
foreach {class pins} $classes {
    if {![llength $pins]} {
        error "no pins in class $class"
    }
    foreach delay {max min} {
        puts "PATHS $class [expr {$delay eq "max" ? "setup" : "hold"}]"
        foreach path_end [find_timing_paths -through $pins -path_delay $delay -group_path_count 3 -endpoint_path_count 1] {
            puts [format "PATH %s %s %.1f ps from %s to %s" $class $delay [get_property $path_end slack] \
                [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        }
    }
}
