# Liberty of the view corners

# Derive the typical list from the slow one
# The flow itself times only the slow and fast corners. Every slow library of the kit has a typical twin
# whose name holds TT for SS, and the SRAM views are typical already, so they stay as they are.
if {"typical" in $::env(CORNERS)} {
    set ::env(TYPICAL_LIB_FILES) [string map {_SS_ _TT_} $::env(SLOW_LIB_FILES)]
}

# Read the libraries of each corner
source $::env(SCRIPTS_DIR)/read_liberty.tcl
