# Gerenuk-PPS placement settings

# Place for timing and routability
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Stitch the scan chains once the flops are placed
export POST_GLOBAL_PLACE_TCL = $(PPS_BLOCK)/scan.tcl

# Skip the stock metrics
# place_report.tcl reports timing, density and congestion in a session of its own.
export SKIP_REPORT_METRICS = 1

# Repair the scan enable too, then connect the supplies of the repair buffers
export PRE_RESIZE_TCL = $(PPS_BLOCK)/resize.tcl
export POST_RESIZE_TCL = $(PPS_FLOW)/lib/supplies.tcl
