# Gerenuk-PPS constraints of both modes

# Propagate the built tree
# The flow reads the mode file again after clock tree synthesis with ::clock_tree_built set to 1.
# From then on every clock is propagated and the port budgets below count from the tree's mean arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Set clock uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Widen uncertainty between the clocks
# The rising edges of clk and cfg_clk may be 20 ps apart at the pins, so paths between them carry 20 ps more.
set_clock_uncertainty -setup 55 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 55 -from [get_clocks cfg_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 28 -from [get_clocks clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 28 -from [get_clocks cfg_clk] -to [get_clocks clk]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM macros
# The kit has typical views only for both macros, so their own delays carry 10% at every corner.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

# L2 read master, north edge
set_input_delay {*}$core_clock -max 600 [get_ports -filter "direction == input" m_axi_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" m_axi_*]
set_output_delay {*}$core_clock -max 600 [get_ports -filter "direction == output" m_axi_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" m_axi_*]

# Fetch ports, south edge
set_input_delay {*}$core_clock -max 470 [get_ports -filter "direction == input" fp*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" fp*]
set_output_delay {*}$core_clock -max 470 [get_ports -filter "direction == output" fp*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" fp*]

# Renderer, east edge
set_input_delay {*}$core_clock -max 530 [get_ports -filter "direction == input" ren_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" ren_*]
set_output_delay {*}$core_clock -max 530 [get_ports -filter "direction == output" ren_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" ren_*]

# Configuration port and interrupt, west edge
set_input_delay {*}$config_clock -max 1200 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$config_clock -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$config_clock -max 1200 [get_ports {s_axil_* irq} -filter "direction == output"]
set_output_delay {*}$config_clock -min 0 [get_ports {s_axil_* irq} -filter "direction == output"]

# Resets, west edge
set_input_delay {*}$core_clock -max 1200 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$config_clock -max 1200 [get_ports cfg_rst_n]
set_input_delay {*}$config_clock -min 0 [get_ports cfg_rst_n]

# Bound the asynchronous resets
# Both resets are asynchronous at the pins and enter two-flop synchronizers of their own clock.
# Their paths to the first stage are bounded rather than timed, and a hold check has no meaning there.
# The bound includes the 1200 ps outside the block and leaves one functional clk period inside, in
# both modes.
set_max_delay -ignore_clock_latency [expr {1200 + $core_period}] -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Scan ports, west edge
# Chain 0 holds the cfg_clk registers and chains 1 to 15 the clk registers.
set_input_delay {*}$core_clock -max 1200 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$config_clock -max 1200 [get_ports {scan_in[0]}]
set_input_delay {*}$config_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$config_clock -max 1200 [get_ports {scan_out[0]}]
set_output_delay {*}$config_clock -min 0 [get_ports {scan_out[0]}]
for {set chain 1} {$chain < 16} {incr chain} {
    set_input_delay {*}$core_clock -max 1200 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$core_clock -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core_clock -max 1200 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core_clock -min 0 [get_ports "scan_out\[$chain\]"]
}
