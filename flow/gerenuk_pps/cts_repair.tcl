# Gerenuk-PPS clock tree repair

source $::env(PPS_FLOW)/lib/cells.tcl
source $::env(PPS_FLOW)/lib/clock.tcl

# Hang the SRAM clock pins on the register tree
clock_macros_attach $::clock_macro_pins

# Balance the configuration tree to the core tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_balance cfg_clk clk BUFx4_ASAP7_75t_L

# Read the constraints against the built tree
# The port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(PPS_SDC_FUNC)
estimate_parasitics -placement
clock_timing_report cts_built

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock_timing_report cts
