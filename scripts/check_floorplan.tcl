#!/bin/sh
# Floorplan and scan check
# Run again under OpenROAD with the arguments in the environment \
exec env PPS_SCRIPT_ARGS="$(printf '%s\n' "$@")" openroad -no_init -no_splash -exit -threads 4 "$0"

set problems {}

proc problem {message} {
    global problems
    lappend problems $message
    puts "check_floorplan: FAIL $message"
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_microns {box} {
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Give the area that two boxes share
proc overlap {first second} {
    lassign $first x0 y0 x1 y1
    lassign $second a0 b0 a1 b1
    set width [expr {min($x1, $a1) - max($x0, $a0)}]
    set height [expr {min($y1, $b1) - max($y0, $b0)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# Tell repeaters and clock gates by their kit names
# The check reads the database alone, without Liberty, so any other cell on a traced path is reported.
proc cell_role {master} {
    set name [$master getName]
    if {[regexp {^(BUF|HB)} $name]} {
        return buffer
    }
    if {[regexp {^(INV|CKINV)} $name]} {
        return inverter
    }
    if {[regexp {^ICG} $name]} {
        return gate
    }
    return other
}

proc input_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} {
                return $candidate
            }
        }
    }
    return $iterm
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# List the pins that a net reaches through buffers and inverters, each with its count of inversions
proc reach {net {inversions 0} {depth 0}} {
    set found {}
    if {$net eq "NULL" || $depth > 50} {
        return $found
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set role [cell_role [$inst getMaster]]
        if {$role eq "buffer" || $role eq "inverter"} {
            set more [expr {$inversions + ($role eq "inverter")}]
            lappend found {*}[reach [output_net $inst] $more [expr {$depth + 1}]]
        } else {
            lappend found [list pin $iterm $inversions]
        }
    }
    return $found
}

# Trace a pin back through buffers, inverters and clock gates to a port
proc source_port {iterm} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "unconnected"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return "undriven net [$net getName]"
        }
        switch [cell_role [$driver getMaster]] {
            buffer -
            inverter {
                set iterm [input_iterm $driver A]
            }
            gate {
                set iterm [$driver findITerm CLK]
            }
            default {
                return "[$driver getName] ([[$driver getMaster] getName])"
            }
        }
    }
    return "a path over 100 cells"
}

# Ask the flow for its effective settings
proc flow_settings {config names} {
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    if {![file exists $flow_home/Makefile]} {
        error "no flow Makefile in $flow_home"
    }
    set targets [lmap name $names {string cat print- $name}]
    set output [exec make -s -f $flow_home/Makefile DESIGN_CONFIG=[file normalize $config] {*}$targets 2>@1]
    set settings {}
    foreach line [split $output \n] {
        if {[regexp {^([A-Z_]+): ?(.*)$} $line -> name value] && $name in $names} {
            dict set settings $name [string trim $value]
        }
    }
    foreach name $names {
        if {![dict exists $settings $name]} {
            error "the flow printed no value of $name"
        }
    }
    return $settings
}

if {[catch {
    # Read the arguments
    set arguments [split [string trim $::env(PPS_SCRIPT_ARGS)] \n]
    if {[llength $arguments] < 5 || [llength $arguments] > 6} {
        error "usage: check_floorplan.tcl DATABASE UTIL_MIN UTIL_MAX REGION_MAX FLOW_CONFIG \[CHAIN_FILE\]"
    }
    lassign $arguments database util_min util_max region_max config chain_file
    foreach file [list $database $config {*}[expr {$chain_file ne "" ? [list $chain_file] : {}}]] {
        if {![file exists $file]} {
            error "$file not found"
        }
    }
    foreach number [list $util_min $util_max $region_max] {
        if {![string is double -strict $number]} {
            error "$number is not a percentage"
        }
    }
    puts "check_floorplan: reading $database"
    read_db $database
    set block [ord::get_db_block]
    set die [box_microns [$block getDieArea]]
    set core [box_microns [$block getCoreArea]]
    lassign $core core_west core_south core_east core_north

    # Read the flow's settings
    puts "check_floorplan: reading the flow settings of $config"
    set settings [flow_settings $config {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y}]

    # Sort the instances
    set store {}
    set lookahead {}
    set other_macros {}
    set cells {}
    set excluded 0
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            switch $name {
                fakeram_256x128 { lappend store $inst }
                fakeregfile_128x64 { lappend lookahead $inst }
                default { lappend other_macros $inst }
            }
        } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
            incr excluded
        } else {
            lappend cells $inst
            if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
                incr unplaced
            }
        }
    }
    puts "check_floorplan: [llength $store] store banks, [llength $lookahead] lookahead regfiles, [llength $other_macros] other macros, [llength $cells] standard cells ($excluded fill and decap cells left out)"
    if {$unplaced} {
        problem "$unplaced standard cells are not placed"
    }
    if {[llength $other_macros]} {
        problem "unexpected macros: [lmap inst $other_macros {$inst getName}]"
    }

    # Measure utilization over the core less the macros
    set macro_boxes [lmap inst [concat $store $lookahead $other_macros] {box_microns [$inst getBBox]}]
    set core_area [expr {($core_east - $core_west) * ($core_north - $core_south)}]
    set macro_area 0.0
    foreach box $macro_boxes {
        set macro_area [expr {$macro_area + [overlap $core $box]}]
    }
    set cell_boxes {}
    set cell_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        lappend cell_boxes [box_microns [$inst getBBox]]
    }
    set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
    puts [format "check_floorplan: core %.3f x %.3f um, macros %.1f um2, standard cells %.1f um2 (taps, ties and buffers in)" \
        [expr {$core_east - $core_west}] [expr {$core_north - $core_south}] $macro_area $cell_area]
    puts [format "check_floorplan: utilization %.1f%% (base target 51%%, final about 55%%, window %s to %s%%)" $utilization $util_min $util_max]
    if {$utilization < $util_min || $utilization > $util_max} {
        problem [format "utilization %.1f%% outside %s to %s%%" $utilization $util_min $util_max]
    }

    # Check the store row
    # Banks stand in one row, placed R0 or MY, in pairs whose pin edges face a channel and whose backs abut.
    set banks [lsort -real -index 1 [lmap inst $store {list $inst [microns [[$inst getBBox] xMin]]}]]
    set banks [lmap entry $banks {lindex $entry 0}]
    if {[llength $banks] < 6 || [llength $banks] % 2} {
        problem "[llength $banks] store banks do not form 3 to 6 pairs"
    }
    set pairs {}
    set row_south ""
    foreach bank $banks {
        lassign [box_microns [$bank getBBox]] x0 y0 x1 y1
        if {$row_south eq ""} {
            set row_south $y0
            set row_north $y1
        } elseif {$y0 != $row_south} {
            problem "store bank [$bank getName] stands at y $y0, off the row at $row_south"
        }
        if {[$bank getOrient] ni {R0 MY}} {
            problem "store bank [$bank getName] is placed [$bank getOrient], not R0 or MY"
        }
    }
    foreach {west east} $banks {
        if {$east eq ""} {
            break
        }
        set sides {}
        foreach bank [list $west $east] {
            lassign [box_microns [$bank getBBox]] x0 y0 x1 y1
            set pins_west 0
            set pins_east 0
            foreach iterm [$bank getITerms] {
                if {[$iterm getSigType] ne "SIGNAL" || [llength [[$iterm getMTerm] getMPins]] == 0} {
                    continue
                }
                lassign [box_microns [$iterm getBBox]] p0 - p1 -
                if {$p0 - $x0 < $x1 - $p1} {
                    incr pins_west
                } else {
                    incr pins_east
                }
            }
            lappend sides [expr {$pins_west && $pins_east ? "both" : ($pins_west ? "west" : "east")}]
        }
        lassign [box_microns [$west getBBox]] a0 - a1 -
        lassign [box_microns [$east getBBox]] b0 - b1 -
        if {$sides ne {east west}} {
            problem "bank pair [$west getName] and [$east getName] has pins on sides $sides, not facing its channel"
        }
        if {$b0 <= $a1} {
            problem "bank pair [$west getName] and [$east getName] has no channel"
        }
        if {[llength $pairs]} {
            set previous_east [lindex $pairs end 1]
            if {abs($a0 - $previous_east) > 0.001} {
                problem [format "bank [$west getName] does not abut the previous pair (gap %.3f um)" [expr {$a0 - $previous_east}]]
            }
        }
        lappend pairs [list $a0 $b1 $a1 $b0]
        puts [format "check_floorplan: bank pair %s %s and %s %s, %.3f to %.3f um, channel %.3f um" \
            [$west getName] [$west getOrient] [$east getName] [$east getOrient] $a0 $b1 [expr {$b0 - $a1}]]
    }
    set row_west [lindex $pairs 0 0]
    set row_east [lindex $pairs end 1]

    # Check the lookahead regfiles in the north-east
    if {[llength $lookahead] != 2} {
        problem "[llength $lookahead] lookahead regfiles, not 2"
    }
    set lookahead_west $core_east
    foreach inst $lookahead {
        lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
        set lookahead_west [expr {min($lookahead_west, $x0)}]
        if {$x0 < $core_east - 0.25 * ($core_east - $core_west) || $y0 < ($core_south + $core_north) / 2} {
            problem [format "lookahead regfile %s at %.3f %.3f is not in the north-east quarter" [$inst getName] $x0 $y0]
        }
    }

    # Check the keep-outs around each macro
    # No row may reach into a macro's halo. A channel is held to its density blockage where it has one.
    set halo_x [dict get $settings MACRO_ROWS_HALO_X]
    set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
    if {![string is double -strict $halo_x] || ![string is double -strict $halo_y] || $halo_x <= 0 || $halo_y <= 0} {
        problem "the flow sets no macro halo (MACRO_ROWS_HALO_X '$halo_x', MACRO_ROWS_HALO_Y '$halo_y')"
    } else {
        set row_boxes [lmap row [$block getRows] {box_microns [$row getBBox]}]
        foreach inst [concat $store $lookahead $other_macros] {
            lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
            set keep_out [list [expr {$x0 - $halo_x + 0.001}] [expr {$y0 - $halo_y + 0.001}] \
                [expr {$x1 + $halo_x - 0.001}] [expr {$y1 + $halo_y - 0.001}]]
            set intruders 0
            foreach box $row_boxes {
                if {[overlap $keep_out $box] > 0} {
                    incr intruders
                }
            }
            if {$intruders} {
                problem "$intruders rows reach into the $halo_x x $halo_y um halo of [$inst getName]"
            }
        }
        puts "check_floorplan: rows checked against $halo_x x $halo_y um halos"
    }
    set channel_limits {}
    foreach pair $pairs {
        lassign $pair - - channel_west channel_east
        set channel [list $channel_west $row_south $channel_east $row_north]
        set limit ""
        foreach blockage [$block getBlockages] {
            set box [box_microns [$blockage getBBox]]
            if {[overlap $box $channel] >= 0.99 * ($channel_east - $channel_west) * ($row_north - $row_south)} {
                set limit [$blockage getMaxDensity]
            }
        }
        if {$limit eq ""} {
            set limit $region_max
        }
        lappend channel_limits [list $channel $limit]
    }

    # Check the routing layers of the flow
    foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
        set value [dict get $settings $name]
        puts "check_floorplan: $name $value"
        if {$value ne $expected} {
            problem "$name is '$value', not $expected"
        }
    }
    set tech [[ord::get_db] getTech]
    set top_level [[$tech findLayer M7] getRoutingLevel]
    foreach name {MIN_CLK_ROUTING_LAYER MAX_CLK_ROUTING_LAYER} {
        set value [dict get $settings $name]
        if {$value ne "" && ([$tech findLayer $value] eq "NULL" || [[$tech findLayer $value] getRoutingLevel] > $top_level)} {
            problem "$name is '$value', above M7"
        }
    }
    set database_top [$block getMaxRoutingLayer]
    puts "check_floorplan: database routing levels [$block getMinRoutingLayer] to $database_top (M7 is level $top_level)"

    # Check pin sides
    # L2 pins face north, fetch ports south under the store row, renderer pins east, and the rest west.
    set fetch_spans {}
    set sides_count {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        if {[string match m_axi_* $name]} {
            set expected north
        } elseif {[regexp {^fp([0-9]+)_} $name -> port]} {
            set expected south
        } elseif {[string match ren_* $name]} {
            set expected east
        } else {
            set expected west
        }
        set bpins [$bterm getBPins]
        if {![llength $bpins]} {
            problem "port $name has no pin"
            continue
        }
        foreach bpin $bpins {
            lassign [box_microns [$bpin getBBox]] x0 y0 x1 y1
            if {$y1 >= [lindex $die 3] - 0.001} {
                set side north
            } elseif {$y0 <= [lindex $die 1] + 0.001} {
                set side south
            } elseif {$x1 >= [lindex $die 2] - 0.001} {
                set side east
            } elseif {$x0 <= [lindex $die 0] + 0.001} {
                set side west
            } else {
                set side inside
            }
            if {$side ne $expected} {
                problem "port $name is on the $side edge, not $expected"
            }
            dict incr sides_count $side
            if {$expected eq "south"} {
                dict lappend fetch_spans $port $x0 $x1
            }
        }
    }
    puts "check_floorplan: pins by edge: $sides_count"
    # Check the fetch-port segments
    # With a bank pair for every port, each port sits under a pair of its own. With fewer pairs
    # (6 banks: 3 pairs for 4 ports), the ports share the store row in order, fp0 westmost, with
    # no overlap, as the specification's floorplan says.
    set used_pairs {}
    set last_high ""
    set own_pairs [expr {[llength $pairs] >= 4}]
    foreach port [lsort -integer [dict keys $fetch_spans]] {
        set xs [lsort -real [dict get $fetch_spans $port]]
        set low [lindex $xs 0]
        set high [lindex $xs end]
        if {!$own_pairs} {
            if {$low < $row_west - 0.001 || $high > $row_east + 0.001} {
                problem [format "fetch port fp%s pins span %.3f to %.3f um, outside the store row %.3f to %.3f um" \
                    $port $low $high $row_west $row_east]
            } elseif {$last_high ne "" && $low <= $last_high} {
                problem [format "fetch port fp%s pins from %.3f um overlap or precede the port before it, which ends at %.3f um" \
                    $port $low $last_high]
            } else {
                puts [format "check_floorplan: fetch port fp%s pins %.3f to %.3f um under the store row" $port $low $high]
            }
            set last_high $high
            continue
        }
        set found ""
        set index 0
        foreach pair $pairs {
            if {$low >= [lindex $pair 0] - 0.001 && $high <= [lindex $pair 1] + 0.001} {
                set found $index
            }
            incr index
        }
        if {$found eq ""} {
            problem [format "fetch port fp%s pins span %.3f to %.3f um, outside every bank pair" $port $low $high]
        } elseif {$found in $used_pairs} {
            problem "fetch port fp$port shares bank pair $found with another port"
        } else {
            lappend used_pairs $found
            puts [format "check_floorplan: fetch port fp%s pins %.3f to %.3f um under bank pair %d" $port $low $high $found]
        }
    }
    if {[dict size $fetch_spans] != 4} {
        problem "[dict size $fetch_spans] fetch ports found, not 4"
    }

    # Measure region densities
    # Each region is the free area of a band around the store row. A cell counts by the area it has inside.
    set regions [list \
        east [list $row_east $row_south $core_east $core_north] \
        north [list $row_west $row_north $lookahead_west $core_north] \
        south [list $core_west $core_south $core_east $row_south] \
        west [list $core_west $row_south $row_west $core_north]]
    set index 0
    foreach entry $channel_limits {
        lappend regions channel$index [lindex $entry 0]
        incr index
    }
    foreach {name box} $regions {
        lassign $box x0 y0 x1 y1
        set free [expr {($x1 - $x0) * ($y1 - $y0)}]
        foreach macro $macro_boxes {
            set free [expr {$free - [overlap $box $macro]}]
        }
        set used 0.0
        foreach cell $cell_boxes {
            set used [expr {$used + [overlap $box $cell]}]
        }
        if {$free <= 0} {
            problem "region $name has no free area"
            continue
        }
        set density [expr {100.0 * $used / $free}]
        set limit $region_max
        if {[string match channel* $name]} {
            set limit [lindex $channel_limits [string range $name 7 end] 1]
        }
        puts [format "check_floorplan: region %-9s %8.1f um2 free, %8.1f um2 cells, density %5.1f%% (limit %s%%)" \
            $name $free $used $density $limit]
        if {$density > $limit} {
            problem [format "region %s density %.1f%% over %s%%" $name $density $limit]
        }
    }

    # Find the reset synchronizer flops
    # Each reset pin reaches the D pin of a first stage, whose output reaches the D pin of a second.
    set synchronizers {}
    foreach port {rst_n cfg_rst_n} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            problem "no port $port"
            continue
        }
        set stages {}
        foreach sink [reach [$bterm getNet]] {
            lassign $sink kind iterm
            if {$kind eq "pin" && [[$iterm getMTerm] getName] eq "D"} {
                set first [$iterm getInst]
                lappend stages $first
                foreach next [reach [output_net $first]] {
                    lassign $next kind iterm
                    if {$kind eq "pin" && [[$iterm getMTerm] getName] eq "D"} {
                        lappend stages [$iterm getInst]
                    }
                }
            }
        }
        if {[llength $stages] != 2} {
            problem "$port reaches [llength $stages] synchronizer flops, not 2"
        }
        lappend synchronizers {*}$stages
    }
    set synchronizer_names [lmap inst $synchronizers {$inst getName}]
    puts "check_floorplan: reset synchronizer flops: $synchronizer_names"

    # Trace every chain from its scan_in pin to its scan_out pin
    set flops {}
    foreach inst $cells {
        set master [$inst getMaster]
        if {[$master isSequential] && [cell_role $master] ne "gate"} {
            lappend flops $inst
        }
    }
    set chain_ports {}
    foreach bterm [$block getBTerms] {
        if {[string match {scan_in\[*\]} [$bterm getName]]} {
            lappend chain_ports [$bterm getName]
        }
    }
    set chain_ports [lsort -dictionary $chain_ports]
    set stitched 0
    foreach port $chain_ports {
        foreach sink [reach [[$block findBTerm $port] getNet]] {
            if {[lindex $sink 0] eq "pin" && [[[lindex $sink 1] getMTerm] getName] eq "SI"} {
                set stitched 1
            }
        }
    }
    if {!$stitched} {
        if {$chain_file ne ""} {
            problem "no scan_in pin reaches a scan flop, but a chain file was given"
        } else {
            puts "check_floorplan: the database has no stitched chain, scan chains not checked"
        }
    } else {
        set chains {}
        set chained {}
        set enable_net [[$block findBTerm scan_en] getNet]
        foreach port $chain_ports {
            regexp {\[([0-9]+)\]} $port -> number
            set net [[$block findBTerm $port] getNet]
            set order {}
            set clock ""
            while 1 {
                set next {}
                foreach sink [reach $net] {
                    lassign $sink kind target
                    if {$kind eq "port" && [string match scan_out* $target]} {
                        lappend next $sink
                    } elseif {$kind eq "pin" && [[$target getMTerm] getName] eq "SI"} {
                        lappend next $sink
                    }
                }
                if {[llength $next] != 1} {
                    problem "chain $number breaks after position [llength $order]: [llength $next] scan inputs or outputs reached"
                    break
                }
                lassign [lindex $next 0] kind target
                if {$kind eq "port"} {
                    if {$target ne "scan_out\[$number\]"} {
                        problem "chain $number ends on $target"
                    }
                    break
                }
                set inst [$target getInst]
                set name [$inst getName]
                if {[dict exists $chained $name]} {
                    problem "chain $number reaches $name again, which chain [dict get $chained $name] holds"
                    break
                }
                dict set chained $name $number
                lappend order $name
                set flop_clock [source_port [$inst findITerm CLK]]
                if {$clock eq ""} {
                    set clock $flop_clock
                } elseif {$flop_clock ne $clock} {
                    problem "chain $number mixes $clock and $flop_clock at $name"
                }
                set enable [$inst findITerm SE]
                if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
                    problem "scan enable of $name does not come from scan_en"
                }
                set net [output_net $inst]
            }
            dict set chains $number [list $clock $order]
            puts "check_floorplan: chain $number on $clock, [llength $order] flops"
        }

        # Check domains, membership and lengths
        dict for {number entry} $chains {
            lassign $entry clock order
            set expected [expr {$number == 0 ? "cfg_clk" : "clk"}]
            if {$clock ne $expected} {
                problem "chain $number is on $clock, not $expected"
            }
        }
        set outside {}
        foreach inst $flops {
            set name [$inst getName]
            if {[dict exists $chained $name]} {
                if {$name in $synchronizer_names} {
                    problem "synchronizer flop $name is in chain [dict get $chained $name]"
                }
            } elseif {$name ni $synchronizer_names} {
                lappend outside $name
            }
        }
        if {[llength $outside]} {
            problem "[llength $outside] flops in no chain, first [lrange $outside 0 4]"
        }
        set lengths [lmap number [lrange [lsort -integer [dict keys $chains]] 1 end] {llength [lindex [dict get $chains $number] 1]}]
        set lengths [lsort -integer $lengths]
        if {[llength $lengths] && [lindex $lengths end] - [lindex $lengths 0] > 1} {
            problem "clk chains range from [lindex $lengths 0] to [lindex $lengths end] flops"
        }
        puts "check_floorplan: [dict size $chained] flops in [dict size $chains] chains, [llength $flops] flops in all"

        # Compare the chain file with the traced chains
        if {$chain_file ne ""} {
            set listed {}
            set handle [open $chain_file]
            set line_number 0
            while {[gets $handle line] >= 0} {
                incr line_number
                if {[regexp {^\s*(#|$)} $line]} {
                    continue
                }
                if {![regexp {^(\d+) (\d+) (\S+) (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> number position name clock]} {
                    close $handle
                    error "unparsed line $line_number of $chain_file: $line"
                }
                dict lappend listed $number [list $position $name $clock]
            }
            close $handle
            if {[lsort -integer [dict keys $listed]] ne [lsort -integer [dict keys $chains]]} {
                problem "the chain file lists chains [lsort -integer [dict keys $listed]], the database has [lsort -integer [dict keys $chains]]"
            }
            dict for {number entries} $listed {
                if {![dict exists $chains $number]} {
                    continue
                }
                lassign [dict get $chains $number] clock order
                set expected_position 1
                foreach entry $entries {
                    lassign $entry position name listed_clock
                    if {$position != $expected_position || [lindex $order [expr {$position - 1}]] ne $name || $listed_clock ne $clock} {
                        problem "chain file position $position of chain $number ($name, $listed_clock) differs from the database"
                        break
                    }
                    incr expected_position
                }
                if {[llength $entries] != [llength $order]} {
                    problem "chain file lists [llength $entries] flops in chain $number, the database [llength $order]"
                }
            }
            puts "check_floorplan: chain file $chain_file compared"
        }
    }
} message]} {
    puts "CHECK FAIL check_floorplan: $message"
    exit 1
}

if {[llength $problems]} {
    puts "CHECK FAIL check_floorplan: [llength $problems] problems, first: [lindex $problems 0]"
    exit 1
}
puts [format "CHECK PASS check_floorplan: utilization %.1f%%, macros, pins, layers, regions%s" $utilization \
    [expr {$stitched ? " and [dict size $chains] scan chains" : ", chains not stitched"}]]
