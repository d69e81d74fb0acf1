# Clock tree report

source $::env(SCRIPTS_DIR)/load.tcl
set clock_corner $::env(CORNERS)
set mode $::env(PPS_CLOCK_MODE)
set spef $::env(PPS_CLOCK_SPEF)
puts "clock_tree_report: $clock_corner corner, $mode mode"

# Give a sink's latency for each clock that reaches it, in ps
# The latency of the rising source edge is taken midway between its early and late arrival, as for the
# port budgets, so that the 5% derates cancel.
proc sink_latencies {pin} {
    set vertex [lindex [$pin vertices] 0]
    set arrivals {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
                continue
            }
            set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
            dict lappend arrivals $clock [sta::time_sta_ui $time]
        }
        $paths finish
    }
    set latencies {}
    dict for {clock times} $arrivals {
        dict set latencies $clock [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    }
    return $latencies
}

# Print the spread of some latencies
proc spread_line {clock kind values} {
    global clock_corner mode
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "CLOCK %-7s %-5s %-7s %-9s sinks %5d  min %6.1f  max %6.1f  mean %6.1f  skew %5.1f ps" \
        $clock_corner $mode $clock $kind [llength $values] $low $high $mean [expr {$high - $low}]]
}

if {[catch {
    # Read the routed block with its parasitics at one corner
    source $::env(PLATFORM_TCL)
    source $::env(PPS_BLOCK)/views_liberty.tcl
    read_db $::env(RESULTS_DIR)/6_final.odb
    read_spef $spef
    puts "clock_tree_report: read [file tail $spef]"

    # Read the mode's constraints on the built tree
    set ::clock_tree_built 1
    read_sdc $::env(PPS_SDC_[string toupper $mode])
    sta::worst_slack_cmd max

    # Collect the register, SRAM and clock-gate clock pins
    set macros {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend macros [$master getName]
            }
        }
    }
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ni $macros} {
            lappend sinks [list $pin flops]
        }
    }
    set srams {}
    foreach name $macros {
        lappend srams {*}[get_cells -quiet -filter "ref_name == $name" *]
    }
    foreach {kind cells} [list srams $srams gates [get_cells -quiet -filter "ref_name =~ ICG*" *]] {
        foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
            if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
                lappend sinks [list $pin $kind]
            }
        }
    }
    if {![llength $sinks]} {
        error "no clock sinks in $mode mode at the $clock_corner corner"
    }
    puts "clock_tree_report: [llength $sinks] sinks"

    # Read the latency at every sink
    set latencies {}
    set unclocked {}
    foreach sink $sinks {
        lassign $sink pin kind
        set found [sink_latencies $pin]
        if {![dict size $found]} {
            lappend unclocked [get_full_name $pin]
        }
        dict for {clock latency} $found {
            dict lappend latencies $clock $kind $latency
        }
    }
    if {[llength $unclocked]} {
        error "[llength $unclocked] sinks see no clock edge, first [lindex $unclocked 0]"
    }

    # Print each tree by kind of sink, then its registers and SRAMs together
    set summary {}
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        if {![dict exists $latencies $clock]} {
            error "clock $clock reaches no sink in $mode mode at the $clock_corner corner"
        }
        set kinds {}
        foreach {kind latency} [dict get $latencies $clock] {
            dict lappend kinds $kind $latency
        }
        if {![dict exists $kinds flops]} {
            error "clock $clock reaches no flop in $mode mode at the $clock_corner corner"
        }
        foreach kind {flops srams gates} {
            if {[dict exists $kinds $kind]} {
                spread_line $clock $kind [dict get $kinds $kind]
            }
        }
        set registers [dict get $kinds flops]
        if {[dict exists $kinds srams]} {
            lappend registers {*}[dict get $kinds srams]
        }
        spread_line $clock registers $registers
        lappend summary "$clock [expr {[llength [dict get $latencies $clock]] / 2}] sinks"
    }
} message]} {
    puts "CHECK FAIL clock_tree_report: $clock_corner $mode: $message"
    exit 1
}
puts "CHECK PASS clock_tree_report: $clock_corner $mode: [join $summary {, }]"
