# Gerenuk-PPS database checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(PPS_CHECK_DB)
set mode $::env(PPS_CHECK_MODE)
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "CHECK FAIL $message"
    incr failures
}

# Read the mode's constraints and catch names that match nothing
utl::redirectStringBegin
read_sdc $::env(PPS_SDC_[string toupper $mode])
set messages [utl::redirectStringEnd]
foreach line [split $messages \n] {
    if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
        fail "$mode constraints: $line"
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Find unconstrained endpoints
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [utl::redirectStringEnd]
foreach line [split [string trim $messages] \n] {
    if {$line ne ""} {
        fail "$mode check_setup: $line"
    }
}

# Check that every macro is fixed, on the manufacturing grid and inside the core, and overlaps nothing
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "Checked [llength $macros] macros"

# Check that every supply pin is on its net and that the grid reaches every instance
# Cells stand on the rails only after legalization, so a globally placed database has its grid checked alone.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
set grid_scope [expr {$stage eq "3_place" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_scope} message]} {
        fail "grid $net: $message"
    }
}

# Give the verdict
if {$failures} {
    puts "CHECK FAIL $failures problems in $stage, $mode mode"
} else {
    puts "CHECK PASS $stage, $mode mode"
}
