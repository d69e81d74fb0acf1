# Scan swap and chain stitching

# Tell buffers and inverters by their Liberty function
proc scan_is_repeater {master} {
    global scan_repeater_masters
    set name [$master getName]
    if {![info exists scan_repeater_masters($name)]} {
        set cell [get_lib_cells -quiet */$name]
        set scan_repeater_masters($name) [expr {[llength $cell] > 0
            && ([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter])}]
    }
    return $scan_repeater_masters($name)
}

# Find the output pin of a cell
proc scan_output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Collect the flop inputs that a net reaches through buffers and inverters
proc scan_flops_behind {net} {
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[scan_is_repeater $master]} {
            set output [scan_output_iterm $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend flops {*}[scan_flops_behind [$output getNet]]
            }
        } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
            lappend flops $inst
        }
    }
    return $flops
}

# Find both stages of the reset synchronizers
# Each reset port reaches the D pin of a first stage, whose output reaches the second stage.
proc scan_synchronizer_flops {reset_ports} {
    set block [ord::get_db_block]
    set stages {}
    foreach port $reset_ports {
        set net [[$block findBTerm $port] getNet]
        foreach first [scan_flops_behind $net] {
            lappend stages $first
            set output [scan_output_iterm $first]
            lappend stages {*}[scan_flops_behind [$output getNet]]
        }
    }
    return [lsort -unique $stages]
}

# Replace every DFFHQN by the SDFH of the same drive
# An odb master swap needs equal pins, so each flop is rebuilt under its own name with its nets.
# SE joins the scan enable net, and SI stays open until the chains are stitched.
proc scan_swap_flops {scan_enable_port keep} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    set kept_names [lmap inst $keep {$inst getName}]
    set swapped 0
    set others {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [lsearch -exact $kept_names [$inst getName]] >= 0} {
            continue
        }
        set name [$master getName]
        if {![regsub {^DFFHQN(x[0-9]+)_} $name {SDFH\1_} scan_name]} {
            if {![string match ICG* $name]} {
                lappend others "[$inst getName] ($name)"
            }
            continue
        }
        set scan_master [$db findMaster $scan_name]
        if {$scan_master eq "NULL"} {
            error "no scan master $scan_name for $name"
        }
        set inst_name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
        foreach {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    if {[llength $others]} {
        error "flops without a scan twin: [join $others {, }]"
    }
    return $swapped
}

# Add a port buffer between two nets, placed at the port
# buffer names the cell, its input and its output.
proc scan_port_buffer {port buffer input_net output_net} {
    set block [ord::get_db_block]
    lassign $buffer cell input output
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "[string map {[ _ ] {}} $port]_buffer"]
    [$inst findITerm $input] connect $input_net
    [$inst findITerm $output] connect $output_net
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
}

# Find the net that an input port drives, behind a port buffer
# A port that nothing read in the RTL gets its buffer here.
proc scan_input_net {port buffer} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [scan_is_repeater [$inst getMaster]]} {
            return [[scan_output_iterm $inst] getNet]
        }
    }
    set buffered [odb::dbNet_create $block "[string map {[ _ ] {}} $port]_buffered"]
    scan_port_buffer $port $buffer $net $buffered
    return $buffered
}

# Drive an output port from a net through a port buffer
# The tie cell that held the port low in the RTL is removed.
proc scan_drive_output {port buffer net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old_net [$bterm getNet]
    set port_net [odb::dbNet_create $block "[string map {[ _ ] {}} $port]_buffered"]
    $bterm connect $port_net
    scan_port_buffer $port $buffer $net $port_net
    if {$old_net ne "NULL"} {
        scan_remove_dead_driver $old_net
    }
}

# Remove a tie cell and its net once nothing reads it
proc scan_remove_dead_driver {net} {
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } else {
            lappend drivers [$iterm getInst]
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach inst $drivers {
            set connected 0
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                    incr connected
                }
            }
            if {$connected == 1} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbNet_destroy $net
    }
}

# Group the scan flops by the clock that reaches them
proc scan_flops_by_clock {} {
    set block [ord::get_db_block]
    set groups {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] eq "NULL" || ![[$inst getMaster] isSequential]} {
            continue
        }
        set clocks [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks]
        if {[llength $clocks] != 1} {
            error "[$inst getName] is clocked by [llength $clocks] clocks"
        }
        dict lappend groups [get_name [lindex $clocks 0]] $inst
    }
    return $groups
}

# Order a band of flops east along its lower half and back west along its upper half
# Both ends of the chain then lie near the west edge, where its ports are.
proc scan_order_band {flops} {
    set placed [lmap inst $flops {list $inst {*}[$inst getLocation]}]
    set by_y [lsort -integer -index 2 $placed]
    set half [expr {[llength $by_y] / 2}]
    set lower [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $by_y $half end]]
    return [lmap entry [concat $lower $upper] {lindex $entry 0}]
}

# Stitch the chains of each clock by location
# chains maps each clock to its chain numbers. The flops of a clock are cut into horizontal bands of equal
# count, and the bands go to the chains in the order of their scan_in pins from south to north.
# SDFH has only QN, so every flop inverts what it shifts: the chain file gives each flop's depth.
# Ports that the RTL left unread or tied get a buffer of the cell that buffer names with its pins.
proc scan_stitch {chains scan_in scan_out buffer chain_file} {
    set block [ord::get_db_block]
    set groups [scan_flops_by_clock]
    set out [open $chain_file w]
    puts $out "# chain position instance clock x_um y_um"
    puts $out "# Shift: the QN of position p is scan_in after p inversions, and scan_out is the QN of the last position."
    dict for {clock numbers} $chains {
        if {![dict exists $groups $clock]} {
            error "no scan flops on clock $clock"
        }
        set flops [dict get $groups $clock]
        set count [llength $numbers]
        set by_pin [lsort -integer -index 1 [lmap number $numbers {
            list $number [lindex [[[lindex [[$block findBTerm "${scan_in}\[$number\]"] getBPins] 0] getBBox] yMin]]
        }]]
        set by_y [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [$inst getLocation] 1]}]]
        set total [llength $by_y]
        for {set band 0} {$band < $count} {incr band} {
            set number [lindex $by_pin $band 0]
            set first [expr {$band * $total / $count}]
            set last [expr {($band + 1) * $total / $count - 1}]
            set order [scan_order_band [lmap entry [lrange $by_y $first $last] {lindex $entry 0}]]
            set net [scan_input_net "${scan_in}\[$number\]" $buffer]
            set position 0
            foreach inst $order {
                [$inst findITerm SI] connect $net
                incr position
                set output [$inst findITerm QN]
                set net [$output getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "scan_${number}_${position}_qn"]
                    $output connect $net
                }
                lassign [$inst getLocation] x y
                puts $out [format "%d %d %s %s %.3f %.3f" $number $position [$inst getName] $clock \
                    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            }
            scan_drive_output "${scan_out}\[$number\]" $buffer $net
            puts "Scan chain $number on $clock: [llength $order] flops"
        }
    }
    close $out
}
