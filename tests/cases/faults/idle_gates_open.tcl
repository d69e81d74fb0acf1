#!/bin/sh
# Deliberate test bug: clock gates held open
# Ties the enable of every clock gate of a built database high, so that idle_power must fail.
# Run again under OpenROAD with the arguments in the environment \
exec env PPS_SCRIPT_ARGS="$(printf '%s\n' "$@")" openroad -no_init -no_splash -exit "$0"

set database [lindex [split [string trim $::env(PPS_SCRIPT_ARGS)] \n] 0]
read_db $database
set db [ord::get_db]
set block [ord::get_db_block]
set tie [$db findMaster TIEHIx1_ASAP7_75t_L]

# Give each gate a tie cell of its own beside it
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm ENA]
    $enable disconnect
    set net [odb::dbNet_create $block "fault_enable_$opened"]
    set cell [odb::dbInst_create $block $tie "fault_tie_$opened"]
    $cell setLocation {*}[$inst getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm H] connect $net
    $enable connect $net
    incr opened
}
write_db $database
puts "deliberate test bug: $opened clock gates held open in $database"
