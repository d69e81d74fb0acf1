# Gerenuk-PPS floorplan settings

# Build the grid from the block's own strategy
export PDN_TCL = $(PPS_BLOCK)/pdn.tcl

# Keep rows this far from every macro edge
export MACRO_ROWS_HALO_X = 1.62
export MACRO_ROWS_HALO_Y = 1.08

# Fence the fetch ports' input cones at their pins in the 950 MHz grade
# The revisions at 850 MHz leave them to the placer, as released.
ifeq ($(FLOW_VARIANT),final_950)
export PPS_PORT_REGIONS = 1
endif
