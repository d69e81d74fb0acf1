# Gerenuk-PPS synthesis settings

# Map LVT first
# The first flavour gives the flops, clock gates and clock buffers. SLVT is left to timing repair.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# Read the RTL with slang and synthesize flat
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_MEMORY_MAX_BITS = 8192

# Map at the core period with ABC's area script
# The stock adder map and Yosys's own ABC pass give slow logic at this size, so both are left out.
# On one netlist the area script placed at -70 ps against -150 ps for the speed script, for 6% more
# cell area, and its ABC step takes 2 minutes instead of 5.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = $(shell python3 -c 'print(round($(PPS_CLK_PERIOD_NS) * 1000))')
