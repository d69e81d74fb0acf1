# Gerenuk-PPS clock tree preparation

source $::env(PPS_FLOW)/lib/cells.tcl
source $::env(PPS_FLOW)/lib/clock.tcl

# Estimate clock wires on M5
# The platform's clock estimate assumes 51 ohm/um, while the trunks route on M5 at 19 ohm/um.
set_wire_rc -clock -layer M5

# Move each clock gate to its registers
clock_gates_place

# Take the SRAMs off the tree builder
# The builder gives macros a tree of their own that clocks them well before their registers.
# Their clock pins are hung on the register tree once it is built.
set ::clock_macro_pins [clock_macros_detach]
