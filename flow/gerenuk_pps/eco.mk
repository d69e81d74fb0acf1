# Gerenuk-PPS timing ECO settings

include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# Repair the routed database with small margins
# The ECO times the extracted wires, so only a few ps are kept for the wires that it routes anew.
export ECO_SETUP_MARGIN = 3
export ECO_HOLD_MARGIN = 4

# Route the patch on 8 threads
# Every other step of the ECO runs on the 4 threads of NUM_CORES.
export ECO_ROUTE_THREADS = 8

# Give detailed routing this many tries when a pin loses its access
export ECO_ROUTE_TRIES = 4

# Leave out the repair that needs new wires
# Hold repair adds buffers, whose detailed routing takes about as long as the first route (pin access
# for every cell, 20 minutes or more). The first full pass keeps to threshold swaps, and the hold
# misses that remain stand in the pending list of the sign-off.
export ECO_ROUTED_REPAIR = 0
