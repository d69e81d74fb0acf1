# Pin placement on tracks

# Find the track coordinates that cross an edge, in database units
# North and south pins sit on tracks of a vertical layer, east and west pins on a horizontal one.
proc pin_edge_tracks {edge layer_name} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set die [$block getDieArea]
    if {$edge in {north south}} {
        set tracks [$grid getGridX]
        set low [$die xMin]
        set high [$die xMax]
    } else {
        set tracks [$grid getGridY]
        set low [$die yMin]
        set high [$die yMax]
    }
    set inside {}
    foreach track $tracks {
        if {$track > $low && $track < $high} {
            lappend inside $track
        }
    }
    return $inside
}

# Place one pin on the free track nearest to a coordinate along its edge
# Tracks already taken on that edge are skipped, so pins never share a track.
proc pin_place_near {port edge layer_name target_um} {
    global pin_tracks_taken pin_tracks
    set block [ord::get_db_block]
    if {![info exists pin_tracks($edge)]} {
        set pin_tracks($edge) [pin_edge_tracks $edge $layer_name]
    }
    set tracks $pin_tracks($edge)
    set target [ord::microns_to_dbu $target_um]
    set best ""
    foreach track $tracks {
        if {[info exists pin_tracks_taken($edge,$track)]} {
            continue
        }
        if {$best eq "" || abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    if {$best eq ""} {
        error "no free track on the $edge edge for $port"
    }
    set pin_tracks_taken($edge,$best) $port
    set die [$block getDieArea]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set width [ord::dbu_to_microns [$layer getWidth]]
    set length 0.2
    set along [ord::dbu_to_microns $best]
    switch $edge {
        north {
            set location [list $along [ord::dbu_to_microns [$die yMax]]]
            set size [list $width $length]
        }
        south {
            set location [list $along [ord::dbu_to_microns [$die yMin]]]
            set size [list $width $length]
        }
        east {
            set location [list [ord::dbu_to_microns [$die xMax]] $along]
            set size [list $length $width]
        }
        west {
            set location [list [ord::dbu_to_microns [$die xMin]] $along]
            set size [list $length $width]
        }
    }
    place_pin -pin_name $port -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
}

# Spread pins evenly between two coordinates along an edge, in the order given
proc pin_place_row {ports edge layer_name from_um to_um} {
    set count [llength $ports]
    set step [expr {($to_um - $from_um) / $count}]
    set index 0
    foreach port $ports {
        pin_place_near $port $edge $layer_name [expr {$from_um + ($index + 0.5) * $step}]
        incr index
    }
}

# List the ports that match patterns, buses kept together in bit order
proc pin_ports {patterns} {
    set block [ord::get_db_block]
    set names {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}
