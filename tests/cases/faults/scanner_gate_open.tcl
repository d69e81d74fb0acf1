#!/bin/sh
# Deliberate test bug: scanner clock gate held open
# Ties the enable of the scanner's clock gates high in a copy of a built database, so that idle_power must fail.
# Run again under OpenROAD with the arguments in the environment \
exec env PPS_SCRIPT_ARGS="$(printf '%s\n' "$@")" openroad -no_init -no_splash -exit "$0"

set arguments [split [string trim $::env(PPS_SCRIPT_ARGS)] \n]
if {[llength $arguments] != 2} {
    puts "usage: scanner_gate_open.tcl DATABASE FAULT_DATABASE"
    exit 1
}
lassign $arguments database fault_database
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set tie [$db findMaster TIEHIx1_ASAP7_75t_L]

# Give each scanner gate a tie cell of its own beside it
# The flow can clone a gate, and every copy must be opened, or the other copy still closes its part of the tree.
set opened {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match *scanner* $name]} {
        continue
    }
    set index [llength $opened]
    set enable [$inst findITerm ENA]
    $enable disconnect
    set net [odb::dbNet_create $block "fault_scanner_enable_$index"]
    set cell [odb::dbInst_create $block $tie "fault_scanner_tie_$index"]
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm H] connect $net
    $enable connect $net
    lappend opened $name
}
if {![llength $opened]} {
    puts "deliberate test bug: no scanner clock gate in $database"
    exit 1
}
write_db $fault_database
puts "deliberate test bug: [llength $opened] scanner clock gates held open in $fault_database ([join $opened {, }])"
