# Gerenuk-PPS global routing report

source $::env(PPS_FLOW)/lib/clock.tcl

# Report timing on the global routes
clock_timing_report grt
