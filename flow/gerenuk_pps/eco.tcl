# Gerenuk-PPS timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# Read the RVT cells that the hold swaps use
# The flow reads only the LVT and SLVT layouts. Reading these before any timing keeps the timer's cells
# and the database's masters together.
read_lef -library $::env(ECO_HOLD_LEF)
source $::env(PPS_FLOW)/lib/cells.tcl
source $::env(PPS_FLOW)/lib/clock.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set scan_ports [get_ports {scan_en scan_in[*]}]

# Write the database, with each net that shares its name with an instance renamed
# The clock tree names each SRAM leaf buffer and its net alike, and a Verilog netlist cannot hold a wire
# and an instance of one name. The wires stay as they are.
proc eco_write {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} {
            continue
        }
        if {[$block findNet ${name}_net] ne "NULL"} {
            error "ECO: cannot rename net $name, ${name}_net exists"
        }
        $net rename ${name}_net
        incr renamed
    }
    puts "ECO: $renamed nets renamed apart from their instances"
    write_db $::env(RESULTS_DIR)/5_2_eco.odb
}

# Read parasitics into both corners
# The kit has one set of extraction rules, so both corners read the same parasitics.
proc eco_parasitics {spef} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

# Report timing in both modes
# Shift times scan_en and scan_in against the same trees, which the functional constraints hold by
# case analysis. Lifting it shows their hold as shift mode sees it. Returns the worst functional setup,
# functional hold and shift hold slack over both corners, in ps.
proc eco_report {stage} {
    clock_timing_report $stage
    set setup {}
    set hold {}
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        lappend setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        lappend hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    }
    unset_case_analysis $::scan_ports
    set shift {}
    foreach name [sta::scenes] {
        set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] min]]
        lappend shift $slack
        set line [format "FIGURES %s %s shift_hold_worst_ps %.1f" $stage $name $slack]
        foreach port {scan_en scan_in} {
            set worst {}
            foreach path_end [find_timing_paths -from [get_ports ${port}*] -path_delay min -corner $name] {
                lappend worst [get_property $path_end slack]
            }
            if {[llength $worst]} {
                append line [format " %s_ps %.1f" $port [tcl::mathfunc::min {*}$worst]]
            }
        }
        puts $line
    }
    set_case_analysis 0 $::scan_ports
    return [lmap slacks [list $setup $hold $shift] {tcl::mathfunc::min {*}$slacks}]
}

# List the cells of a path's data part
# A port's path also lists the clock tree up to its reference pin, whose cells must keep their threshold.
proc eco_path_cells {path_end} {
    set start [get_full_name [get_property $path_end startpoint]]
    set data 0
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {!$data && [get_full_name $pin] ne $start} {
            continue
        }
        set data 1
        lappend cells [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    }
    return $cells
}

# Time the routed database on the routing stage's extraction
# Extraction in this session would change the wires so that detailed routing later misses pins on every
# net and reports violations all over the block.
eco_parasitics $::env(OBJECTS_DIR)/5_2_route.spef
lassign [eco_report eco_start] setup hold shift
puts [format "ECO: worst setup %.1f ps, hold %.1f ps, shift hold %.1f ps" $setup $hold $shift]

# List the pins over the slew limit
# The limit is the library's max_transition at the slow corner, less a margin, set in this session
# only; the written database carries no constraint. The report gives the worst corner's slew of each
# pin, one line a pin, and every other line must be one of its headings.
set_max_transition [expr {$::env(ECO_SLEW_LIMIT) - $::env(ECO_SLEW_MARGIN)}] [current_design]
proc eco_slew_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
            lappend pins $pin
        } elseif {$line ni {{} {max slew}} && ![string match "Pin *Limit*Slew*Slack" $line] \
            && ![regexp {^-+$} $line]} {
            error "ECO: unparsed slew report line: $line"
        }
    }
    return $pins
}
set slew_pins [eco_slew_pins]
puts "ECO: [llength $slew_pins] pins over the slew limit less $::env(ECO_SLEW_MARGIN) ps: $slew_pins"

# Copy the database when nothing is left to repair
# Hold must keep its margins here, because the shift mode's own constraints at sign-off read the scan
# paths a few ps worse than the lifted case analysis does.
if {$setup >= 0.0 && $hold >= $::env(ECO_HOLD_MARGIN) && $shift >= $::env(ECO_SHIFT_HOLD_MARGIN) \
    && ![llength $slew_pins]} {
    puts "ECO: no violation left, 5_2_route.odb written unchanged to 5_2_eco.odb"
    eco_write
    exit
}

# Swap threshold voltage on the paths that miss setup
# An LVT cell and its SLVT twin have the same outline and pins, so the swap needs no new placement or
# routing, and the extracted parasitics still hold. Each round swaps the LVT logic cells on every path
# within the margin; clock-tree cells and registers keep their threshold, so the trees stay balanced.
# Hold misses, if any, still go to the full repair below, with the swaps in place.
proc eco_swap_round {margin} {
    set swapped 0
    set seen [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin] {
        foreach inst [eco_path_cells $path_end] {
            set name [$inst getName]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set master [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_L $master] || [cells_kind [$inst getMaster]] in {flop clock_gate}} {
                continue
            }
            set clock_net 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set clock_net 1
                }
            }
            if {$clock_net} {
                continue
            }
            set twin [string map {_75t_L _75t_SL} $master]
            set cells [get_lib_cells -quiet */$twin]
            if {![llength $cells]} {
                continue
            }
            replace_cell [get_cells $name] [lindex $cells 0]
            incr swapped
        }
    }
    return $swapped
}
if {$setup < 0.0} {
    set swapped 0
    for {set round 1} {$round <= 5 && $setup < 0.0} {incr round} {
        set count [eco_swap_round $::env(ECO_SETUP_MARGIN)]
        incr swapped $count
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        puts [format "ECO: threshold round %d, %d cells swapped, worst setup %.1f ps" $round $count $setup]
        if {!$count} {
            break
        }
    }
    lassign [eco_report eco_swap] setup hold shift
    puts [format "ECO: %d cells swapped to SLVT; worst setup %.1f ps, hold %.1f ps, shift hold %.1f ps" \
        $swapped $setup $hold $shift]
}

# Swap the drivers of pins over the slew limit for their SLVT twins
# A stronger cell of the same threshold is wider and would need new placement and wires; the SLVT twin
# keeps the outline and pins, and its lower output resistance sharpens the edge at the end of the wire.
# Clock-tree cells keep their threshold. A pin still over the limit after the swap stays a miss. The
# hold rounds below run after the swaps and see any hold that they took.
proc eco_driver {pin_name} {
    set block [ord::get_db_block]
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        # The database keeps the brackets of a flattened name escaped
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "ECO: no instance for pin $pin_name"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO: no net on pin $pin_name"
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        error "ECO: no driver for pin $pin_name"
    }
    return [list [$driver getInst] [[$iterm getNet] getSigType]]
}
if {[llength $slew_pins]} {
    set swapped 0
    foreach pin $slew_pins {
        lassign [eco_driver $pin] inst sig_type
        set master [[$inst getMaster] getName]
        if {$sig_type eq "CLOCK" || ![string match *_ASAP7_75t_L $master] \
            || [cells_kind [$inst getMaster]] eq "clock_gate"} {
            puts "ECO: slew at $pin, driver [$inst getName] ($master) not swapped"
            continue
        }
        set cells [get_lib_cells -quiet */[string map {_75t_L _75t_SL} $master]]
        if {![llength $cells]} {
            puts "ECO: slew at $pin, driver [$inst getName] ($master) has no SLVT twin"
            continue
        }
        # The database keeps the brackets of a flattened register's name escaped already, and other
        # names may have them plain
        set cell [get_cells -quiet [$inst getName]]
        if {$cell eq ""} {
            set cell [get_cells -quiet [string map {[ \\[ ] \\]} [$inst getName]]]
        }
        if {$cell eq ""} {
            error "ECO: no timing instance for [$inst getName]"
        }
        replace_cell $cell [lindex $cells 0]
        puts "ECO: slew at $pin, driver [$inst getName] swapped from $master to SLVT"
        incr swapped
    }
    set slew_pins [eco_slew_pins]
    lassign [eco_report eco_slew] setup hold shift
    puts [format "ECO: %d drivers swapped to SLVT, %d pins over the slew limit left; worst setup %.1f ps, hold %.1f ps, shift hold %.1f ps" \
        $swapped [llength $slew_pins] $setup $hold $shift]
}

# Slow the paths that miss hold with RVT buffers and inverters
# Their RVT twins have the same outline and pins too, and take a few ps more at the fast corner. A cell
# is swapped only when the setup slack through it, in the functional mode, is at least the setup floor,
# so the swap cannot start a setup miss. Cells on the scan_en and scan_in paths have no functional setup
# path, since the functional case analysis holds them constant.
proc eco_hold_candidates {margin shift_margin} {
    set candidates {}
    foreach lift {0 1} {
        if {$lift} {
            unset_case_analysis $::scan_ports
        }
        foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max [expr {$lift ? $shift_margin : $margin}]] {
            foreach inst [eco_path_cells $path_end] {
                set master [[$inst getMaster] getName]
                if {![string match *_ASAP7_75t_L $master] || [cells_kind [$inst getMaster]] ni {buffer inverter}} {
                    continue
                }
                set clock_net 0
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                        set clock_net 1
                    }
                }
                if {!$clock_net} {
                    dict set candidates [$inst getName] $master
                }
            }
        }
        if {$lift} {
            set_case_analysis 0 $::scan_ports
        }
    }
    return $candidates
}

proc eco_hold_round {margin shift_margin setup_floor} {
    set swapped 0
    dict for {name master} [eco_hold_candidates $margin $shift_margin] {
        set cells [get_lib_cells -quiet */[string map {_75t_L _75t_R} $master]]
        if {![llength $cells]} {
            continue
        }
        set slack [get_property [get_pins -of_objects [get_cells $name] -filter "direction == output"] slack_max]
        if {$slack ne "INF" && $slack < $setup_floor} {
            continue
        }
        replace_cell [get_cells $name] [lindex $cells 0]
        incr swapped
    }
    return $swapped
}

# Swap in rounds until no path within the margins has a cell left to swap
# The timer reads setup far too low right after a round of swaps (-480 ps on run r11, +7.9 ps in a fresh
# session on the written database), so the figures are reported once, after the last round.
if {$hold < $::env(ECO_HOLD_MARGIN) || $shift < $::env(ECO_SHIFT_HOLD_MARGIN)} {
    set swapped 0
    for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
        set count [eco_hold_round $::env(ECO_HOLD_MARGIN) $::env(ECO_SHIFT_HOLD_MARGIN) $::env(ECO_HOLD_SETUP_FLOOR)]
        incr swapped $count
        puts "ECO: hold round $round, $count cells swapped to RVT"
        if {!$count} {
            break
        }
    }
    lassign [eco_report eco_hold] setup hold shift
    puts [format "ECO: %d cells swapped to RVT; worst setup %.1f ps, hold %.1f ps, shift hold %.1f ps" \
        $swapped $setup $hold $shift]
    if {$setup >= 0.0 && $hold >= 0.0 && $shift >= 0.0} {
        eco_write
        puts "FIGURES eco drc_violations not changed: no wire was touched"
        exit
    }
}

# Keep the swaps alone when the routed repair is off
if {!$::env(ECO_ROUTED_REPAIR)} {
    eco_write
    puts [format "ECO: routed repair off; misses left: setup %.1f ps, hold %.1f ps, shift hold %.1f ps, %d slew pins" \
        $setup $hold $shift [llength $slew_pins]]
    puts "FIGURES eco drc_violations not changed: no wire was touched"
    exit
}

# Record every cell and every net before the repair
set cells [dict create]
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc eco_net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets [$net getName] [eco_net_pins $net]
    }
}

# Repair slew, setup and hold on both corners
# Nets that the repair changes are estimated from placement, because the database holds detailed wires
# but no global routes, and a repair that builds a net's tree from global routes stops (RSZ-0074). Every
# net that the repair leaves alone keeps its extracted parasitics.
global_route -start_incremental
est::set_parasitics_src placement

# Split the nets that repair_design leaves over the slew limit
# repair_design judges a net that it takes up by its placement estimate, on which a routed net can read
# under the limit that its extraction breaks. In run r16 it counted the scan enable of the scanner's
# clock gate, one load 174 um from a BUFx24 and 332.5 ps at sign-off, as repaired and added nothing.
# Nets that it left alone keep their extracted parasitics, so each pin still over the limit gets a
# buffer of its own halfway between its driver and itself.
proc eco_split_slew_nets {buffer} {
    set block [ord::get_db_block]
    set units [$block getDefUnits]
    set split 0
    foreach pin [eco_slew_pins] {
        lassign [eco_driver $pin] driver sig_type
        if {$sig_type eq "CLOCK"} {
            puts "ECO: slew at $pin on a clock net, not split"
            continue
        }
        set load [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$load eq "NULL"} {
            set load [$block findInst [string map {[ \\[ ] \\]} [string range $pin 0 [expr {[string last / $pin] - 1}]]]]
        }
        set x 0.0
        set y 0.0
        foreach inst [list $driver $load] {
            set box [$inst getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / (4.0 * $units)}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / (4.0 * $units)}]
        }
        insert_buffer -buffer_cell $buffer -load_pins [get_pins $pin] -location [list $x $y] -buffer_name eco_slew
        puts [format "ECO: slew at %s, driver %s, split by a buffer at %.1f %.1f um" $pin [$driver getName] $x $y]
        incr split
    }
    puts "ECO: $split nets split for slew"
}

# Buffer or resize the drivers of pins still over the slew limit
# The limit set above holds in this session, so repair_design works to it without a margin. The scan
# ports' case analysis is lifted, because repair_design leaves a constant net alone, and run r15's last
# slew miss was the scan enable of a clock gate.
if {[llength $slew_pins]} {
    unset_case_analysis $scan_ports
    repair_design -slew_margin 0 -cap_margin 0 -verbose
    eco_split_slew_nets $::env(ECO_SLEW_BUFFER)
    set_case_analysis 0 $scan_ports
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Repair hold on the scan paths
# The functional case analysis hides scan_en and scan_in, so it is lifted for one hold pass. Their setup
# in this mode has no meaning.
unset_case_analysis $scan_ports
repair_timing -hold -allow_setup_violations -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_case_analysis 0 $scan_ports

# Lock every cell that the repair left alone
# Detailed placement then moves only new and resized cells. Cells that were fixed stay so.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr added
        continue
    }
    if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
        incr resized
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "ECO: $added cells added, $resized resized, [llength $locked] locked"

# Legalize the new and resized cells
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Find the nets whose pins changed or moved
set changed [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [eco_net_pins $net]} {
        dict set changed $name $net
    }
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells $name] && [dict get $cells $name] eq $now} {
        continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
puts "ECO: $moved cells new, resized or moved, [dict size $changed] nets to route again"

# Remove the old wires of those nets
dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Build the detailed router's arguments as the flow's routing step does
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
}
set drc_report $::env(REPORTS_DIR)/5_3_eco_drc.rpt
set route_args [concat [list -output_drc $drc_report] $route_args]

# Take the route lock
# A detailed route of this block takes 28 to 30 GB, so the patch route waits for the routing step and
# ECO of the other revision through the lock that the routing step holds (make signoff builds both
# revisions side by side). flock holds it while its cat reads from this session, and the session's end
# releases it: after routing the session holds up to 27 GB, too much to leave beside another route.
set route_lock {}
if {[env_var_exists_and_non_empty PPS_ROUTE_LOCK]} {
    puts "ECO: waiting for the route lock"
    set route_lock [open |[list flock $::env(PPS_ROUTE_LOCK) sh -c {echo locked; exec cat}] r+]
    if {[gets $route_lock line] < 0 || $line ne "locked"} {
        error "ECO: the route lock $::env(PPS_ROUTE_LOCK) was not taken"
    }
    puts "ECO: route lock taken"
}

# Route the patch in detail
# The router can stop with DRT-1231 on a pin of an untouched net whose old wire now blocks its access.
# Each such stop destroys the wires on that pin's cell and routes again.
set_thread_count $::env(ECO_ROUTE_THREADS)
set route_log $::env(LOG_DIR)/5_3_eco_route.log
for {set try 1} {1} {incr try} {
    puts "ECO: detailed routing, try $try"
    if {![catch {tee -file $route_log [list detailed_route {*}$route_args]} message]} {
        break
    }
    if {$message ne "DRT-1231" || $try >= $::env(ECO_ROUTE_TRIES)} {
        error $message
    }
    set log [open $route_log]
    set text [read $log]
    close $log
    set cleared 0
    # The router names the pin as 'Pin CELL/PIN does not have access point' (run r19's first try).
    foreach {line inst_name} [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have access point} $text] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
    }
    puts "ECO: DRT-1231, wires of $cleared nets destroyed"
    if {!$cleared} {
        error "DRT-1231 without a cell to clear"
    }
}

# Repair antennas as the flow's routing step does
set tries 0
while {[check_antennas] && $tries < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr tries
}
set_thread_count $::env(NUM_CORES)
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log
if {![design_is_routed]} {
    error "ECO left unrouted nets"
}

# Write the repaired database ahead of extraction
eco_write

# Time the repaired database
set spef $::env(OBJECTS_DIR)/5_3_eco.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
eco_parasitics $spef
lassign [eco_report eco] setup hold shift
puts [format "ECO: worst setup %.1f ps, hold %.1f ps, shift hold %.1f ps" $setup $hold $shift]

# Count the router's violations
set count 0
set report [open $drc_report]
foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
        incr count
    }
}
close $report
puts "FIGURES eco drc_violations $count"
