# Gerenuk-PPS final report

source $::env(PPS_FLOW)/lib/clock.tcl

# Read the extracted parasitics into each corner
# The stock report reads them once, which leaves the fast corner a few ps off.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
clock_timing_report final
