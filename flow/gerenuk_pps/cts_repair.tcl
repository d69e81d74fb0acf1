# Gerenuk-PPS clock tree repair

source $::env(PPS_FLOW)/lib/cells.tcl
source $::env(PPS_FLOW)/lib/clock.tcl

# Hang the SRAM clock pins on the register tree
clock_macros_attach $::clock_macro_pins

# Read the constraints against the built tree
# The port budgets now count from the mean clock arrival at the registers. A delay added later at the
# root of one clock moves all its registers alike, so the register nearest the mean stays the same.
# OpenSTA crashes on a load on a supply port once its timing graph exists, and the constraints load
# every port, so the supply ports are left out while they are read here.
set ::clock_tree_built 1
rename ::set_load ::clock_stock_set_load
proc ::set_load {args} {
    set signals {}
    foreach port [lindex $args end] {
        if {[get_property $port direction] ni {power ground}} {
            lappend signals $port
        }
    }
    ::clock_stock_set_load {*}[lrange $args 0 end-1] $signals
}
read_sdc $::env(PPS_SDC_FUNC)
rename ::set_load {}
rename ::clock_stock_set_load ::set_load
estimate_parasitics -placement

# Balance the configuration tree to the core tree
clock_balance cfg_clk clk BUFx4_ASAP7_75t_L
clock_timing_report cts_built

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
clock_timing_report cts
