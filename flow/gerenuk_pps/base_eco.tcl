# Gerenuk-PPS functional ECO of the base

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_eco_start.odb 5_1_grt.sdc
read_lef -library $::env(ECO_HOLD_LEF)
source $::env(PPS_FLOW)/lib/cells.tcl
source $::env(PPS_FLOW)/lib/clock.tcl
package require json
set_propagated_clock [all_clocks]

# Time the start on its sign-off extraction
# The kit has one set of extraction rules, so both corners read the same parasitics. Nets that the
# ECO adds carry none until the patch is routed and extracted, so their wires count as no delay.
read_spef -corner slow $::env(PPS_ECO_SPEF)
read_spef -corner fast $::env(PPS_ECO_SPEF)
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDefUnits]
set scan_ports [get_ports {scan_en scan_in[*]}]

# Name the ECO's cells so that a query finds them
# The new registers take the names that synthesis gives them in the patched RTL, so that equivalence
# pairs them by name. The cells of the hit mask and the hold buffers start with eco_r3_, those of the
# free-slot flag with eco_free_.
set prefix eco_r3
set free_prefix eco_free
proc eco_register_name {slot} {
    return "directory.u_victim.lookup_hit_q\\\[$slot\\\]\$_DFF_P_"
}
set free_register "directory.u_victim.free_outside_q\$_DFF_P_"
set new_registers {}
for {set slot 0} {$slot < 48} {incr slot} {
    lappend new_registers [eco_register_name $slot]
}
lappend new_registers $free_register

# Write a step's database with the time and peak memory so far
set ::eco_start [clock seconds]
proc eco_save {step} {
    write_db $::env(RESULTS_DIR)/$step.odb
    set peak 0
    set status [open /proc/self/status]
    foreach line [split [read $status] \n] {
        regexp {^VmHWM:\s+([0-9]+) kB} $line -> peak
    }
    close $status
    puts [format "ECO: wrote %s.odb after %d s, peak memory %.1f GB" $step [expr {[clock seconds] - $::eco_start}] \
        [expr {$peak / 1048576.0}]]
}

proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "ECO: no master $name"
    }
    return $master
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "ECO: no net $name"
    }
    return $net
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_driver_inst {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "ECO: net [$net getName] has no driver"
    }
    return [$driver getInst]
}

proc eco_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Tell whether a net leads only to scan inputs
# The scan path of a register can pass hold buffers before the next register's SI.
proc eco_scan_only {net} {
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
            return 0
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            continue
        }
        if {[cells_kind [$inst getMaster]] ne "buffer"} {
            return 0
        }
        set out [eco_output_net $inst]
        if {$out eq "NULL" || ![eco_scan_only $out]} {
            return 0
        }
    }
    return 1
}

# Split a register's output loads into logic and scan
proc eco_scan_load {iterm} {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        return 1
    }
    set inst [$iterm getInst]
    return [expr {[cells_kind [$inst getMaster]] eq "buffer" && [eco_scan_only [eco_output_net $inst]]}]
}

proc eco_logic_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![eco_scan_load $iterm]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Find the registers of a vector by their names
proc eco_registers {vector count} {
    set found [dict create]
    set pattern "^[string map {. \\.} $vector]\\\\\\\[(\[0-9\]+)\\\\\\\]\\\$"
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [$inst getName] -> index]} {
            dict set found $index $inst
        }
    }
    if {[dict size $found] != $count} {
        error "ECO: found [dict size $found] registers of $vector, not $count"
    }
    return $found
}

proc eco_register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "$name\\$*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "ECO: found [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc eco_pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Find the blocked-slot registers
set blocked [eco_registers directory.u_victim.blocked_q 48]

# Read the hit nets that the netlist search found
set handle [open $::env(PPS_ECO_HITS)]
set hits [json::json2dict [read $handle]]
close $handle
if {[dict size $hits] != 48} {
    error "ECO: the hit map has [dict size $hits] slots, not 48"
}

# Record every cell and every net before the ECO
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc eco_net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [eco_net_pins $net]
    }
}
global_route -start_incremental

# Add each slot's hit register and mask gate
# The register loads the slot's hit, tapped from the net that carries it or through an inverter or a
# gate where the netlist holds it only inverted or in two halves. Its QN, the registered hit inverted,
# joins the blocked register's QN in an AND, whose output takes over the blocked register's logic
# loads. Blocked slots only feed the eligible mask, so the AND makes that mask cover the registered
# hits too, as the patched RTL does.
set flop_master [eco_master SDFHx1_ASAP7_75t_L]
set and_master [eco_master AND2x2_ASAP7_75t_L]
set inverter_master [eco_master INVx1_ASAP7_75t_L]
set new_cells {}
set targets [dict create]
set taps 0
for {set slot 0} {$slot < 48} {incr slot} {
    set source [dict get $blocked $slot]
    set blocked_net [[$source findITerm QN] getNet]
    set item [dict get $hits $slot]

    # Tap the hit
    if {[dict exists $item polarity] && [dict get $item polarity] eq "true"} {
        set hit_net [eco_net [dict get $item net]]
        set tap_at [eco_centre [eco_driver_inst $hit_net]]
    } else {
        set hit_net [odb::dbNet_create $block ${prefix}_hit_net_$slot]
        if {[dict exists $item polarity]} {
            set tap [odb::dbInst_create $block $inverter_master ${prefix}_hit_$slot]
            set input [eco_net [dict get $item net]]
            [$tap findITerm A] connect $input
            set tap_at [eco_centre [eco_driver_inst $input]]
        } else {
            set tap [odb::dbInst_create $block [eco_master [dict get $item gate]] ${prefix}_hit_$slot]
            lassign [dict get $item nets] first second
            [$tap findITerm A] connect [eco_net $first]
            [$tap findITerm B] connect [eco_net $second]
            lassign [eco_centre [eco_driver_inst [eco_net $first]]] x1 y1
            lassign [eco_centre [eco_driver_inst [eco_net $second]]] x2 y2
            set tap_at [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
        }
        [$tap findITerm Y] connect $hit_net
        lappend new_cells $tap
        dict set targets [$tap getName] $tap_at
        incr taps
    }

    # Find the blocked register's logic loads
    set logic_loads [eco_logic_loads $blocked_net]
    if {![llength $logic_loads]} {
        error "ECO: slot $slot has no logic load on its blocked register"
    }

    # Add the hit register
    set flop [odb::dbInst_create $block $flop_master [eco_register_name $slot]]
    set flop_net [odb::dbNet_create $block ${prefix}_hit_q_net_$slot]
    [$flop findITerm D] connect $hit_net
    [$flop findITerm QN] connect $flop_net
    lappend new_cells $flop
    lassign $tap_at tx ty
    lassign [eco_centre $source] bx by
    dict set targets [$flop getName] [list [expr {($tx + $bx) / 2}] [expr {($ty + $by) / 2}]]

    # Add the mask gate ahead of the blocked register's logic loads
    set mask [odb::dbInst_create $block $and_master ${prefix}_mask_$slot]
    set mask_net [odb::dbNet_create $block ${prefix}_mask_net_$slot]
    [$mask findITerm A] connect $blocked_net
    [$mask findITerm B] connect $flop_net
    [$mask findITerm Y] connect $mask_net
    foreach iterm $logic_loads {
        $iterm disconnect
        $iterm connect $mask_net
    }
    lappend new_cells $mask
    dict set targets [$mask getName] [eco_centre [[lindex $logic_loads 0] getInst]]
}
puts "ECO: [llength $new_cells] cells added: 48 hit registers, 48 mask gates, $taps hit taps"

# Add a gate whose inputs are nets, near the given point or else the inputs' drivers
proc eco_gate {name master_name pins {at {}}} {
    global new_cells targets free_prefix
    set block [ord::get_db_block]
    set gate [odb::dbInst_create $block [eco_master $master_name] ${free_prefix}_$name]
    set points {}
    dict for {pin net} $pins {
        [$gate findITerm $pin] connect $net
        set driver [eco_driver_inst $net]
        if {[dict exists $targets [$driver getName]]} {
            lappend points [dict get $targets [$driver getName]]
        } else {
            lappend points [eco_centre $driver]
        }
    }
    set output [odb::dbNet_create $block ${free_prefix}_${name}_net]
    [$gate findITerm Y] connect $output
    if {$at eq {}} {
        set x 0
        set y 0
        foreach point $points {
            lassign $point px py
            incr x $px
            incr y $py
        }
        set at [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    lappend new_cells $gate
    dict set targets [$gate getName] $at
    return $output
}

# Join nets in AND gates of up to four inputs, a level at a time, until at most the given count remain
proc eco_and_level {nets name} {
    set masters {1 {} 2 AND2x2_ASAP7_75t_L 3 AND3x1_ASAP7_75t_L 4 AND4x1_ASAP7_75t_L}
    set outputs {}
    for {set index 0} {$index < [llength $nets]} {incr index 4} {
        set group [lrange $nets $index [expr {$index + 3}]]
        if {[llength $group] == 1} {
            lappend outputs [lindex $group 0]
            continue
        }
        set pins [dict create]
        foreach pin {A B C D} net $group {
            if {$net ne {}} {
                dict set pins $pin $net
            }
        }
        lappend outputs [eco_gate ${name}_[expr {$index / 4}] [dict get $masters [llength $group]] $pins]
    }
    return $outputs
}

# Add the flag of a free slot outside the list
# A slot is free, unallocated and outside the list and the pick exactly when the next states of its
# valid_q and blocked_q registers, read at their D pins, are both low. Both are low for every slot
# through a reset or an invalidation, which sets the flag as the patched RTL does. OA22 gates take two
# slots each, an AND tree joins them with the pick's own free term, and a NAND gives the flag.
set valid_registers [eco_registers directory.valid_q 48]
set pick_valid [eco_register directory.u_victim.pick_valid_q]
set pick_free [dict get [eco_registers directory.u_victim.pick_key_q 9] 8]
set terms {}
for {set slot 0} {$slot < 48} {incr slot 2} {
    set pins [dict create]
    foreach pair {{A1 A2} {B1 B2}} member [list $slot [expr {$slot + 1}]] {
        lassign $pair valid_pin blocked_pin
        dict set pins $valid_pin [eco_pin_net [dict get $valid_registers $member] D]
        dict set pins $blocked_pin [eco_pin_net [dict get $blocked $member] D]
    }
    lappend terms [eco_gate slots_$slot OA22x2_ASAP7_75t_L $pins]
}
lappend terms [eco_gate pick OR2x2_ASAP7_75t_L [dict create A [eco_pin_net $pick_valid QN] B [eco_pin_net $pick_free QN]]]
set level 0
while {[llength $terms] > 2} {
    set terms [eco_and_level $terms level${level}]
    incr level
}
set flag_next [eco_gate flag NAND2x1_ASAP7_75t_L [dict create A [lindex $terms 0] B [lindex $terms 1]]]

# Add the flag register
set flag [odb::dbInst_create $block $flop_master $free_register]
set flag_inverted [odb::dbNet_create $block ${free_prefix}_flag_q_net]
[$flag findITerm D] connect $flag_next
[$flag findITerm QN] connect $flag_inverted
lappend new_cells $flag

# Refuse a valid pick while the flag is set
# The pick is free exactly when a valid group winner is. Groups 6 and 7 hold no slot at 48 entries, and
# synthesis named each group's key register after the wire of the final tree that it drives, so bit 8
# of group g's key is final_key[(7 - g) * 10 + 8]. The gate goes ahead of pick_valid_q's D pin.
set group_valid [eco_registers directory.u_victim.group_valid_q 6]
set final_key [eco_registers directory.u_victim.final_key 54]
set winners {}
for {set group 0} {$group < 6} {incr group 2} {
    set pins [dict create]
    foreach pair {{A1 A2} {B1 B2}} member [list $group [expr {$group + 1}]] {
        lassign $pair valid_pin free_pin
        dict set pins $valid_pin [eco_pin_net [dict get $group_valid $member] QN]
        dict set pins $free_pin [eco_pin_net [dict get $final_key [expr {(7 - $member) * 10 + 8}]] QN]
    }
    lappend winners [eco_gate groups_$group OA22x2_ASAP7_75t_L $pins]
}
set winner_free [eco_gate winner_free NAND3x1_ASAP7_75t_L [dict create A [lindex $winners 0] B [lindex $winners 1] \
    C [lindex $winners 2]]]
set pick_valid_next [eco_pin_net $pick_valid D]
set pick_at [eco_centre $pick_valid]
set pick_gate_next [eco_gate pick_valid OA21x2_ASAP7_75t_L \
    [dict create A1 $winner_free A2 $flag_inverted B $pick_valid_next] $pick_at]
[$pick_valid findITerm D] disconnect
[$pick_valid findITerm D] connect $pick_gate_next
lassign [dict get $targets ${free_prefix}_flag] gx gy
dict set targets [$flag getName] [list [expr {([lindex $pick_at 0] + $gx) / 2}] [expr {([lindex $pick_at 1] + $gy) / 2}]]
puts "ECO: [llength [lsearch -all -glob [lmap cell $new_cells {$cell getName}] ${free_prefix}_*]] gates and one register of the free-slot flag added"
eco_save eco_1_netlist

# Free the fill around each new cell's target
# The routed base is filled, so the fill within a few rows of each target is taken out and put back,
# under its own name and place, wherever the legalized new cells leave it room.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set window_x [expr {4 * $units}]
set window_y [expr {3 * $row_height}]
set fill_removed {}
set fill_seen [dict create]
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict for {name at} $targets {
        lassign $at x y
        if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x \
            && [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y} {
            lappend fill_removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                [$inst getOrient] [$inst getPlacementStatus]]
            odb::dbInst_destroy $inst
            break
        }
    }
}
puts "ECO: [llength $fill_removed] fill cells taken out around the targets"

# Place the new cells at their targets and legalize them alone
# Every start cell is locked, so legalization moves only the new cells into free sites.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $targets [$inst getName]]} {
        lassign [dict get $targets [$inst getName]] x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] in {PLACED}} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set distance 0.0
foreach inst $new_cells {
    lassign [dict get $targets [$inst getName]] x y
    lassign [eco_centre $inst] cx cy
    set distance [expr {max($distance, abs($cx - $x) + abs($cy - $y))}]
}
puts [format "ECO: new cells legalized, at most %.1f um from their targets" [expr {$distance / $units}]]


# Hang each new register on the nearest leaf of the directory's gated clock
set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*directory.gclk* [$net getName]]} {
        lappend leaves [list $net {*}[eco_centre [eco_driver_inst $net]]]
    }
}
if {![llength $leaves]} {
    error "ECO: no leaf net of the directory's gated clock"
}
set clock_nets [dict create]
foreach name $new_registers {
    set flop [$block findInst $name]
    lassign [eco_centre $flop] fx fy
    set best {}
    foreach leaf $leaves {
        lassign $leaf net lx ly
        set gap [expr {abs($lx - $fx) + abs($ly - $fy)}]
        if {$best eq {} || $gap < [lindex $best 1]} {
            set best [list $net $gap]
        }
    }
    [$flop findITerm CLK] connect [lindex $best 0]
    dict incr clock_nets [[lindex $best 0] getName]
}
puts "ECO: new registers on [dict size $clock_nets] leaf nets of the directory's gated clock"


# Stitch each new register into the nearest chain that has room
# The clk chains stay within one flop of each other, as the floorplan check holds them, so each chain
# takes its share of the 49 registers. Taken nearest first, each register follows the closest flop of
# a chain with room, and that flop's scan load moves to the new register's QN. A chain's last flop,
# which drives scan_out, is never taken.
set handle [open $::env(PPS_ECO_CHAINS_IN)]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set members [dict create]
foreach line $lines {
    if {[string match #* $line]} {
        continue
    }
    if {![regexp {^(\d+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> chain position instance clock x y]} {
        error "ECO: unparsed chain line: $line"
    }
    dict lappend members $chain [list $instance $clock]
}
set total [llength $new_registers]
set clk_chains {}
dict for {chain entries} $members {
    if {[lindex $entries 0 1] eq "clk"} {
        lappend clk_chains $chain
        incr total [llength $entries]
    }
}
set even [expr {$total / [llength $clk_chains]}]
set spare [expr {$total - $even * [llength $clk_chains]}]
set room [dict create]
foreach chain $clk_chains {
    set length [llength [dict get $members $chain]]
    if {$length > $even} {
        error "ECO: chain $chain holds $length flops, over the even share of $even"
    }
    dict set room $chain [expr {$even - $length}]
}
set choices {}
foreach name $new_registers {
    set flop [$block findInst $name]
    lassign [eco_centre $flop] fx fy
    foreach chain $clk_chains {
        set best {}
        foreach entry [lrange [dict get $members $chain] 0 end-1] {
            set inst [$block findInst [lindex $entry 0]]
            if {$inst eq "NULL"} {
                error "ECO: chain $chain lists [lindex $entry 0], which the database lacks"
            }
            lassign [eco_centre $inst] x y
            set gap [expr {abs($x - $fx) + abs($y - $fy)}]
            if {$best eq {} || $gap < [lindex $best 0]} {
                set best [list $gap [lindex $entry 0]]
            }
        }
        lappend choices [list {*}$best $name $chain]
    }
}
set placed [dict create]
set after [dict create]
set extra [dict create]
foreach choice [lsort -integer -index 0 $choices] {
    lassign $choice gap previous name chain
    if {[dict exists $placed $name]} {
        continue
    }
    if {[dict get $room $chain] > 0} {
        dict incr room $chain -1
    } elseif {$spare > 0 && ![dict exists $extra $chain]} {
        dict set extra $chain 1
        incr spare -1
    } else {
        continue
    }
    dict set placed $name [list $chain $previous $gap]
    dict lappend after $previous $name
}
if {[dict size $placed] != [llength $new_registers]} {
    error "ECO: only [dict size $placed] new registers found a chain"
}

# Rewire the scan path behind each chosen flop
set longest 0
dict for {previous names} $after {
    set source [$block findInst $previous]
    set tail_net [[$source findITerm QN] getNet]
    set scan_loads {}
    foreach iterm [$tail_net getITerms] {
        if {![$iterm isOutputSignal] && [eco_scan_load $iterm]} {
            lappend scan_loads $iterm
        }
    }
    if {[llength $scan_loads] != 1 || [llength [$tail_net getBTerms]]} {
        error "ECO: $previous has [llength $scan_loads] scan loads"
    }
    set scan_load [lindex $scan_loads 0]
    $scan_load disconnect
    foreach name $names {
        set flop [$block findInst $name]
        [$flop findITerm SE] connect [[$source findITerm SE] getNet]
        [$flop findITerm SI] connect $tail_net
        set tail_net [[$flop findITerm QN] getNet]
        set longest [expr {max($longest, [lindex [dict get $placed $name] 2])}]
    }
    $scan_load connect $tail_net
}
puts [format "ECO: new registers stitched behind flops at most %.1f um away" [expr {double($longest) / $units}]]

# Write the chain description with the new registers in place
set output {}
set position_shift [dict create]
foreach line $lines {
    if {[string match #* $line]} {
        lappend output $line
        continue
    }
    regexp {^(\d+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> chain position instance clock x y
    if {![dict exists $position_shift $chain]} {
        dict set position_shift $chain 0
    }
    set position [expr {$position + [dict get $position_shift $chain]}]
    lappend output "$chain $position $instance $clock $x $y"
    if {[dict exists $after $instance]} {
        foreach name [dict get $after $instance] {
            set flop [$block findInst $name]
            lassign [$flop getLocation] fx fy
            incr position
            lappend output [format "%s %d %s clk %.3f %.3f" $chain $position $name \
                [expr {double($fx) / $units}] [expr {double($fy) / $units}]]
            dict incr position_shift $chain
        }
    }
}
set handle [open $::env(PPS_ECO_CHAINS_OUT) w]
puts $handle [join $output \n]
close $handle
dict for {chain count} $position_shift {
    if {$count} {
        puts "ECO: chain $chain gains $count registers, now [expr {[llength [dict get $members $chain]] + $count}] flops"
    }
}
# Find the pins where the new registers can miss hold
# A new register follows a flop of its chain that can sit on another clock gate's tree, whose clock
# arrives up to 50 ps earlier, and its QN then reaches the register's SI too soon (run r19's first
# routed try: -11.5 ps at FF from a release-unit flop). The hops into and out of the new registers,
# and their D pins, are timed with the scan ports free, as the shift mode times them.
proc eco_hold_pins {} {
    global new_registers
    set block [ord::get_db_block]
    set pins {}
    foreach name $new_registers {
        set flop [$block findInst $name]
        foreach pin {SI D} {
            lappend pins [get_pins "[$flop getName]/$pin"]
        }
        foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
            if {![$iterm isOutputSignal] && [eco_scan_load $iterm]} {
                lappend pins [get_pins [$iterm getName]]
            }
        }
    }
    return $pins
}

# Buffer each of those pins that misses the margin
# Each gets RVT buffers by the new register, one for each ECO_HOLD_BUFFER_PS that it misses the margin
# by, inside the space that was freed of fill. Returns the number of buffers.
proc eco_hold_buffers {margin stage} {
    global prefix units scan_ports new_registers
    set block [ord::get_db_block]
    unset_case_analysis $scan_ports
    set added 0
    set ends [find_timing_paths -path_delay min -to [eco_hold_pins] -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin]
    foreach path_end $ends {
        set pin [get_property $path_end endpoint]
        set slack [get_property $path_end slack]
        set count [expr {int(ceil(($margin - $slack) / $::env(ECO_HOLD_BUFFER_PS)))}]
        set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[lsearch -exact $new_registers [$load getName]] < 0} {
            set load [sta::sta_to_db_inst [get_cells -of_objects [get_property $path_end startpoint]]]
        }
        lassign [eco_centre $load] x y
        for {set buffer 0} {$buffer < $count} {incr buffer} {
            insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name ${prefix}_hold -net_name ${prefix}_hold_net
        }
        incr added $count
        puts [format "ECO: hold %.1f ps at %s %s, %d buffers" $slack [get_full_name $pin] $stage $count]
    }
    set_case_analysis 0 $scan_ports
    return $added
}

# Legalize the cells that are not locked down, with every start cell locked
proc eco_legalize {movable} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Take up the hold buffers as new cells
proc eco_take_buffers {} {
    global prefix new_cells targets
    set block [ord::get_db_block]
    set movable [dict create]
    foreach inst [$block getInsts] {
        if {[string match ${prefix}_hold* [$inst getName]] && ![dict exists $targets [$inst getName]]} {
            lappend new_cells $inst
            dict set targets [$inst getName] [eco_centre $inst]
            dict set movable [$inst getName] 1
        }
    }
    return $movable
}

# Buffer the short hops before routing
# The hops are timed on placement estimates of every wire.
estimate_parasitics -placement
set count [eco_hold_buffers $::env(ECO_PREROUTE_HOLD_MARGIN) "before routing"]
puts "ECO: $count hold buffers added before routing"
if {$count} {
    eco_legalize [eco_take_buffers]
}
eco_save eco_2_place

# Stop after placement when asked
# A trial of the edits and their placement takes minutes, the patch route most of an hour.
if {[env_var_equals PPS_ECO_STOP place]} {
    puts "ECO: stopped after placement"
    exit
}

# Find the nets whose pins changed or whose cells are new or moved
proc eco_changed_nets {} {
    global nets_before cells_before
    set block [ord::get_db_block]
    set changed [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [eco_net_pins $net]} {
            dict set changed $name $net
        }
    }
    set moved 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match FILLER* [[$inst getMaster] getName]]} {
            continue
        }
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
            continue
        }
        if {[dict exists $cells_before $name]} {
            incr moved
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    if {$moved} {
        error "ECO: $moved start cells moved"
    }
    return $changed
}
set changed [eco_changed_nets]

# Add the nets of the start cells that stand next to a new cell
# A new cell can take a neighbour's pin access, and the router then stops with DRT-1231 on a pin of a
# net that was not touched (run r19's first try, on the SI pin of a register 0.3 um from a mask gate).
# Routing such nets again lets the router find new access. Clock nets keep their wires.
set reach [expr {$units / 2}]
set neighbours 0
foreach inst [$block getInsts] {
    if {[dict exists $targets [$inst getName]] || [string match FILLER* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach cell $new_cells {
        set other [$cell getBBox]
        if {[$box yMin] < [$other yMax] && [$box yMax] > [$other yMin] \
            && [$box xMax] > [$other xMin] - $reach && [$box xMin] < [$other xMax] + $reach} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" \
                    && ![dict exists $changed [$net getName]]} {
                    dict set changed [$net getName] $net
                    incr neighbours
                }
            }
            break
        }
    }
}
puts "ECO: $neighbours nets of neighbouring cells added"
puts "ECO: [dict size $changed] nets to route again"
set all_changed $changed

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
set drc_report $::env(REPORTS_DIR)/5_3_eco_drc.rpt
set route_args [concat [list -output_drc $drc_report] $route_args]

# Route the changed nets again
# Their old wires go, global routing gives them guides, and the patch is routed in detail under the
# route lock, since a detailed route of this block takes 28 to 30 GB and make signoff runs the other
# routes beside this one. The router can stop with DRT-1231 on a pin of an untouched net whose old
# wire now blocks its access, and each such stop destroys the wires on that pin's cell and routes
# again.
set ::route_lock {}
proc eco_route {changed round} {
    global route_args
    set block [ord::get_db_block]
    dict for {name net} $changed {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    # The lock is kept from the first patch route to the session's end: after a route this session
    # holds about 17 GB, and in run r20, waiting for the lock for round 2 beside the final ECO's patch
    # route, it left 0.5 GB of the machine's 47.2 GB free.
    if {$::route_lock eq {} && [env_var_exists_and_non_empty PPS_ROUTE_LOCK]} {
        puts "ECO: waiting for the route lock"
        set ::route_lock [open |[list flock $::env(PPS_ROUTE_LOCK) sh -c {echo locked; exec cat}] r+]
        if {[gets $::route_lock line] < 0 || $line ne "locked"} {
            error "ECO: the route lock $::env(PPS_ROUTE_LOCK) was not taken"
        }
        puts "ECO: route lock taken, until the session ends"
    }

    set_thread_count $::env(ECO_ROUTE_THREADS)
    set route_log $::env(LOG_DIR)/5_3_eco_route_$round.log
    for {set try 1} {1} {incr try} {
        puts "ECO: detailed routing, round $round, try $try"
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

    # Count the router's violations
    set count 0
    set report [open $::env(REPORTS_DIR)/5_3_eco_drc.rpt]
    foreach line [split [read $report] \n] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $report
    puts "FIGURES base_eco round $round drc_violations $count"
}

# Extract a saved database in a session of its own and time this one on it
# Extraction drops the router's patches from the database that it reads (RECT on M2 over vias), and a
# database written after it breaks via enclosures (run r19: 20,158 V1.M2.EN.2 markers at sign-off). A
# child session reads the step's saved database, extracts and writes the SPEF, and this session, whose
# database keeps its patches, reads that SPEF.
proc eco_extract {stage step} {
    global scan_ports
    set spef $::env(OBJECTS_DIR)/5_3_eco.spef
    set script $::env(OBJECTS_DIR)/5_3_eco_extract.tcl
    set handle [open $script w]
    puts $handle [list read_db $::env(RESULTS_DIR)/$step.odb]
    puts $handle "define_process_corner -ext_model_index 0 X"
    puts $handle [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
    puts $handle [list write_spef $spef]
    close $handle
    file delete $spef
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) $script \
        >& $::env(LOG_DIR)/5_3_eco_extract_$stage.log
    if {![file exists $spef]} {
        error "ECO: the extraction of $step.odb wrote no SPEF, see 5_3_eco_extract_$stage.log"
    }
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    foreach name [sta::scenes] {
        set scene [sta::find_scene $name]
        puts [format "FIGURES base_eco %s %s setup_worst_ps %.1f hold_worst_ps %.1f" $stage $name \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    unset_case_analysis $scan_ports
    foreach name [sta::scenes] {
        puts [format "FIGURES base_eco %s %s shift_hold_worst_ps %.1f" $stage $name \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] min]]]
    }
    set_case_analysis 0 $scan_ports
}

eco_route $changed 1
eco_save eco_3_route
eco_extract routed eco_3_route

# Buffer the hops that still miss hold after routing, and route them
# The buffers go by their registers in the space still free of fill, and only their nets and the
# nets of their neighbours are routed again.
global_route -start_incremental
set count [eco_hold_buffers $::env(ECO_HOLD_MARGIN) "after routing"]
puts "ECO: $count hold buffers added after routing"
if {$count} {
    set nets_before [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set nets_before [$net getName] [eco_net_pins $net]
        }
    }
    set cells_before [dict create]
    foreach inst [$block getInsts] {
        dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set movable [eco_take_buffers]
    dict for {name value} $movable {
        dict unset cells_before $name
    }
    eco_legalize $movable
    set changed [eco_changed_nets]
    puts "ECO: [dict size $changed] nets to route again"
    set all_changed [dict merge $all_changed $changed]
    eco_route $changed 2
    eco_save eco_4_route
    eco_extract rerouted eco_4_route
} else {
    global_route -end_incremental
}

# Swap threshold voltage on the paths that the ECO made miss
# The base met every check, so a miss now runs through a changed net. Each round swaps the LVT logic
# cells of the missing paths through those nets to their SLVT twins for setup, and the LVT buffers
# and inverters to their RVT twins for hold where setup keeps the floor. A twin has the same outline
# and pins, so no wire changes. Clock-tree cells and registers keep their threshold.
set touched_pins {}
dict for {name net} $all_changed {
    foreach iterm [$net getITerms] {
        lappend touched_pins [get_pins [$iterm getName]]
    }
}
proc eco_path_cells {path_end} {
    set cells {}
    foreach point [get_property $path_end points] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return $cells
}
proc eco_swappable {inst kinds} {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $master] || [cells_kind [$inst getMaster]] in {flop clock_gate}} {
        return 0
    }
    if {[llength $kinds] && [cells_kind [$inst getMaster]] ni $kinds} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}
proc eco_swap {inst flavour} {
    set twin [string map [list _75t_L _75t_$flavour] [[$inst getMaster] getName]]
    set cells [get_lib_cells -quiet */$twin]
    if {![llength $cells]} {
        return 0
    }
    replace_cell [get_cells [$inst getName]] [lindex $cells 0]
    return 1
}
set swaps_setup 0
set swaps_hold 0
for {set round 1} {$round <= $::env(ECO_HOLD_ROUNDS)} {incr round} {
    set count 0
    foreach path_end [find_timing_paths -through $touched_pins -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $::env(ECO_SETUP_MARGIN)] {
        foreach inst [eco_path_cells $path_end] {
            if {[eco_swappable $inst {}]} {
                incr count [eco_swap $inst SL]
            }
        }
    }
    foreach path_end [find_timing_paths -through $touched_pins -path_delay min -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
        foreach inst [eco_path_cells $path_end] {
            if {![eco_swappable $inst {buffer inverter}]} {
                continue
            }
            set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] \
                slack_max]
            if {$slack eq "INF" || $slack >= $::env(ECO_HOLD_SETUP_FLOOR)} {
                set swapped [eco_swap $inst R]
                incr count $swapped
                incr swaps_hold $swapped
            }
        }
    }
    puts "ECO: repair round $round, $count cells swapped"
    incr swaps_setup [expr {$count}]
    if {!$count} {
        break
    }
}
puts "ECO: [expr {$swaps_setup - $swaps_hold}] cells swapped to SLVT, $swaps_hold to RVT"
foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "FIGURES base_eco repaired %s setup_worst_ps %.1f hold_worst_ps %.1f" $name \
        [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# Put back the fill that the new cells leave room for
# The router saw the freed space empty. Fill goes back under its old name and place wherever no new
# cell stands, and the final stage fills the rest.
set restored 0
foreach record $fill_removed {
    lassign $record name master_name x y orient status
    set master [eco_master $master_name]
    set fx [expr {$x + [$master getWidth]}]
    set fy [expr {$y + [$master getHeight]}]
    set clash 0
    foreach inst $new_cells {
        set box [$inst getBBox]
        if {[$box xMax] > $x && [$box xMin] < $fx && [$box yMax] > $y && [$box yMin] < $fy} {
            set clash 1
            break
        }
    }
    if {$clash} {
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
puts "ECO: [expr {[llength $fill_removed] - $restored}] fill cells left out, $restored put back"
check_placement -verbose

# List the new cells and their places for the layout picture
set handle [open $::env(RESULTS_DIR)/eco_cells.txt w]
puts $handle "# cell master x_min y_min x_max y_max (um), written by base_eco.tcl"
foreach inst $new_cells {
    set box [$inst getBBox]
    puts $handle [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
        [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}
close $handle

# Report the worst paths through the ECO's cells
set eco_pins [get_pins -quiet -of_objects [get_cells "${prefix}_* ${free_prefix}_* directory.u_victim.lookup_hit_q*
    directory.u_victim.free_outside_q*"]]
foreach delay {max min} {
    report_checks -path_delay $delay -through $eco_pins -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
}
eco_save 5_2_eco
