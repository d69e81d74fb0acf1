# Gerenuk-PPS final settings

include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# Fill the rows with plain filler of each flavour
# Decap went in before detailed routing. The filler placer fills beside each flavour with that
# flavour's filler, and the ECO's hold swaps bring RVT cells. The platform appends every fill and decap
# cell of the second flavour to the list, so the list is set with override.
override export FILL_CELLS = $(foreach flavour,L SL R,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))

# Give the supply straps on M8 and M9 their resistance for the drop analysis of the final report
export PRE_FINAL_REPORT_TCL = $(PPS_BLOCK)/route_straps.tcl
export POST_FINAL_REPORT_TCL = $(PPS_BLOCK)/final_report.tcl

# Stream the RVT cells of the ECO's hold swaps
# The GDS writer places each cell from the LEF list, so the RVT LEF must be on it as well as the layout.
# Without it, the RVT cells of run r12 were left out of the GDS without an error.
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Stream the SRAMs as empty cells
# Neither SRAM macro has a GDS.
export GDS_ALLOW_EMPTY = fake.*
