# Gerenuk-PPS sign-off, final revision
design = "design-final.json"

# the core clock's period, which the constraints read, and the bench run that gives power
[vars]
clk_period_ns = "1.176"
power_workload = "test=workload"

# outline, pins and macros as the base revision placed them
[frozen]
start = "build/flow/results/asap7/gerenuk_pps/final/frozen_start.odb"
keep = ["outline", "pins", "pin_order", "ports", "placement"]
reason = "the SoC floorplan and the neighbours' pin orders are frozen on the base revision, so the final keeps its outline, pins, macros and taps; the start is the base's routed database with only the macros and taps left"
