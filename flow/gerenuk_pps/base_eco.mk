# Gerenuk-PPS functional ECO settings

include $(dir $(lastword $(MAKEFILE_LIST)))eco.mk

# Hold on the new scan hops before routing
# The hops are timed on placement estimates, which read their hold 3.8 to 7.0 ps higher than the
# routed extraction did on run r19's first routed try, so the margin before routing is 10 ps. An RVT
# BUFx2 gives about 10 ps at FF on such a hop, and each buffer is counted at 8. Hops that still miss
# ECO_HOLD_MARGIN once routed get buffers of their own and a second patch route.
export ECO_PREROUTE_HOLD_MARGIN = 10
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export ECO_HOLD_BUFFER_PS = 8
