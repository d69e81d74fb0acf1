#!/bin/sh
# Window power of the standard cells
# Run again under OpenROAD with the arguments in the environment \
exec env PPS_SCRIPT_ARGS="$(printf '%s\n' "$@")" openroad -no_init -no_splash -exit -threads 4 "$0"

if {[catch {
    set arguments [split [string trim $::env(PPS_SCRIPT_ARGS)] \n]
    set action [lindex $arguments 0]
    set database [lindex $arguments 1]
    if {![file exists $database]} {
        error "$database not found"
    }
    read_db $database
    set block [ord::get_db_block]

    # Write the netlist that the bench runs on
    # Tap, fill and decap cells have no function and no pins, so they stay out of it.
    if {$action eq "netlist" && [llength $arguments] == 3} {
        set physical {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
        set physical [lsort -unique $physical]
        puts "idle_power: writing [lindex $arguments 2], leaving out [expr {[llength $physical] ? $physical : "no cells"}]"
        write_verilog -remove_cells $physical [lindex $arguments 2]
        exit 0
    }
    if {$action ne "power" || [llength $arguments] != 7} {
        error "usage: idle_power.tcl netlist DATABASE NETLIST | power DATABASE SDC SPEF|- VCD SCOPE REPORT"
    }
    lassign [lrange $arguments 2 end] sdc spef vcd scope report
    foreach file [list $sdc $vcd {*}[expr {$spef ne "-" ? [list $spef] : {}}]] {
        if {![file exists $file]} {
            error "$file not found"
        }
    }

    # Read the typical corner, as the power check of the sign-off does
    set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
    set libraries {}
    foreach flavour {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
            if {![llength $found]} {
                error "no $group $flavour typical Liberty in $platform/lib/NLDM"
            }
            lappend libraries [lindex [lsort $found] 0]
        }
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [[$inst getMaster] getName]
        }
    }
    foreach master [lsort -unique $macros] {
        lappend libraries $platform/lib/NLDM/$master.lib
    }
    foreach library $libraries {
        read_liberty $library
    }
    puts "idle_power: read [llength $libraries] typical Liberty files"

    # Read constraints and parasitics
    read_sdc $sdc
    if {$spef ne "-"} {
        read_spef $spef
        puts "idle_power: parasitics from $spef"
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        puts "idle_power: parasitics estimated from placement"
    }

    # Annotate the window's activity
    # Nearly every pin must take its activity from the bench, or the window's power means little.
    read_vcd -scope $scope $vcd
    utl::redirectStringBegin
    report_activity_annotation
    set annotation [utl::redirectStringEnd]
    set counts {}
    foreach line [split [string trim $annotation] \n] {
        if {![regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
            error "unparsed annotation line: $line"
        }
        dict set counts $source $count
    }
    set total 0
    dict for {source count} $counts {
        incr total $count
    }
    set unannotated [expr {[dict exists $counts unannotated] ? [dict get $counts unannotated] : 0}]
    if {$total == 0} {
        error "no pins in the annotation report"
    }
    set share [expr {100.0 * ($total - $unannotated) / $total}]
    puts [format "idle_power: activity of %.1f%% of %d pins from %s (%s)" $share $total $vcd $counts]
    if {$share < 95.0} {
        error [format "only %.1f%% of the pins have activity from %s under scope %s" $share $vcd $scope]
    }

    # Report power by group
    report_power -digits 6 -format json > $report
    puts "idle_power: power by group in $report"
} message]} {
    puts "CHECK FAIL idle_power: $message"
    exit 1
}
