# Gerenuk-PPS scan chains

source $::env(PPS_FLOW)/lib/scan.tcl

# Stitch chain 0 on cfg_clk and chains 1 to 15 on clk
scan_stitch {cfg_clk {0} clk {1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} scan_in scan_out \
    {BUFx2_ASAP7_75t_L A Y} $::env(RESULTS_DIR)/scan_chains.txt

# Connect the port, repair and scan cells to the supplies
source $::env(PPS_FLOW)/lib/supplies.tcl
