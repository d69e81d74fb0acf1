# Gerenuk-PPS scan shift mode

# Define shift clocks
# Both clocks run at 100 MHz and rise together in shift. scan_en is high there, but it is left free:
# a case analysis of 1 on a clock gate's SE makes the timer pass no clock edge through the gate.
# Timing both SI and D at the shift period covers shift and capture alike.
source [file join [file dirname [info script]] gerenuk_pps.period.sdc]
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Add uncertainty, derates, port loads and port budgets
source [file join [file dirname [info script]] gerenuk_pps.common.sdc]
