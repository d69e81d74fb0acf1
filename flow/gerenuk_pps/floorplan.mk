# Gerenuk-PPS floorplan settings

# Build the grid from the block's own strategy
export PDN_TCL = $(PPS_BLOCK)/pdn.tcl

# Keep rows this far from every macro edge
export MACRO_ROWS_HALO_X = 1.62
export MACRO_ROWS_HALO_Y = 1.08
