source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270
set margin $::env(CORE_MARGIN)
set halo $::env(MACRO_HALO)

proc um {value} {
    expr {$value / double($::dbu)}
}

proc dbu {value} {
    expr {round($value * $::dbu)}
}

proc rows_up {length} {
    expr {int(ceil($length / $::row_height - 1e-6))}
}

proc sites_up {length} {
    expr {int(ceil($length / $::site_width - 1e-6))}
}

# STOPS
# Stop N is the block instance u_stopN. Stops 0 to 3 form the upper row from
# west to east, stops 4 to 7 the lower row from east to west.
set stops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        regexp {^u_stop(\d)$} [$inst getName] -> number
        dict set stops $number $inst
    }
}
if {[dict size $stops] != 8} {
    error "expected eight ring stops, found [dict keys $stops]"
}
set stop_master [[dict get $stops 0] getMaster]
set stop_width [um [$stop_master getWidth]]
set stop_height [um [$stop_master getHeight]]

# CELL AREA BY REGION
# Flops count as their scan twins, and every agent port bit gets one port
# buffer, so the strips are sized for what placement will hold.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set port_buffer_area [expr {[um [$port_buffer getWidth]] * $row_height}]

set module_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match */* [$inst getName]]} continue
    set width [um [$master getWidth]]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set width [um [[$db findMaster SDFHx${drive}_ASAP7_75t_$vt] getWidth]]
    }
    set module [lindex [split [$inst getName] /] 0]
    set area [expr {$width * $row_height}]
    if {[dict exists $module_area $module]} {
        set area [expr {$area + [dict get $module_area $module]}]
    }
    dict set module_area $module $area
}

proc module_area {pattern} {
    set total 0.0
    dict for {module area} $::module_area {
        if {[string match $pattern $module]} {
            set total [expr {$total + $area}]
        }
    }
    return $total
}

set strip_area 0.0
for {set n 0} {$n < 8} {incr n} {
    set ports [llength [get_ports agt${n}_*]]
    set area [expr {[module_area u_agent_port$n] + [module_area u_port_clamp$n] + [module_area u_iso_control$n] + $ports * $port_buffer_area}]
    set strip_area [expr {max($strip_area, $area)}]
}
# The middle of the spine holds three boxes side by side: the APB block with
# its shadows to the west, the clock root with the sequencer in the centre,
# and the status counters to the east.
set spine_boxes {
    spine_apb {u_apb_regs u_cfg_shadow u_pclk_reset_sync}
    spine_root {u_power_seq u_clk_reset_sync u_stop_clock_gate?}
    spine_status {u_ring_status}
}
dict for {name modules} $spine_boxes {
    set area 0.0
    foreach module $modules {
        set area [expr {$area + [module_area $module]}]
    }
    dict set spine_box_area $name $area
}
set stop_spine_modules {u_stop_reset_pipe u_status_clamp u_idle_clamp}

# STRIP AND SPINE HEIGHTS
# A strip segment spans its stop and one hop channel. The row pitch is a
# whole number of track periods (0.432 um, common to the sites and the M5
# tracks), so every stop of a row lands on its tracks once the first does, and
# the hop channel takes what is left. A strip must also hold one M8 pair of
# VDD and VSS (pdn.tcl).
set track_period 0.432
set row_pitch [expr {$track_period * ceil(($stop_width + $::env(HOP_CHANNEL)) / $track_period - 1e-6)}]
set hop [expr {$row_pitch - $stop_width}]
set strip_rows [rows_up [expr {$strip_area * 100.0 / $::env(STRIP_UTILIZATION) / $row_pitch}]]
set strip_rows [expr {max($strip_rows, [rows_up $::env(STRIP_MIN_HEIGHT)])}]
set strip_height [expr {$strip_rows * $row_height}]

# West-edge pins alternate between M4 and M6, each on every second track, and
# must all face the spine.
set west_ports {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![string match agt?_* $name]} {
        lappend west_ports $name
    }
}
set m4_pitch [expr {2 * 0.048}]
set m6_pitch [expr {2 * 0.064}]
set pins_per_um [expr {1.0 / $m4_pitch + 1.0 / $m6_pitch}]
set spine_rows [rows_up [expr {[llength $west_ports] / $pins_per_um + 2 * $row_height}]]
set spine_height [expr {$spine_rows * $row_height}]

# ON-TRACK PLACEMENT
# A stop lies on the site and row grid, and its ring pins (M4) and agent pins
# (M5) must also fall on the top's tracks, so that each hop is one straight
# wire. The offset depends on the orientation, so the lower row is searched
# apart. The search moves a stop by up to one period of both grids.
proc pin_center {master layer} {
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq $layer} {
                    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            }
        }
    }
    error "[$master getName] has no pin on $layer"
}

proc on_track {value layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    expr {($value - $origin) % $step == 0}
}

proc track_shift {master orient x y} {
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [pin_center $master M5] pin_x
    lassign [pin_center $master M4] - pin_y
    if {$orient eq "R180"} {
        set pin_x [expr {$width - $pin_x}]
        set pin_y [expr {$height - $pin_y}]
    }
    set dx 0
    while {![on_track [expr {$x + $dx + $pin_x}] M5 x]} {
        incr dx [dbu $::site_width]
        if {$dx > [dbu 1.0]} { error "no on-track x for [$master getName] in $orient" }
    }
    set dy 0
    while {![on_track [expr {$y + $dy + $pin_y}] M4 y]} {
        incr dy [dbu $::row_height]
        if {$dy > [dbu 2.2]} { error "no on-track y for [$master getName] in $orient" }
    }
    list $dx $dy
}

# DIE AND CORE
# Bands from south to north: south strip, lower stops, spine, upper stops and
# north strip, with a halo between each strip or spine and its stops. The
# U-turn channels lie between the die edge and the end stops. A first outline,
# large enough for any track shift, only lays the tracks for the search; the
# final one follows from where the stops land.
set uturn $::env(UTURN_CHANNEL)
set core_width [expr {[sites_up [expr {2 * $uturn + 4 * $stop_width + 3 * $hop - 2 * $margin + 2 * 0.432}]] * $site_width}]
set core_height [expr {$strip_rows * 2 + $spine_rows + [rows_up [expr {4 * ($halo + 2.16) + 2 * $stop_height}]]}]
set core_height [expr {$core_height * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# STOP PLACEMENT
# The lower row is placed first above the south strip, the spine above it, and
# the upper row above the spine. A stop can land on its tracks only every 2.16
# um in y, so the south strip and the spine take the rows that the track search
# adds, and every halo stays as set.
set lower_y [dbu [expr {$margin + $strip_height + $halo}]]
set upper_x [dbu [expr {$margin + [sites_up [expr {$uturn - $margin}]] * $site_width}]]
lassign [track_shift $stop_master R0 $upper_x 0] dx -
set upper_x [expr {$upper_x + $dx}]
lassign [track_shift $stop_master R180 [expr {$upper_x + [dbu [expr {3 * $row_pitch}]]}] $lower_y] dx dy
set lower_x [expr {$upper_x + [dbu [expr {3 * $row_pitch}]] + $dx}]
set lower_y [expr {$lower_y + $dy}]
set south_rows [expr {$strip_rows + round($dy / double([dbu $row_height]))}]
set spine_y [expr {$lower_y + [dbu [expr {$stop_height + $halo}]]}]
set upper_y [expr {$spine_y + [dbu [expr {$spine_height + $halo}]]}]
lassign [track_shift $stop_master R0 $upper_x $upper_y] - dy
set upper_y [expr {$upper_y + $dy}]
set spine_rows [expr {$spine_rows + round($dy / double([dbu $row_height]))}]
set spine_height [expr {$spine_rows * $row_height}]
set north_y [expr {$upper_y + [dbu [expr {$stop_height + $halo}]]}]

for {set n 0} {$n < 4} {incr n} {
    set x [expr {$upper_x + $n * [dbu $row_pitch]}]
    place_macro -macro_name u_stop$n -location [list [um $x] [um $upper_y]] -orientation R0 -exact
}
for {set n 4} {$n < 8} {incr n} {
    set x [expr {$lower_x - ($n - 4) * [dbu $row_pitch]}]
    place_macro -macro_name u_stop$n -location [list [um $x] [um $lower_y]] -orientation R180 -exact
}
dict for {number inst} $stops {
    $inst setPlacementStatus FIRM
}

# The die ends one strip above the upper row.
set core_top [expr {$north_y + [dbu $strip_height]}]
set die_height [um [expr {$core_top + [dbu $margin]}]]
set core_height [um [expr {$core_top - [dbu $margin]}]]
set east_end [expr {max($upper_x + [dbu [expr {3 * $row_pitch + $stop_width}]], $lower_x + [dbu $stop_width])}]
set core_width [expr {[sites_up [expr {[um $east_end] + $uturn - 2 * $margin}]] * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ROWS
# Rows stay only in the strips and the spine. Spine rows end where the stops
# end, so the U-turn channels hold nothing but the turning wires.
set west_end [expr {min($upper_x, $lower_x - [dbu [expr {3 * $row_pitch}]])}]
set south_top [dbu [expr {$margin + $south_rows * $row_height}]]
set spine_top [expr {$spine_y + [dbu $spine_height]}]
set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y < $south_top || $y >= $north_y} continue
    if {$y >= $spine_y && $y < $spine_top} {
        set name [$row getName]
        set orient [$row getOrient]
        set sites [expr {($east_end - $west_end) / [dbu $site_width]}]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $west_end $y $orient HORIZONTAL $sites [dbu $site_width]
    } else {
        odb::dbRow_destroy $row
    }
}

# AGENT PINS
# Each agent pin of the top sits on the die edge straight out from the stop pin
# of the same name, so a strip net runs across the strip without a jog.
set die_top [dbu $die_height]
for {set n 0} {$n < 8} {incr n} {
    set stop [dict get $stops $n]
    set edge_y [expr {$n < 4 ? $die_top : 0}]
    foreach iterm [$stop getITerms] {
        set stop_pin [[$iterm getMTerm] getName]
        if {![regsub {^agt_} $stop_pin agt${n}_ top_pin]} continue
        set bterm [$block findBTerm $top_pin]
        if {$bterm eq "NULL"} {
            error "no top port $top_pin for $stop_pin of u_stop$n"
        }
        lassign [$iterm getAvgXY] - x
        place_pin -pin_name $top_pin -layer $::env(IO_PLACER_V) -location [list [um $x] [um $edge_y]] -force_to_die_boundary
    }
}

# WEST PINS
# APB, clocks, resets, regulator, agt_ready and scan leave on the west edge,
# centred on the spine, in the order of the netlist's ports.
proc slots {layer low high pitch} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set found {}
    set last -1e9
    foreach y [$grid getGridY] {
        if {$y > $low && $y < $high && $y - $last >= [dbu $pitch]} {
            lappend found [list $y $layer]
            set last $y
        }
    }
    return $found
}

set spine_low [expr {$spine_y + [dbu $row_height]}]
set spine_high [expr {$spine_y + [dbu [expr {$spine_height - $row_height}]]}]
set west_slots [lsort -integer -index 0 [concat \
    [slots M4 $spine_low $spine_high $m4_pitch] \
    [slots M6 $spine_low $spine_high $m6_pitch]]]
if {[llength $west_slots] < [llength $west_ports]} {
    error "[llength $west_ports] west pins need more than [llength $west_slots] places in the spine"
}
set first [expr {([llength $west_slots] - [llength $west_ports]) / 2}]
foreach name [lreverse $west_ports] slot [lrange $west_slots $first [expr {$first + [llength $west_ports] - 1}]] {
    lassign $slot y layer
    place_pin -pin_name $name -layer $layer -location [list 0 [um $y]] -force_to_die_boundary
}

# REGIONS
# Agent-port registers, clamps and the clamp enable of stop N are fenced in the
# strip segment over that stop. The APB block, sequencer, shadows, status
# counters, reset synchronizers and the eight stop clock gates of the clock
# root take the middle of the spine. Each stop's reset pipeline and status
# clamps go in the spine under its spine pins.
proc fence {name box instances} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    foreach inst $instances {
        $region addInst [[ord::get_db_block] findInst [get_full_name $inst]]
    }
    return [llength $instances]
}

set core_x0 [dbu $margin]
set core_x1 [dbu [expr {$margin + $core_width}]]
for {set n 0} {$n < 8} {incr n} {
    set stop [dict get $stops $n]
    set box [$stop getBBox]
    set x0 [expr {max($core_x0, [$box xMin] - [dbu [expr {$hop / 2}]])}]
    set x1 [expr {min($core_x1, [$box xMax] + [dbu [expr {$hop / 2}]])}]
    if {$n < 4} {
        set strip [list $x0 $north_y $x1 $core_top]
    } else {
        set strip [list $x0 [dbu $margin] $x1 $south_top]
    }
    set members [concat [get_cells u_agent_port$n/*] [get_cells u_port_clamp$n/*] [get_cells u_iso_control$n/*]]
    dict set fenced strip$n [fence strip$n $strip $members]
}

set centre [expr {($west_end + $east_end) / 2}]
proc box_width {name} {
    dbu [expr {[dict get $::spine_box_area $name] * 100.0 / $::env(SPINE_UTILIZATION) / $::spine_height}]
}
set root_x0 [expr {$centre - [box_width spine_root] / 2}]
set root_x1 [expr {$root_x0 + [box_width spine_root]}]
set central_x0 [expr {$root_x0 - [box_width spine_apb]}]
set central_x1 [expr {$root_x1 + [box_width spine_status]}]
set box_x [dict create spine_apb [list $central_x0 $root_x0] spine_root [list $root_x0 $root_x1] spine_status [list $root_x1 $central_x1]]
dict for {name modules} $spine_boxes {
    set members {}
    foreach module $modules {
        set members [concat $members [get_cells $module/*]]
    }
    lassign [dict get $box_x $name] x0 x1
    dict set fenced $name [fence $name [list $x0 $spine_y $x1 $spine_top] $members]
}

# Stop N of the upper row and stop 7-N below it share one spine column, cut
# back where it would reach into the middle boxes.
for {set column 0} {$column < 4} {incr column} {
    set members {}
    set spine_pins {}
    foreach n [list $column [expr {7 - $column}]] {
        foreach module $stop_spine_modules {
            set members [concat $members [get_cells -quiet $module$n/*]]
        }
        foreach iterm [[dict get $stops $n] getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[regexp {^(clk|stop_rst|stop_id|cfg_|sts_|scan_|test_mode)} $name] && [$iterm getNet] ne "NULL"} {
                lappend spine_pins [lindex [$iterm getAvgXY] 1]
            }
        }
    }
    set pin_x0 [expr {[tcl::mathfunc::min {*}$spine_pins] - [dbu 2.0]}]
    set pin_x1 [expr {[tcl::mathfunc::max {*}$spine_pins] + [dbu 2.0]}]
    if {$pin_x1 > $central_x0 && $pin_x0 < $central_x1} {
        if {$central_x0 - $pin_x0 > $pin_x1 - $central_x1} {
            set pin_x1 $central_x0
        } else {
            set pin_x0 $central_x1
        }
    }
    dict set fenced spine$column [fence spine_column$column [list $pin_x0 $spine_y $pin_x1 $spine_top] $members]
}

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo \
    -halo_width_y $halo

# POWER GRID AND BUMPS
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] bumps.tcl]

# REPORT
set report [open $::env(REPORT_DIR)/floorplan.rpt w]
puts $report "die_width_um [format %.3f $die_width]"
puts $report "die_height_um [format %.3f $die_height]"
puts $report "stop_width_um [format %.3f $stop_width]"
puts $report "stop_height_um [format %.3f $stop_height]"
puts $report "north_strip_rows $strip_rows"
puts $report "north_strip_height_um [format %.3f $strip_height]"
puts $report "south_strip_rows $south_rows"
puts $report "south_strip_height_um [format %.3f [expr {$south_rows * $row_height}]]"
puts $report "strip_area_um2_worst [format %.1f $strip_area]"
puts $report "spine_rows $spine_rows"
puts $report "spine_height_um [format %.3f $spine_height]"
puts $report "west_pins [llength $west_ports]"
dict for {name area} $spine_box_area {
    lassign [dict get $box_x $name] x0 x1
    puts $report "${name}_area_um2 [format %.1f $area]"
    puts $report "${name}_x_um [format %.3f [um $x0]] [format %.3f [um $x1]]"
}
puts $report "uturn_west_um [format %.3f [um $west_end]]"
puts $report "uturn_east_um [format %.3f [expr {$die_width - [um $east_end]}]]"
puts $report "hop_channel_um [format %.3f $hop]"
dict for {number inst} $stops {
    lassign [$inst getLocation] x y
    puts $report "u_stop$number [format %.3f [um $x]] [format %.3f [um $y]] [$inst getOrient]"
}
dict for {name count} $fenced {
    puts $report "fence_$name $count"
}
puts $report "rows [llength [$block getRows]]"
close $report

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
