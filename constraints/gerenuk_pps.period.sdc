# Gerenuk-PPS core clock period of the variant

# Take the functional period of clk
# Each variant gives it in ns in PPS_CLK_PERIOD_NS: the flow takes it from the variant's design
# description and the sign-off from the variant's configuration. Both modes read it, because bounds
# that count in core periods follow it. Without it the constraints stop, rather than fall back on
# another variant's clock.
if {![info exists ::env(PPS_CLK_PERIOD_NS)] || ![string is double -strict $::env(PPS_CLK_PERIOD_NS)]} {
    error "gerenuk_pps constraints: set PPS_CLK_PERIOD_NS to the core clock's period in ns"
}
set core_period [expr {round($::env(PPS_CLK_PERIOD_NS) * 1000.0)}]
