# Gerenuk-PPS synthesis cell count

source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
source $::env(PPS_FLOW)/lib/cells.tcl

# Count cells by kind and flops by unit
cells_report [ord::get_db_block] $::env(REPORTS_DIR)/1_synth_cells.rpt
