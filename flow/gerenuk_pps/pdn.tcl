# Gerenuk-PPS power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Put the block's supply pins on the top straps
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Run rails along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# Cross the rows and the SRAMs with M5 and M6 straps
# The M5 straps run over the macros, whose M4 supply pins they pick up through the macro grid below.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Add the upper mesh
# At a 21.6 um pitch (run r11) the static drop reached 5.4% against the 3% limit at the east lookahead
# bank: the last M7 strap stood 14 um west of the east core edge, and M7 took its current from M8 only
# every 21.6 um. The same grid rebuilt at 10.8 um on that routed database read 1.8% with r11's feed
# points. Signals use under 1% of M7 (r11 global route), so the straps' 12% of its tracks costs nothing.
# pdngen's default via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules,
# hence the cut pitches.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 4.32
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.32
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.32
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Feed the SRAMs' M4 supply pins from the M5 straps
# The halo keeps the core rails out of the pin side of each macro.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
    -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}
