# Gerenuk-PPS placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PPS_FLOW)/lib/cells.tcl
source $::env(PPS_FLOW)/lib/density.tcl
source $::env(PPS_FLOW)/lib/macros.tcl
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement

# Report setup timing at the slow corner with ideal clocks
set timing $reports/3_place_timing.rpt
tee -file $timing {report_worst_slack -max -digits 1}
tee -file $timing -append {report_tns -digits 1}
tee -file $timing -append {report_worst_slack -min -digits 1}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 >> $timing
report_checks -path_delay max -group_path_count 3 -fields {fanout slew cap} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# Count cells and threshold flavours
cells_report $block $reports/3_place_cells.rpt

# Measure the regions around the store row
# The final revision adds about 8% logic, all of it in the directory and victim select of the east region.
set core [$block getCoreArea]
lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}] \
    core_west core_south core_east core_north
set banks [macro_instances fakeram_256x128]
set row_west [ord::dbu_to_microns [[[lindex $banks 0] getBBox] xMin]]
set row_east [ord::dbu_to_microns [[[lindex $banks end] getBBox] xMax]]
set row_south [ord::dbu_to_microns [[[lindex $banks 0] getBBox] yMin]]
set row_north [ord::dbu_to_microns [[[lindex $banks 0] getBBox] yMax]]
set lookahead_west [ord::dbu_to_microns [[[lindex [macro_instances fakeregfile_128x64] 0] getBBox] xMin]]
set regions [list \
    [list south [list $core_west $core_south $core_east $row_south]] \
    [list west [list $core_west $row_south $row_west $core_north]] \
    [list store [list $row_west $row_south $row_east $row_north]] \
    [list north [list $row_west $row_north $lookahead_west $core_north]] \
    [list east [list $row_east $row_south $core_east $core_north]]]
set logic_area 0.0
foreach inst [$block getInsts] {
    if {[cells_kind [$inst getMaster]] ni {macro tap}} {
        set master [$inst getMaster]
        set logic_area [expr {$logic_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
density_report $reports/3_place_density.rpt $regions [list east [expr {0.08 * $logic_area}]]

# Write the placement for its picture
write_def $::env(RESULTS_DIR)/3_place.def

# Estimate congestion by global routing
# The routes are not saved, and a bounded number of rip-up rounds keeps the estimate quick.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 10 -verbose \
    -congestion_report_file $reports/3_place_congestion.rpt
