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

# Give each detached macro a leaf buffer of its own, beside the nearest leaf of its tree
# The new buffer copies the nearest leaf buffer and hangs on the same net, so the macro sees the
# latency of the registers around it, while the 25 fF of each macro clock pin stays off their leaf.
# Where the tree has no buffer below the gate, the pins join the gate's net.
proc clock_macros_attach {detached} {
    set block [ord::get_db_block]
    set by_instance {}
    foreach entry $detached {
        lassign $entry inst_name pin_name net_name
        dict lappend by_instance $inst_name $pin_name
        dict set roots $inst_name $net_name
    }
    set index 0
    dict for {inst_name pin_names} $by_instance {
        set inst [$block findInst $inst_name]
        set iterms [lmap pin_name $pin_names {$inst findITerm $pin_name}]
        set pin_x 0
        set pin_y 0
        foreach iterm $iterms {
            set box [$iterm getBBox]
            incr pin_x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $iterms]}]
            incr pin_y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $iterms]}]
        }
        set best NULL
        set best_distance 0
        foreach leaf [clock_leaf_nets [$block findNet [dict get $roots $inst_name]]] {
            foreach driver [$leaf getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                lassign [clock_centre [$driver getInst]] x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$best eq "NULL" || $distance < $best_distance} {
                    set best $driver
                    set best_distance $distance
                }
            }
        }
        if {$best eq "NULL"} {
            error "no register leaf below [dict get $roots $inst_name] for $inst_name"
        }
        set leaf_buffer [$best getInst]
        if {[cells_kind [$leaf_buffer getMaster]] ne "buffer"} {
            foreach iterm $iterms {
                $iterm connect [$best getNet]
            }
            puts "Macro clock $inst_name on [[$best getNet] getName]"
            continue
        }
        incr index
        set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clock_macro_$index"]
        set net [odb::dbNet_create $block "clock_macro_$index"]
        $net setSigType CLOCK
        foreach iterm [$leaf_buffer getITerms] {
            if {[$iterm isInputSignal]} {
                [$buffer findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                [$buffer findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        foreach iterm $iterms {
            $iterm connect $net
        }
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        puts [format "Macro clock %s on clock_macro_%d, beside %s %.1f um away" $inst_name $index \
            [$leaf_buffer getName] [ord::dbu_to_microns $best_distance]]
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

# Read constraints with the supply ports left out of their loads
# OpenSTA crashes on a load on a supply port once its timing graph exists, and the constraints load
# every port.
proc clock_read_sdc {sdc} {
    rename ::set_load ::clock_stock_set_load
    proc ::set_load {args} {
        set signals {}
        foreach port [lindex $args end] {
            if {[get_property $port direction] ni {power ground}} {
                lappend signals $port
            }
        }
        ::clock_stock_set_load {*}[lrange $args 0 end-1] $signals
    }
    read_sdc $sdc
    rename ::set_load {}
    rename ::clock_stock_set_load ::set_load
}

# Bring every arrival up to date after the netlist changed
proc clock_arrivals_update {} {
    sta::worst_slack_cmd max
}

# Give the mean late clock arrival over some pins, in ps, at the slowest corner
proc clock_mean_arrival {pin_names} {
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
    clock_arrivals_update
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
        clock_arrivals_update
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
    clock_arrivals_update
    foreach clock [all_clocks] {
        set arrivals {}
        foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
            if {$path ne "NULL"} {
                lappend arrivals [sta::time_sta_ui [$path arrival]]
            }
        }
        if {![llength $arrivals]} {
            continue
        }
        puts [format "FIGURES %s clock %s slow_latency_ps mean %.1f min %.1f max %.1f" $stage [get_name $clock] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    }
}

# List the leaves of a clock tree from its port, through buffers and clock gates
# Each entry is {net, sink clock pin names, 1 if the net drives nothing but sinks}. A leaf is a net that
# reaches register or macro clock pins.
proc clock_tree_leaves {net} {
    set leaves {}
    set sinks {}
    set branches 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set kind [cells_kind [$inst getMaster]]
        set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
        if {$kind eq "buffer" || ($kind eq "clock_gate" && $clock_pin)} {
            incr branches
            set output [clock_output_net $inst]
            if {$output ne "NULL"} {
                lappend leaves {*}[clock_tree_leaves $output]
            }
        } elseif {$kind in {flop macro} && $clock_pin} {
            lappend sinks [$iterm getName]
        }
    }
    if {[llength $sinks]} {
        lappend leaves [list $net $sinks [expr {$branches == 0}]]
    }
    return $leaves
}

# Give the clock input of the instance that drives a net
proc clock_driver_input {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && ([[$input getMTerm] getSigType] eq "CLOCK"
                || [cells_kind [$driver getMaster]] eq "buffer")} {
                return $input
            }
        }
    }
    return NULL
}

# Delay the early leaves of a clock tree to the latest ones
# The tree builder leaves leaves of equal depth up to 80 ps apart, from their wires, while the
# registers at the ports must stay near the mean arrival. Each leaf more than half a stage below the
# latest, less a margin, gets buffers in front of its driver. Sinks that share a net with branches
# first get a tree buffer of their own. Returns the number of buffers added.
proc clock_leaves_balance {clock tree_buffer delay_buffer margin} {
    set block [ord::get_db_block]
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set root [[$block findBTerm [get_full_name $source]] getNet]
    set inputs {}
    set sinks {}
    set added 0
    foreach leaf [clock_tree_leaves $root] {
        lassign $leaf net pins pure
        if {!$pure} {
            incr added
            set name "${clock}_leaf_$added"
            insert_buffer -buffer_cell $tree_buffer -net [$net getName] -load_pins $pins \
                -buffer_name $name -net_name $name
            set net [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet]
        }
        set input [clock_driver_input $net]
        if {$input ne "NULL"} {
            lappend inputs $input
            lappend sinks $pins
        }
    }
    if {$added} {
        estimate_parasitics -placement
    }
    clock_arrivals_update
    set arrivals [lmap pins $sinks {clock_mean_arrival $pins}]
    set target [expr {[tcl::mathfunc::max {*}$arrivals] - $margin}]
    # The first pass adds one stage wherever a leaf is more than 12 ps early, and the median delay
    # of those stages then sets the count of the later passes.
    set step 0.0
    for {set pass 0} {$pass < 3} {incr pass} {
        set counts {}
        foreach input $inputs arrival $arrivals {
            set count [expr {$step > 0 ? round(($target - $arrival) / $step) : ($target - $arrival > 12.0)}]
            lappend counts [expr {max($count, 0)}]
            for {set index 0} {$index < $count} {incr index} {
                incr added
                set name "${clock}_skew_$added"
                insert_buffer -buffer_cell $delay_buffer -load_pins [list [$input getName]] \
                    -buffer_name $name -net_name $name
            }
        }
        set inserted [tcl::mathop::+ {*}$counts]
        puts [format "Clock %s: %d leaves, %.1f to %.1f ps, target %.1f, %d buffers added" $clock \
            [llength $inputs] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target $inserted]
        if {!$inserted} {
            break
        }
        estimate_parasitics -placement
        clock_arrivals_update
        set before $arrivals
        set arrivals [lmap pins $sinks {clock_mean_arrival $pins}]
        set steps {}
        foreach old $before new $arrivals count $counts {
            if {$count > 0} {
                lappend steps [expr {($new - $old) / $count}]
            }
        }
        set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
    }
    return $added
}

# List the clock pins of the registers on port paths of a clock
# Returns {captures launches}: registers that timed paths from inputs end at, and registers that timed
# paths to outputs start from. Case analysis and false paths leave out scan and the resets.
proc clock_port_registers {clock} {
    set captures {}
    foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -to [get_clocks $clock] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set end [get_property $path_end endpoint]
        if {![get_property $end is_port]} {
            lappend captures [clock_pin_of $end]
        }
    }
    set launches {}
    foreach path_end [find_timing_paths -from [get_clocks $clock] -to [all_outputs] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $path_end startpoint]
        if {![get_property $start is_port]} {
            lappend launches [clock_pin_of $start]
        }
    }
    return [list [lsort -unique [lsearch -all -inline -not -exact $captures ""]] \
        [lsort -unique [lsearch -all -inline -not -exact $launches ""]]]
}

# Give the worst setup slack of the paths that start at a register clock pin, in ps, or a large number
proc clock_launch_slack {clock_pin} {
    set worst 1e6
    foreach path_end [find_timing_paths -from [get_pins $clock_pin] -path_delay max -group_path_count 1] {
        set worst [expr {min($worst, [get_property $path_end slack])}]
    }
    return $worst
}

# Clock the registers that inputs reach too late later, within the port-register skew limit
# The port budgets count from the mean clock arrival at the registers, and each register on a port
# path may be clocked up to a limit after the mean of those registers (5% of the period). A register
# whose input path misses setup moves onto a leaf of its own behind delay buffers, by at most what its
# input path needs, what the limit leaves above the mean less a margin, and the setup slack of the paths
# that it starts less the margin. Registers of one leaf that move by as many stages share one chain.
# Returns the number of registers moved.
proc clock_port_inputs_delay {clock delay_buffer limit margin} {
    clock_arrivals_update
    lassign [clock_port_registers $clock] captures launches
    set port_pins [lsort -unique [concat $captures $launches]]
    if {![llength $port_pins]} {
        puts "Clock $clock: no port registers"
        return 0
    }
    set mean [clock_mean_arrival $port_pins]
    set ceiling [expr {$mean + $limit - $margin}]

    # Take each capture register's worst input slack
    set needs [dict create]
    foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -to [get_clocks $clock] -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0] {
        set end [get_property $path_end endpoint]
        if {[get_property $end is_port]} {
            continue
        }
        set pin [clock_pin_of $end]
        set need [expr {$margin - [get_property $path_end slack]}]
        if {$pin ne "" && (![dict exists $needs $pin] || [dict get $needs $pin] < $need)} {
            dict set needs $pin $need
        }
    }

    # Allow each the least of its need, the room under the ceiling and its launch slack
    set allowed [dict create]
    dict for {pin need} $needs {
        set room [expr {$ceiling - [clock_mean_arrival [list $pin]]}]
        set give [expr {[clock_launch_slack $pin] - $margin}]
        set shift [expr {min($need, $room, $give)}]
        if {$shift > 0} {
            dict set allowed $pin $shift
        }
    }
    puts [format "Clock %s: %d port registers, mean %.1f ps, ceiling %.1f ps; %d capture late inputs, %d may move" \
        $clock [llength $port_pins] $mean $ceiling [dict size $needs] [dict size $allowed]]
    if {![dict size $allowed]} {
        return 0
    }

    # Add stages in two passes: one stage where a register may move a stage's worth, then the rest at
    # the measured delay of a stage
    set step 0.0
    set moved [dict create]
    set stage 0
    for {set pass 0} {$pass < 2} {incr pass} {
        set groups [dict create]
        dict for {pin shift} $allowed {
            set done [expr {[dict exists $moved $pin] ? [dict get $moved $pin] : 0}]
            set count [expr {$step > 0 ? int(floor($shift / $step)) - $done : ($shift >= 20.0)}]
            if {$count <= 0} {
                continue
            }
            set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
            dict lappend groups [list [$net getName] $count] $pin
        }
        if {![dict size $groups]} {
            break
        }
        set before [dict create]
        dict for {key pins} $groups {
            lassign $key net count
            dict set before $key [clock_mean_arrival $pins]
            for {set index 0} {$index < $count} {incr index} {
                incr stage
                set name "${clock}_port_delay_$stage"
                insert_buffer -buffer_cell $delay_buffer -load_pins $pins -buffer_name $name -net_name $name
            }
            foreach pin $pins {
                dict incr moved $pin $count
            }
        }
        estimate_parasitics -placement
        clock_arrivals_update
        set steps {}
        dict for {key pins} $groups {
            lassign $key net count
            lappend steps [expr {([clock_mean_arrival $pins] - [dict get $before $key]) / $count}]
        }
        set step [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]]
        if {$step <= 0} {
            error "a clock delay stage on $clock added no delay"
        }
        puts [format "Clock %s: pass %d, %d leaves, %d stages so far, %.1f ps a stage" $clock $pass \
            [dict size $groups] $stage $step]
    }
    set mean [clock_mean_arrival $port_pins]
    set latest [tcl::mathfunc::max {*}[lmap pin $port_pins {clock_mean_arrival [list $pin]}]]
    puts [format "Clock %s: %d registers moved by %d stages; port registers mean %.1f ps, latest %.1f ps (%.1f after)" \
        $clock [dict size $moved] $stage $mean $latest [expr {$latest - $mean}]]
    return [dict size $moved]
}
