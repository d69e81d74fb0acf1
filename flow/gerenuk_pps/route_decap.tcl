# Gerenuk-PPS decap

source $::env(PPS_BLOCK)/route_straps.tcl
set block [ord::get_db_block]

# Map the supply drop
analyze_power_grid -net VDD -corner slow

# Measure the free row width in sites
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set free 0
foreach row [$block getRows] {
    incr free [$row getSiteCount]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr free [expr {-[[$inst getMaster] getWidth] / $site_width}]
    }
}

# Put decap where the drop is highest
# The kit's Liberty gives no capacitance for its decap cells, so each cell counts here by its width
# in sites, and the target is a tenth of the free row width.
set cells {}
foreach size {10 6 4 2 1} {
    set master [[ord::get_db] findMaster DECAPx${size}_ASAP7_75t_L]
    lappend cells [$master getName] [expr {[$master getWidth] / $site_width}]
}
set target [expr {$free / 10}]
puts "Decap target $target of $free free sites"
insert_decap -target_cap $target -cells $cells
global_connect
