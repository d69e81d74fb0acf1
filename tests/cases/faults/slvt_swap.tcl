#!/bin/sh
# Deliberate test bug: too many SLVT cells
# Swaps every LVT logic cell of a built database to its SLVT twin, so that slvt_share must fail.
# Run again under OpenROAD with the arguments in the environment \
exec env PPS_SCRIPT_ARGS="$(printf '%s\n' "$@")" openroad -no_init -no_splash -exit "$0"

set database [lindex [split [string trim $::env(PPS_SCRIPT_ARGS)] \n] 0]
read_db $database
set db [ord::get_db]

# Swap the masters
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || ![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
        continue
    }
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
write_db $database
puts "deliberate test bug: $swapped cells swapped to SLVT in $database"
