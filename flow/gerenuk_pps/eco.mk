# Gerenuk-PPS timing ECO settings

include $(dir $(lastword $(MAKEFILE_LIST)))route.mk

# Repair the routed database with small margins
# The ECO times the extracted wires, so only a few ps are kept for the wires that it routes anew. The
# shift mode's own constraints read the scan_en paths 2.5 ps worse than the ECO's lifted case analysis
# did on run r11 (-2.6 against -0.1 ps at FF), so shift hold keeps 8 ps.
export ECO_SETUP_MARGIN = 3
export ECO_HOLD_MARGIN = 4
export ECO_SHIFT_HOLD_MARGIN = 8

# Swap LVT buffers and inverters on hold paths for their RVT twins
# Only cells with at least this much setup slack through them are swapped, in at most this many rounds.
# On run r11's routed database, 27 swaps took func hold from -0.1 to +2.5 ps and the scan_en paths from
# +0.5 to +12.0 ps at FF, with setup unchanged at +7.9 ps.
export ECO_HOLD_SETUP_FLOOR = 15
export ECO_HOLD_ROUNDS = 4
export ECO_HOLD_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Route the patch on 12 threads, as the routing step does
# Every other step of the ECO runs on the 4 threads of NUM_CORES. Run r15's patch route took 44 min on
# 8 threads (28.6 GB), most of the ECO's 75 min.
export ECO_ROUTE_THREADS = 12

# Give detailed routing this many tries when a pin loses its access
export ECO_ROUTE_TRIES = 4

# Repair what the swaps leave with new cells and wires
# After the swaps, buffering and sizing fix the slew, setup and hold misses that remain, and the
# touched nets are routed again in detail. Run r15's final revision left 20 pins over the slew limit
# on one high-fanout net and hold at -2.1 ps after its swaps.
export ECO_ROUTED_REPAIR = 1

# Swap the drivers of pins over the slew limit for their SLVT twins
# The limit is the library's max_transition and the sign-off's at SS. The ECO reads the same extraction
# as the sign-off and swaps touch no wire, so its slews are the sign-off's (run r13: 343.38 ps here,
# 343.4 ps at sign-off on the one pin over), and no margin is kept.
export ECO_SLEW_LIMIT = 320
export ECO_SLEW_MARGIN = 0

# Split a net that is still over the slew limit after repair_design with this buffer, halfway along
export ECO_SLEW_BUFFER = BUFx6f_ASAP7_75t_L
