# Gerenuk-PPS functional mode

# Define core and configuration clocks
# clk runs at the variant's period (1176 ps for the base and final, 1052 ps for the 950 MHz grade), and
# cfg_clk at half its rate, rising with every other clk edge.
source [file join [file dirname [info script]] gerenuk_pps.period.sdc]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period [expr {2 * $core_period}] -waveform [list 0 $core_period] [get_ports cfg_clk]

# Hold scan shift off
# Functional operation keeps scan_en low, so every flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Hold the chain inputs
# With scan_en low no flop takes SI, but the timer keeps the SI check of a scan flop whatever SE holds.
# Nothing drives chain data in functional operation, so scan_in is held by case analysis as well.
set_case_analysis 0 [get_ports {scan_in[*]}]

# Add uncertainty, derates, port loads and port budgets
source [file join [file dirname [info script]] gerenuk_pps.common.sdc]

# Scan outputs
# No one samples scan_out in functional operation, so the path from the last flop of each chain is not timed.
set_false_path -to [get_ports {scan_out[*]}]
