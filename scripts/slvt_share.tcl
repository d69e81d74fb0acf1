#!/bin/sh
# SLVT share
# Run again under OpenROAD with the arguments in the environment \
exec env PPS_SCRIPT_ARGS="$(printf '%s\n' "$@")" openroad -no_init -no_splash -exit -threads 4 "$0"

set limit 35.0

if {[catch {
    set arguments [split [string trim $::env(PPS_SCRIPT_ARGS)] \n]
    if {[llength $arguments] != 1} {
        error "usage: slvt_share.tcl DATABASE"
    }
    set database [lindex $arguments 0]
    if {![file exists $database]} {
        error "$database not found"
    }
    puts "slvt_share: reading $database"
    read_db $database
    set block [ord::get_db_block]

    # Count standard cells by threshold flavour
    # Fill, decap and tap cells carry no logic and are left out. Every other cell must name its flavour.
    set flavours {}
    set left_out {}
    set total 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            continue
        }
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
            dict incr left_out [lindex [split $name _] 0]
            continue
        }
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
            error "cell [$inst getName] has master $name of no known flavour"
        }
        dict incr flavours $flavour
        incr total
    }
    if {$total == 0} {
        error "no standard cells in $database"
    }
    puts "slvt_share: left out [expr {[llength $left_out] ? $left_out : "nothing"}]"
    foreach flavour {R L SL} {
        set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
        puts [format "slvt_share: %-2s %7d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
    }
    set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
    set share [expr {100.0 * $slvt / $total}]
} message]} {
    puts "CHECK FAIL slvt_share: $message"
    exit 1
}

if {$share > $limit} {
    puts [format "CHECK FAIL slvt_share: %.1f%% of %d standard cells are SLVT, over %.0f%%" $share $total $limit]
    exit 1
}
puts [format "CHECK PASS slvt_share: %.1f%% of %d standard cells are SLVT (limit %.0f%%, fill, decap and taps left out)" $share $total $limit]
