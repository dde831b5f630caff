source [file join [file dirname [info script]] open.tcl]

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME)

# SUPPLY NETS
# The tile runs on the switched ring supply. Its cells' VDD pins join VDD_RING.
add_global_connection -net VDD_RING -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD_RING -ground VSS

# GRID
# Rails on M1 and M2 under every row, M5 and M6 straps at 5.4 um, and the M6
# straps as the tile's supply pins. The top joins them from M7, so nothing of
# the grid lies above M6. The pitch is derived in the budget notes.
define_pdn_grid -name stop_grid -pins $::env(PDN_TOP_LAYER)
add_pdn_stripe -grid stop_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid stop_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid stop_grid -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid stop_grid -layer M6 -width 0.288 -pitch 5.4 -offset 1.35

# EDGE STRAPS
# The regular M5 pattern leaves the rails 4 to 5 um past the last strap of one
# net at each edge (VDD_RING in the west, VSS in the east), where the ring port
# buffers draw most. One more strap of that net sits 0.3 um inside each edge.
set core_width [expr {[[[ord::get_db_block] getCoreArea] dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
add_pdn_stripe -grid stop_grid -layer M5 -width 0.12 -pitch 5.4 -offset 0.3 -number_of_straps 1 -nets VDD_RING
add_pdn_stripe -grid stop_grid -layer M5 -width 0.12 -pitch 5.4 -offset [expr {$core_width - 0.42}] \
    -number_of_straps 1 -nets VSS
add_pdn_connect -grid stop_grid -layers {M1 M2}
add_pdn_connect -grid stop_grid -layers {M2 M5}
add_pdn_connect -grid stop_grid -layers {M5 M6}
pdngen

# CHECKS
check_power_grid -net VDD_RING
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
