# Clock tree steps

# Give the centre of an instance in database units
proc clock_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give the net on the output of an instance
proc clock_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Move each clock gate to the centre of the registers that it clocks
# The tree builder starts each gated branch at its gate, so a gate left near its enable logic
# would stretch the whole branch towards it. Detailed placement legalizes the gates after the tree.
proc clock_gates_place {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[cells_kind [$inst getMaster]] ne "clock_gate"} {
            continue
        }
        set net [clock_output_net $inst]
        set count 0
        set x_sum 0
        set y_sum 0
        foreach iterm [$net getITerms] {
            if {[cells_kind [[$iterm getInst] getMaster]] ne "flop"} {
                continue
            }
            lassign [clock_centre [$iterm getInst]] x y
            incr x_sum $x
            incr y_sum $y
            incr count
        }
        if {!$count} {
            continue
        }
        lassign [clock_centre $inst] old_x old_y
        set master [$inst getMaster]
        set x [expr {$x_sum / $count - [$master getWidth] / 2}]
        set y [expr {$y_sum / $count - [$master getHeight] / 2}]
        $inst setLocation $x $y
        set moved [ord::dbu_to_microns [expr {abs($x_sum / $count - $old_x) + abs($y_sum / $count - $old_y)}]]
        puts [format "Clock gate %s: %d registers, moved %.1f um to %.1f %.1f" [$inst getName] $count $moved \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
}

# Disconnect the clock pins of every macro
# Returns a list of {instance pin net} names for clock_macros_attach.
proc clock_macros_detach {} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[[$iterm getMTerm] getSigType] ne "CLOCK" || $net eq "NULL"} {
                continue
            }
            lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
    puts "Detached [llength $detached] macro clock pins"
    return $detached
}

# List the nets below a clock net, through buffers, that reach registers
proc clock_leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set kind [cells_kind [[$iterm getInst] getMaster]]
        if {$kind eq "buffer"} {
            set output [clock_output_net [$iterm getInst]]
            if {$output ne "NULL"} {
                lappend leaves {*}[clock_leaf_nets $output]
            }
        } elseif {$kind eq "flop"} {
            set registers 1
        }
    }
    if {$registers} {
        lappend leaves $net
    }
    return $leaves
}

# Hang each detached macro clock pin on the nearest leaf of its own tree
# A leaf is a net that clocks registers, so the macro sees the latency of the registers around it.
proc clock_macros_attach {detached} {
    set block [ord::get_db_block]
    foreach entry $detached {
        lassign $entry inst_name pin_name net_name
        set inst [$block findInst $inst_name]
        set iterm [$inst findITerm $pin_name]
        set box [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best NULL
        set best_distance 0
        foreach leaf [clock_leaf_nets [$block findNet $net_name]] {
            foreach driver [$leaf getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                lassign [clock_centre [$driver getInst]] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$best eq "NULL" || $distance < $best_distance} {
                    set best $leaf
                    set best_distance $distance
                }
            }
        }
        if {$best eq "NULL"} {
            error "no register leaf below $net_name for $inst_name/$pin_name"
        }
        $iterm connect $best
        puts [format "Macro clock %s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$best getName] \
            [ord::dbu_to_microns $best_distance]]
    }
}

# Give the clock pin of the register that a path starts or ends at
proc clock_pin_of {pin} {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other is_register_clock]} {
            return [get_full_name $other]
        }
    }
    return ""
}

# Find the clock pins of the registers on each side of the paths between two clocks
# Returns a dict from clock name to its register clock pin names.
proc clock_crossing_pins {clock other} {
    set found [dict create $clock {} $other {}]
    foreach {from to} [list $clock $other $other $clock] {
        foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set start [get_property $path_end startpoint]
            set end [get_property $path_end endpoint]
            if {[get_property $start is_port] || [get_property $end is_port]} {
                continue
            }
            dict lappend found $from [clock_pin_of $start]
            dict lappend found $to [clock_pin_of $end]
        }
    }
    dict for {name pins} $found {
        dict set found $name [lsort -unique [lsearch -all -inline -not -exact $pins ""]]
    }
    return $found
}

# Give the mean late clock arrival over some pins, in ps, at the slowest corner
# The worst slack brings every arrival up to date first.
proc clock_mean_arrival {pin_names} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach name $pin_names {
        set vertex [lindex [[get_pins $name] vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        set sum [expr {$sum + [sta::time_sta_ui [$path arrival]]}]
    }
    return [expr {$sum / [llength $pin_names]}]
}

# Delay a clock at its root until its crossing registers see the other clock's arrival
# The two trees are built apart, so the smaller one comes out early. One buffer between the port and
# the tree measures the delay of a stage, and the rest of the chain follows from it.
proc clock_balance {clock other buffer} {
    set block [ord::get_db_block]
    set pins [clock_crossing_pins $clock $other]
    set clock_pins [dict get $pins $clock]
    set other_pins [dict get $pins $other]
    if {![llength $clock_pins] || ![llength $other_pins]} {
        puts "No registers between $clock and $other"
        return
    }
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set port_net [[[$block findBTerm [get_full_name $source]] getNet] getName]
    set stages 0
    set gap [expr {[clock_mean_arrival $other_pins] - [clock_mean_arrival $clock_pins]}]
    puts [format "Clock %s: %d crossing registers, %.1f ps before %d of %s" \
        $clock [llength $clock_pins] $gap [llength $other_pins] $other]
    if {$gap <= 0} {
        return
    }
    set add 1
    while {$add > 0} {
        for {set index 0} {$index < $add} {incr index} {
            incr stages
            insert_buffer -net $port_net -buffer_cell $buffer \
                -buffer_name "${clock}_delay_$stages" -net_name "${clock}_delay_$stages"
        }
        estimate_parasitics -placement
        set before $gap
        set gap [expr {[clock_mean_arrival $other_pins] - [clock_mean_arrival $clock_pins]}]
        if {$stages == $add} {
            set step [expr {($before - $gap) / $stages}]
            if {$step <= 0} {
                error "a delay stage on $clock added no delay"
            }
        }
        set add [expr {round($gap / $step)}]
        puts [format "Clock %s: %d delay stages of %.1f ps, %.1f ps before %s" $clock $stages $step $gap $other]
    }
}

# Print setup and hold slack at every corner, with the standard-cell area
# Each line starts with FIGURES and the stage, for the run table.
proc clock_timing_report {stage} {
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts [format "FIGURES %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_worst_ps %.1f" \
            $stage $name [expr {min($setup, 0.0)}] $total $hold]
    }
    set area 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr count
    }
    puts [format "FIGURES %s cells %d cell_area_um2 %.1f" $stage $count $area]
}
