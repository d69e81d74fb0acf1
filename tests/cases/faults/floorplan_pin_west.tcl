#!/bin/sh
# Deliberate test bug: L2 pin on the west edge
# Moves the m_axi_arvalid pin of a built database to the west edge, so that check_floorplan must fail.
# Run again under OpenROAD with the arguments in the environment \
exec env PPS_SCRIPT_ARGS="$(printf '%s\n' "$@")" openroad -no_init -no_splash -exit "$0"

set database [lindex [split [string trim $::env(PPS_SCRIPT_ARGS)] \n] 0]
read_db $database

# Move the pin
set die [[ord::get_db_block] getDieArea]
set middle [ord::dbu_to_microns [expr {([$die yMin] + [$die yMax]) / 2}]]
place_pin -pin_name m_axi_arvalid -layer M4 -location [list 0 $middle] -pin_size {0.2 0.024} -force_to_die_boundary
write_db $database
puts "deliberate test bug: m_axi_arvalid moved to the west edge of $database"
