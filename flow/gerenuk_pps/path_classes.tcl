# Gerenuk-PPS setup endpoints by path class

# List every endpoint that misses setup at the slow corner in the functional mode, with its worst
# path's launch point and slack, for scripts/path_classes.py to sort into classes. The database is a
# stage of this variant (PPS_PATHS_DB, such as 3_place or 6_final) or a path to another .odb with its
# .spef beside it. The committed constraints are read afresh at this variant's period, so a routed
# database of one clock can be timed at another's.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(PPS_PATHS_DB)
if {[file extension $stage] eq ".odb"} {
    set odb $stage
} else {
    set odb $::env(RESULTS_DIR)/$stage.odb
}
read_db $odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the extraction of a routed database, else estimate from the placement
set spef [file rootname $odb].spef
if {[file exists $spef]} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Read the functional constraints, with the clock tree's arrivals once it is built
set ::clock_tree_built [expr {![string match 3_* [file tail $odb]] && ![string match 2_* [file tail $odb]]}]
source $::env(PPS_FLOW)/lib/clock.tcl
clock_read_sdc $::env(PPS_SDC_FUNC)

set period [get_property [get_clocks clk] period]
puts "CLASSES database [file tail $odb], parasitics $parasitics, clk period $period ps"
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::env(PPS_CLASSES_SLACK)]
set out [open $::env(PPS_CLASSES_OUT) w]
foreach path_end $paths {
    puts $out [join [list [format %.1f [get_property $path_end slack]] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
        [get_name [get_property $path_end endpoint_clock]]] \t]
}
close $out
puts "CLASSES [llength $paths] endpoints under $::env(PPS_CLASSES_SLACK) ps in [file tail $::env(PPS_CLASSES_OUT)]"
