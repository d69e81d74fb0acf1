# Deliberate test bug: clocks without a source
# Both clocks are virtual, so no clock sink sees an edge and clock_tree_report must fail.
create_clock -name clk -period 1176
create_clock -name cfg_clk -period 2352 -waveform {0 1176}
