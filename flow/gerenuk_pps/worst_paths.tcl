# Gerenuk-PPS worst setup paths by class

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PPS_PATHS_DB)
load_design $stage.odb $stage.sdc
source $::env(PPS_FLOW)/lib/macros.tcl
set block [ord::get_db_block]

# Read the extraction of a routed block, else estimate from placement
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted ($stage.spef)"
} elseif {[string match 3_* $stage]} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes"
}

# Name the regions around the store row
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}] \
    core_west core_south core_east core_north
set banks [macro_instances fakeram_256x128]
set row_west [ord::dbu_to_microns [[[lindex $banks 0] getBBox] xMin]]
set row_east [ord::dbu_to_microns [[[lindex $banks end] getBBox] xMax]]
set row_south [ord::dbu_to_microns [[[lindex $banks 0] getBBox] yMin]]
set row_north [ord::dbu_to_microns [[[lindex $banks 0] getBBox] yMax]]
set lookahead_west [ord::dbu_to_microns [[[lindex [macro_instances fakeregfile_128x64] 0] getBBox] xMin]]
set regions [list \
    [list south [list $core_west $core_south $core_east $row_south]] \
    [list west [list $core_west $row_south $row_west $core_north]] \
    [list store [list $row_west $row_south $row_east $row_north]] \
    [list north [list $row_west $row_north $lookahead_west $core_north]] \
    [list east [list $row_east $row_south $core_east $core_north]]]

proc region_of {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    foreach region $::regions {
        lassign $region name box
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return $name
        }
    }
    return outside
}

# Find the launch point and count the cells between it and the end
# The path's pins run from the end back to the clock source. The launch is the first register output
# or data input port on the way forward; a level is a cell whose output the path passes through after
# it, and buffers and inverters are counted apart.
proc path_summary {path} {
    set pins [lreverse [$path pins]]
    set start -1
    for {set index 0} {$index < [llength $pins]} {incr index} {
        set pin [lindex $pins $index]
        if {[$pin is_top_level_port]} {
            if {[get_name [$pin port]] ni {clk cfg_clk}} {
                set start $index
                break
            }
        } elseif {[$pin is_driver] && [regexp {DFF|SDF|fake} [get_property [$pin instance] ref_name]]} {
            set start $index
            break
        }
    }
    if {$start < 0} {
        error "no launch point on the path to [get_full_name [lindex $pins end]]"
    }
    set levels 0
    set buffers 0
    foreach pin [lrange $pins [expr {$start + 1}] end-1] {
        if {![$pin is_driver]} {
            continue
        }
        set cell [get_property [$pin instance] ref_name]
        if {[string match BUF* $cell] || [string match INV* $cell] || [string match HB* $cell]} {
            incr buffers
        } else {
            incr levels
        }
    }
    return [list [lindex $pins $start] [lindex $pins end] $levels $buffers]
}

# Report the three worst paths of each class
puts "Worst setup paths of $stage at the slow corner, parasitics $parasitics"
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]
foreach class {reg2reg in2reg reg2out} {
    switch $class {
        reg2reg {set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 200 \
                     -endpoint_path_count 1 -sort_by_slack]}
        in2reg {set paths [find_timing_paths -from $inputs -to $ends -path_delay max -group_path_count 200 \
                    -endpoint_path_count 1 -sort_by_slack]}
        reg2out {set paths [find_timing_paths -from $starts -to $outputs -path_delay max -group_path_count 200 \
                     -endpoint_path_count 1 -sort_by_slack]}
    }
    foreach clock {clk cfg_clk} {
        set kept {}
        foreach path_end $paths {
            if {[get_name [$path_end target_clk]] eq $clock && [llength $kept] < 3} {
                lappend kept $path_end
            }
        }
        puts "class $clock $class: [llength $kept] paths"
        foreach path_end $kept {
            lassign [path_summary [$path_end path]] start end levels buffers
            puts [format "  slack %7.1f ps  levels %2d (+%d buffers)  %s (%s) -> %s (%s)" \
                [expr {[$path_end slack] * 1e12}] $levels $buffers \
                [get_full_name $start] [region_of $start] [get_full_name $end] [region_of $end]]
        }
    }
}
