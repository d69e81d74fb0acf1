# Gerenuk-PPS sign-off, 950 MHz grade of the final revision
design = "design-final_950.json"

# the core clock's period, which the constraints read, and the bench run that gives power: the
# unchanged bench at the grade's clock
[vars]
clk_period_ns = "1.052"
power_workload = "test=workload +period_ns=1.052"

# the grade's own target: clk at 950 MHz at the slow corner; the specification's 1.176 ns is the
# longest period of any revision
[[goal]]
figure = "period_ns"
max = 1.052

# outline, pins and macros as the base revision placed them
[frozen]
start = "build/flow/results/asap7/gerenuk_pps/final_950/frozen_start.odb"
keep = ["outline", "pins", "pin_order", "ports", "placement"]
reason = "the SoC floorplan and the neighbours' pin orders are frozen on the base revision, so the grade keeps its outline, pins, macros and taps, as the final does; the start is the base's routed database with only the macros and taps left"
