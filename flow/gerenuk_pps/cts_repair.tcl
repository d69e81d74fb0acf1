# Gerenuk-PPS clock tree repair

source $::env(PPS_FLOW)/lib/cells.tcl
source $::env(PPS_FLOW)/lib/clock.tcl

# Give each SRAM a leaf buffer beside its registers' leaf
clock_macros_attach $::clock_macro_pins
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Bring the leaves of each tree to its latest leaf
clock_leaves_balance clk BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L 10
clock_leaves_balance cfg_clk BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L 10

# Balance the configuration tree to the core tree
clock_balance cfg_clk clk BUFx4_ASAP7_75t_L
global_connect
detailed_placement
estimate_parasitics -placement

# Buffer the scan enable at its pin and repair its tree
# The constraints hold scan_en by case analysis, so the placement's port buffering left it out and
# repair leaves its tree alone, while the clock gates that it reaches have moved to their registers.
# The analysis is lifted until the constraints are read again.
unset_case_analysis [get_ports scan_en]
set scan_port [[ord::get_db_block] findBTerm scan_en]
set scan_pin [[lindex [$scan_port getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$scan_port getNet] getName] \
    -location [list [ord::dbu_to_microns [$scan_pin xMin]] [ord::dbu_to_microns [$scan_pin yMin]]] \
    -buffer_name scan_en_buffer -net_name scan_en_buffered
estimate_parasitics -placement
repair_design_helper
detailed_placement

# Read the constraints against the built tree
# The port budgets now count from the mean clock arrival at the registers. The supply ports are left
# out of the loads while they are read here, since the timing graph exists.
set ::clock_tree_built 1
clock_read_sdc $::env(PPS_SDC_FUNC)
estimate_parasitics -placement
clock_timing_report cts_built

# Clock the registers of late inputs later, within the port-register skew limit
# Only the 950 MHz grade sets PPS_PORT_SKEW_PS, 5% of its period. In run r22 the fetch ports' queue
# registers were clocked 65 ps before the port budgets' reference register. A margin of 15 ps is kept
# under the limit and on the paths that the moved registers start, for the routes to come.
if {[env_var_exists_and_non_empty PPS_PORT_SKEW_PS]} {
    clock_port_inputs_delay clk BUFx4_ASAP7_75t_L $::env(PPS_PORT_SKEW_PS) 15
    global_connect
    detailed_placement
    estimate_parasitics -placement
    clock_timing_report cts_port_clock
}

# Repair setup and hold at both corners
repair_timing_helper

# Repair hold on the scan paths
# Shift mode times scan_en and scan_in against the same tree, but the functional constraints hold
# both by case analysis, so the analysis is lifted for one hold pass. Their setup in this mode has no
# meaning, and every other path already has its margin.
unset_case_analysis [get_ports {scan_en scan_in[*]}]
repair_timing -hold -allow_setup_violations -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_case_analysis 0 [get_ports {scan_en scan_in[*]}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock_timing_report cts
