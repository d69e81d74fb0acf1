# Placement regions

# List the instances that some input ports reach before the first registers, and those registers
# The cone is traced forward through combinational cells only, so the registers' own fanout and the
# clock tree are left out. Needs cells_kind (flow/lib/cells.tcl).
proc regions_input_cone {port_pattern} {
    set block [ord::get_db_block]
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[string match $port_pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $seen $name]} {
                continue
            }
            set kind [cells_kind [$inst getMaster]]
            if {$kind in {macro tap tie clock_gate}} {
                continue
            }
            dict set seen $name $inst
            if {$kind eq "flop"} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [dict values $seen]
}

# Give the standard-cell area of some instances, in um2
proc regions_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# Fence instances in a box, in um
# The region is exclusive: its members stay inside, and other cells stay out.
proc regions_fence {name insts box} {
    set block [ord::get_db_block]
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    return $region
}
