# SUPPLY NETS
# The top's cells are on VDD. The stops' VDD_RING is a second power net of the
# same domain, with VSS common to both.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_RING -inst_pattern {^u_stop[0-7]$} -pin_pattern {^VDD_RING$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_RING

# RAILS AND M7
# The rails of the strips and the spine join the M7 straps by via stacks. M7
# carries all three nets across the die, and each strap meets its own net
# below: VDD_RING and VSS on the stops' M6 straps, VDD and VSS on the rails.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -nets {VDD_RING VSS VDD} -width 0.544 -spacing 1.256 -pitch 5.4 -offset 0.9

# M8 BANDS
# M8 runs along the bands: VDD_RING and VSS over the stop rows, VDD and VSS
# over the strips and the spine. Each band gets pairs of straps, centred in the
# band. Straps under 1 um wide may stand 0.5 um apart, wider ones 1 um. A
# strap's offset is that of its centre line.
proc m8_band {nets low high width pitch} {
    set gap [expr {$width < 1.0 ? 0.5 : 1.0}]
    set pair [expr {2 * $width + $gap}]
    set count [expr {int(floor(($high - $low - $pair) / $pitch)) + 1}]
    set offset [expr {$low - $::margin + ($high - $low - $pair - ($count - 1) * $pitch + $width) / 2}]
    add_pdn_stripe -grid top -layer M8 -nets $nets -width $width -spacing $gap \
        -pitch $pitch -offset $offset -number_of_straps $count
}

m8_band {VDD VSS} $margin [um $south_top] 0.96 3.0
m8_band {VDD_RING VSS} [um $lower_y] [um [expr {$lower_y + [dbu $stop_height]}]] $::env(M8_STOP_WIDTH) $::env(M8_STOP_PITCH)
m8_band {VDD VSS} [um $spine_y] [um [expr {$spine_y + [dbu $spine_height]}]] 0.96 3.0
m8_band {VDD_RING VSS} [um $upper_y] [um [expr {$upper_y + [dbu $stop_height]}]] $::env(M8_STOP_WIDTH) $::env(M8_STOP_PITCH)
m8_band {VDD VSS} [um $north_y] [um $core_top] 0.96 3.0

# M9 AND BUMPS
# M9 sets of VDD_RING, VDD and VSS repeat every 10 um, five to a bump pitch,
# with a VDD strap under the centre of each bump column, so every bump finds
# its own net within its pad. The three straps of a set share the 10 um
# evenly, 1 um apart, since long M9 wires need that much.
set bump_pitch $::env(BUMP_PITCH)
set bump_pad $::env(BUMP_PAD)
set bump_columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set m9_width $::env(M9_WIDTH)
set m9_gap [expr {10.0 / 3 - $m9_width}]
set m9_offset [expr {fmod($bump_x0 - 10.0 / 3 - $margin + 10 * $bump_pitch, 10.0)}]
add_pdn_stripe -grid top -layer M9 -nets {VDD_RING VDD VSS} -width $m9_width -spacing $m9_gap -pitch 10.0 -offset $m9_offset

# VIAS
# Cut pitches keep V6 at its 45 nm spacing and the V8 arrays legal. The stacks
# from the rails to M7 need it too, since their V6 arrays are built at 34 nm.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# STOP PINS
define_pdn_grid -name stops -macro -cells ring_stop -voltage_domains CORE -halo $halo
add_pdn_connect -grid stops -layers {M6 M7} -cut_pitch 0.078

pdngen
