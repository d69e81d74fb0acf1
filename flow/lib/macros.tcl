# Macro placement on tracks

# List the instances of a macro master in the order of their names
proc macro_instances {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {![llength $found]} {
        error "no instance of $master_name"
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc macro_width {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
    return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Find a track of a layer that crosses a span, in database units
proc macro_track_in {layer_name axis low high} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    foreach track $tracks {
        if {$track >= $low && $track <= $high} {
            return $track
        }
    }
    return ""
}

# Give the span of the first signal pin of a master along one axis, after orientation
proc macro_pin_span {inst orient axis origin} {
    set master [$inst getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        if {$axis eq "y"} {
            return [list [expr {$origin + [$box yMin]}] [expr {$origin + [$box yMax]}] [[$box getTechLayer] getName]]
        }
        if {$orient eq "MY"} {
            return [list [expr {$origin + [$master getWidth] - [$box xMax]}] \
                [expr {$origin + [$master getWidth] - [$box xMin]}] [[$box getTechLayer] getName]]
        }
        return [list [expr {$origin + [$box xMin]}] [expr {$origin + [$box xMax]}] [[$box getTechLayer] getName]]
    }
}

# Place a macro at or just east and south of a point, with its pins on tracks
# Its pins then lie on the horizontal tracks of their layer and are crossed by a track of the layer above.
# Returns the x that was used, in microns.
proc macro_place {inst x_um y_um orient} {
    set x [ord::microns_to_dbu $x_um]
    set y [ord::microns_to_dbu $y_um]
    set tech [[ord::get_db] getTech]
    for {set shift 0} {$shift < 1000} {incr shift} {
        lassign [macro_pin_span $inst $orient y [expr {$y - $shift}]] low high layer
        set track [macro_track_in $layer y $low $high]
        if {$track ne "" && $track == ($low + $high) / 2} {
            break
        }
    }
    set y [expr {$y - $shift}]
    set above [[[$tech findLayer $layer] getUpperLayer] getUpperLayer]
    for {set shift 0} {$shift < 1000} {incr shift} {
        lassign [macro_pin_span $inst $orient x [expr {$x + $shift}]] low high
        if {[macro_track_in [$above getName] x $low $high] ne ""} {
            break
        }
    }
    set x [expr {$x + $shift}]
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    return [ord::dbu_to_microns $x]
}

# Print every macro with its place and halo to its neighbours
proc macro_report {} {
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        puts [format "Macro %-40s %-20s %-3s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] \
            [[$inst getMaster] getName] [$inst getOrient] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}
