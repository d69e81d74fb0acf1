# Cell counts

# Sort a master into a kind by its Liberty cell and LEF class
proc cells_kind {master} {
    global cells_kinds
    set name [$master getName]
    if {[info exists cells_kinds($name)]} {
        return $cells_kinds($name)
    }
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
        set kind tap
    } elseif {[string match TIE* $name]} {
        set kind tie
    } elseif {[string match ICG* $name]} {
        set kind clock_gate
    } elseif {[$master isSequential]} {
        set kind flop
    } elseif {$cell ne "" && [get_property $cell is_buffer]} {
        set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_inverter]} {
        set kind inverter
    } else {
        set kind logic
    }
    set cells_kinds($name) $kind
    return $kind
}

# Count cells by kind, threshold flavour and unit
# A flop's unit is the first part of its hierarchical name, which synthesis keeps for registers only.
# Flops of the top level and the few that synthesis names itself count as top.
proc cells_report {block file} {
    set count {}
    set area {}
    set flavours {}
    set units {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [cells_kind $master]
        dict incr count $kind
        dict set area $kind [expr {[dict exists $area $kind] ? [dict get $area $kind] : 0.0}]
        dict set area $kind [expr {[dict get $area $kind] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
            dict incr flavours $flavour
        }
        if {$kind eq "flop"} {
            set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
            dict incr units [expr {[regexp {\$|^_[0-9]+_$} $unit] ? "top" : $unit}]
        }
    }
    set total 0
    foreach kind [dict keys $count] {
        if {$kind ni {macro tap}} {
            incr total [dict get $count $kind]
        }
    }
    set without 0
    foreach kind [dict keys $count] {
        if {$kind ni {macro tap buffer tie}} {
            incr without [dict get $count $kind]
        }
    }
    set lines [list "cells $total (macros and taps aside)" "cells without buffers and ties $without"]
    foreach kind [lsort [dict keys $count]] {
        lappend lines [format "  %-10s %7d %10.1f um2" $kind [dict get $count $kind] [dict get $area $kind]]
    }
    set standard 0
    dict for {flavour number} $flavours {
        incr standard $number
    }
    dict for {flavour number} $flavours {
        lappend lines [format "  flavour %-5s %7d %5.1f%%" $flavour $number [expr {100.0 * $number / $standard}]]
    }
    foreach unit [lsort [dict keys $units]] {
        lappend lines [format "  flops in %-20s %6d" $unit [dict get $units $unit]]
    }
    set out [open $file w]
    foreach line $lines {
        puts $line
        puts $out $line
    }
    close $out
}
