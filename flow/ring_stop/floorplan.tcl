source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CELL AREA
# Every flop is counted as its scan twin, since the scan stage swaps them all.
set cell_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set height [$master getHeight]
    set cell_area [expr {$cell_area + [$master getWidth] * $height / double($dbu * $dbu)}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * $height / double($dbu * $dbu)}]
        incr flops
    }
}
set scan_area [expr {$cell_area + $scan_growth}]

# Spare cells, which a later stage places, take their share of the core too.
if {[info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) ne ""} {
    set spare_area [expr {[[$db findMaster TIELOx1_ASAP7_75t_R] getWidth]}]
    foreach {count master} $::env(SPARE_CELLS) {
        set spare_area [expr {$spare_area + $count * [[$db findMaster $master] getWidth]}]
    }
    set spare_height [[$db findMaster TIELOx1_ASAP7_75t_R] getHeight]
    set spare_area [expr {[tcl::mathop::* {*}$::env(SPARE_GROUPS)] * $spare_area * $spare_height / double($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $spare_area}]
}

# DIE AND CORE
# The die, not the core, has the tile's aspect ratio, so the core is found from
# its area T and the margin m: (w + 2m) = (h + 2m) / ratio and w h = T.
# An even row count puts VSS on both outer rails, so the tile looks the same
# under R180 in the lower row.
set site_width 0.054
set row_height 0.270
set margin $::env(CORE_MARGIN)
set ratio $::env(DIE_ASPECT_RATIO)
set core_target [expr {$scan_area * 100.0 / $::env(CORE_UTILIZATION)}]
set slope [expr {1.0 / $ratio}]
set offset [expr {2 * $margin * (1.0 / $ratio - 1)}]
set height [expr {(-$offset + sqrt($offset * $offset + 4 * $slope * $core_target)) / (2 * $slope)}]
set rows [expr {2 * round($height / $row_height / 2)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_target / $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# RELEASED ABSTRACT
# A drop-in re-layout keeps the die and the pins of the abstract that the top
# was built with. The core keeps its margin inside that die.
set abstract_pins {}
if {[info exists ::env(PIN_ABSTRACT)] && $::env(PIN_ABSTRACT) ne ""} {
    set lef [open $::env(PIN_ABSTRACT)]
    set pin ""
    set layer ""
    while {[gets $lef line] >= 0} {
        if {[regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> die_width die_height]} {
            continue
        }
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set use ""
            continue
        }
        regexp {^\s*USE\s+(\w+)} $line -> use
        regexp {^\s*LAYER\s+(\w+)} $line -> layer
        if {$pin ne "" && $use ne "POWER" && $use ne "GROUND" \
                && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
            lappend abstract_pins [list $pin $layer $x0 $y0 $x1 $y1]
        }
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        }
    }
    close $lef
    set core_width [expr {$die_width - 2 * $margin}]
    set core_height [expr {$die_height - 2 * $margin}]
    set rows [expr {round($core_height / $row_height)}]
    if {[llength $abstract_pins] != [llength [$block getBTerms]]} {
        error "the abstract has [llength $abstract_pins] signal pin shapes for [llength [$block getBTerms]] ports"
    }
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PINS
# Without an abstract the pins are placed by edge below. With one, each pin
# takes the layer and shape that the abstract gives it.
if {[llength $abstract_pins]} {
    foreach entry $abstract_pins {
        lassign $entry name layer x0 y0 x1 y1
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
    set ring_pitch 0.0
} else {
    # PORTS BY EDGE
    # Ports are taken in the order of the netlist's header, bit 0 first. The ring
    # goes west and east, the agent port north and everything from the spine south.
    set netlist [open $::env(NETLIST)]
    set header ""
    while {[gets $netlist line] >= 0 && ![string match *)\;* $header]} {
        append header " " $line
    }
    close $netlist
    regexp "module\\s+$::env(DESIGN_NAME)\\s*\\((\[^)\]*)\\)" $header -> header
    set port_rank {}
    foreach port [string map {, " "} $header] {
        dict set port_rank $port [dict size $port_rank]
    }

    set west {}
    set east {}
    set north {}
    set south {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            set base $name
            set bit 0
        }
        set entry [list [dict get $port_rank $base] $bit $name $base]
        switch -regexp -- $base {
            {^(req_in|presp_out)_} { lappend west $entry }
            {^(req_out|presp_in)_} { lappend east $entry }
            {^agt_}                { lappend north $entry }
            default                { lappend south $entry }
        }
    }
    proc in_port_order {entries} {
        lsort -integer -index 0 [lsort -integer -index 1 $entries]
    }

    # Width of each bus, to tell rail 0 (low half) from rail 1 (high half).
    set bus_width {}
    foreach entry [concat $west $east] {
        dict incr bus_width [lindex $entry 3]
    }

    # The placer reports every pin that it snaps onto a track, which is all of them.
    suppress_message PPL 70

    # RING PINS
    # Rail 0 takes the lower half of each edge and rail 1 the upper, the request
    # slot below the partial response in each. The east pin of a pair lies at the
    # same height as its west partner, so each hop to the next stop is straight.
    set ring_order {}
    foreach entry [in_port_order $west] {
        lassign $entry rank bit name base
        set rail [expr {$bit >= [dict get $bus_width $base] / 2}]
        set kind [string match presp_* $base]
        regsub {^req_in_} $base req_out_ partner
        regsub {^presp_out_} $partner presp_in_ partner
        if {[string match {*\[*} $name]} {
            set partner "$partner\[$bit\]"
        }
        lappend ring_order [list $rail $kind $rank $bit $name $partner]
    }
    set ring_order [lsort -integer -index 0 [lsort -integer -index 1 $ring_order]]

    set horizontal [[$db getTech] findLayer $::env(IO_PLACER_H)]
    set tracks [[$block findTrackGrid $horizontal] getGridY]
    set low [expr {round($margin * $dbu)}]
    set high [expr {round(($margin + $core_height) * $dbu)}]
    set tracks [lmap y $tracks { if {$y > $low && $y < $high} { set y } else continue }]
    set step [expr {max(2, [llength $tracks] / [llength $ring_order])}]
    set first [expr {([llength $tracks] - $step * ([llength $ring_order] - 1)) / 2}]
    set index $first
    foreach entry $ring_order {
        lassign $entry rail kind rank bit west_pin east_pin
        set y [expr {[lindex $tracks $index] / double($dbu)}]
        place_pin -pin_name $west_pin -layer $::env(IO_PLACER_H) -location [list 0 $y] -force_to_die_boundary
        place_pin -pin_name $east_pin -layer $::env(IO_PLACER_H) -location [list $die_width $y] -force_to_die_boundary
        incr index $step
    }
    set ring_pitch [expr {$step * ([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]

    # AGENT AND SPINE PINS
    # The clock pin goes to the middle of the south edge, under the tile's own tree.
    set vertical [[$db getTech] findLayer $::env(IO_PLACER_V)]
    set tracks [[$block findTrackGrid $vertical] getGridX]
    set low [expr {round($margin * $dbu)}]
    set high [expr {round(($margin + $core_width) * $dbu)}]
    set tracks [lmap x $tracks { if {$x > $low && $x < $high} { set x } else continue }]

    set south [lmap entry [in_port_order $south] { lindex $entry 2 }]
    set south [lsearch -all -inline -not -exact $south clk]
    set south [linsert $south [expr {[llength $south] / 2}] clk]
    set north [lmap entry [in_port_order $north] { lindex $entry 2 }]

    foreach {edge names y} [list north $north $die_height south $south 0] {
        set step [expr {max(2, [llength $tracks] / [llength $names])}]
        set index [expr {([llength $tracks] - $step * ([llength $names] - 1)) / 2}]
        foreach name $names {
            set x [expr {[lindex $tracks $index] / double($dbu)}]
            place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x $y] -force_to_die_boundary
            incr index $step
        }
    }
}

# REPORT
set report [open $::env(REPORT_DIR)/floorplan.rpt w]
puts $report "synth_cell_area_um2 [format %.3f $cell_area]"
puts $report "scan_cell_area_um2 [format %.3f $scan_area]"
puts $report "flops $flops"
puts $report "rows $rows"
puts $report "core_width_um [format %.3f $core_width]"
puts $report "core_height_um [format %.3f $core_height]"
puts $report "die_width_um [format %.3f $die_width]"
puts $report "die_height_um [format %.3f $die_height]"
puts $report "sizing_utilization_pct [format %.2f [expr {100.0 * $scan_area / ($core_width * $core_height)}]]"
puts $report "ring_pin_pitch_um [format %.3f $ring_pitch]"
close $report

write_db $::env(OUTPUT_DB)
