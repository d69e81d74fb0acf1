# Gerenuk-PPS global routing repair and report

source $::env(PPS_FLOW)/lib/clock.tcl

# Repair hold on the scan paths on the global routes
# The stock repair keeps the functional case analysis, which hides scan_en and scan_in. Lifting it
# for one hold pass gives their paths the same margin as the rest. The 950 MHz grade skips the repairs
# at global route (PPS_GRT_REPAIR = 0 in route.mk) and leaves hold to its ECO.
if {![env_var_equals PPS_GRT_REPAIR 0]} {
    global_route -start_incremental
    unset_case_analysis [get_ports {scan_en scan_in[*]}]
    repair_timing -hold -allow_setup_violations -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    set_case_analysis 0 [get_ports {scan_en scan_in[*]}]
    detailed_placement
    global_route -end_incremental
}
estimate_parasitics -global_routing

# Report timing on the global routes
clock_timing_report grt
