# Gerenuk-PPS routing settings

include $(dir $(lastword $(MAKEFILE_LIST)))cts.mk

# Route signals on M2 to M7 and clocks on M4 to M7
# M8 and M9 carry only the supply straps.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Repair on the global routes with margins for the extracted wires
# On the first routed database, extraction took 2 ps of setup and 12 ps of hold (SRAM inputs at the
# fast corner) from the figures on the global routes. On run r11 a 15 ps hold margin left -0.1 ps in
# func and -2.6 ps in shift at the fast corner at sign-off, but most of the repair's 49 minutes went
# on scan-in pins that only the shift mode uses, and 25 ps found 9,104 endpoints and would have taken
# over two hours. So the margin here is 10 ps, and the ECO mends what extraction takes after it. The
# slew margin covers r11's three pins at 331 to 347 ps against the 320 ps limit, on a net that the
# repair at global route judged within the limit.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 15

# Set the layers and their adjustments just before global routing
# The placer would read adjustments made earlier and inflate the cells.
export PRE_GLOBAL_ROUTE_TCL = $(PPS_BLOCK)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PPS_BLOCK)/route_global.tcl

# Repair antennas after global and detailed routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Insert decap before detailed routing
# Decap cells that go in after routing can break spacing to the wires around them.
export PRE_DETAIL_ROUTE_TCL = $(PPS_BLOCK)/route_decap.tcl

# Skip the repairs at global route in the 950 MHz grade
# In run r24 the stock hold repair on the global routes stalled at -20.7 ps for over 900 iterations,
# inserting a buffer in each without a gain, at the scan input of a port queue register. The clock
# trees' repair had left setup at -3.8 ps and hold met, so the grade goes to detailed routing from
# there, and its ECO repairs setup and hold on the extracted routes.
ifeq ($(FLOW_VARIANT),final_950)
export SKIP_INCREMENTAL_REPAIR = 1
export PPS_GRT_REPAIR = 0
endif
