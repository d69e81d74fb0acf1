# Utilization and region density

# Sum the area of a box list that lies inside a box, in square microns
proc density_overlap {box boxes} {
    lassign $box x0 y0 x1 y1
    set area 0.0
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        set width [expr {min($x1, $a1) - max($x0, $a0)}]
        set height [expr {min($y1, $b1) - max($y0, $b0)}]
        if {$width > 0 && $height > 0} {
            set area [expr {$area + $width * $height}]
        }
    }
    return $area
}

# Report the utilization of the core and of named regions
# Utilization is standard-cell area, taps, ties and buffers included, over the core area less the macro
# footprints. A region counts the cells whose centres lie in it. extra adds area to named regions,
# for an estimate of a later revision.
proc density_report {file {regions {}} {extra {}}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}]
    set macro_boxes {}
    set cells {}
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set box [$inst getBBox]
        set microns [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
        if {[$master isBlock]} {
            lappend macro_boxes $microns
            continue
        }
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        lassign $microns x0 y0 x1 y1
        lappend cells [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $area]
    }
    lassign $core_box x0 y0 x1 y1
    set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set macro_area [density_overlap $core_box $macro_boxes]
    set out [open $file w]
    set lines {}
    lappend lines [format "core %.3f x %.3f um, %.1f um2" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $core_area]
    lappend lines [format "macros %.1f um2, free %.1f um2" $macro_area [expr {$core_area - $macro_area}]]
    lappend lines [format "standard cells %d, %.1f um2, utilization %.1f%%" [llength $cells] $cell_area \
        [expr {100 * $cell_area / ($core_area - $macro_area)}]]
    foreach region $regions {
        lassign $region name box
        lassign $box a0 b0 a1 b1
        set free [expr {($a1 - $a0) * ($b1 - $b0) - [density_overlap $box $macro_boxes]}]
        set area 0.0
        foreach cell $cells {
            lassign $cell x y size
            if {$x >= $a0 && $x < $a1 && $y >= $b0 && $y < $b1} {
                set area [expr {$area + $size}]
            }
        }
        set line [format "region %-10s %7.1f um2 free, %7.1f um2 cells, density %5.1f%%" $name $free $area \
            [expr {100 * $area / $free}]]
        if {[dict exists $extra $name]} {
            set more [dict get $extra $name]
            append line [format ", with %.1f um2 more %5.1f%%" $more [expr {100 * ($area + $more) / $free}]]
        }
        lappend lines $line
    }
    foreach line $lines {
        puts $line
        puts $out $line
    }
    close $out
}
