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
set strap_pitch 5.4
set strap_offset 1.35
define_pdn_grid -name stop_grid -pins $::env(PDN_TOP_LAYER)
add_pdn_stripe -grid stop_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid stop_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid stop_grid -layer M5 -width 0.12 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid stop_grid -layer M6 -width 0.288 -pitch $strap_pitch -offset $strap_offset

# EDGE STRAPS
# pdngen puts the M5 straps of VSS at the offset and those of VDD_RING half a
# pitch later. Where a net's nearest regular strap lies more than half a pitch
# from an edge of the core, the rails there run too far to the ring port
# buffers, which draw most, so one more strap of that net sits 0.3 um inside
# the edge. Which net that is depends on the core width.
set core_width [expr {[[[ord::get_db_block] getCoreArea] dx] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach {net net_offset} [list VSS $strap_offset VDD_RING [expr {$strap_offset + $strap_pitch / 2}]] {
    if {$net_offset > $strap_pitch / 2} {
        add_pdn_stripe -grid stop_grid -layer M5 -width 0.12 -pitch $strap_pitch -offset 0.3 \
            -number_of_straps 1 -nets $net
    }
    set last_strap [expr {$net_offset + floor(($core_width - $net_offset - 0.12) / $strap_pitch) * $strap_pitch}]
    if {$core_width - $last_strap > $strap_pitch / 2} {
        add_pdn_stripe -grid stop_grid -layer M5 -width 0.12 -pitch $strap_pitch -offset [expr {$core_width - 0.42}] \
            -number_of_straps 1 -nets $net
    }
}
add_pdn_connect -grid stop_grid -layers {M1 M2}
add_pdn_connect -grid stop_grid -layers {M2 M5}
add_pdn_connect -grid stop_grid -layers {M5 M6}
pdngen

# CHECKS
check_power_grid -net VDD_RING
check_power_grid -net VSS

# SPARE CELLS
if {[info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) ne ""} {
    source [file join [file dirname [info script]] spares.tcl]
}

write_db $::env(OUTPUT_DB)
