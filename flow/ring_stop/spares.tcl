# SPARE GROUPS
# SPARE_GROUPS gives columns and rows of groups, spread evenly over the core.
# SPARE_CELLS lists each group's cells as count and master pairs. Every input
# of a group's cells reads the group's own tie-low cell, and every output is
# left open, so a later metal-only change can rewire any of them. The library
# has no two-input multiplexer, so AO22 with an inverter on the select serves
# as one. Spare flops are scan flops on the tile's clock, so that every
# register of the tile is clocked, and the scan stage puts them on the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(SPARE_GROUPS) columns group_rows
set site_width [expr {round(0.054 * $dbu)}]
set row_height [expr {round(0.270 * $dbu)}]

set clock [[$block findBTerm clk] getNet]
set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [lindex [$row getOrigin] 1] $row }]]

set spare_count 0
set spare_area 0.0
for {set column 0} {$column < $columns} {incr column} {
    for {set group_row 0} {$group_row < $group_rows} {incr group_row} {
        set group "spare_${column}_${group_row}"
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
        set y [expr {[$core yMin] + round(($group_row + 0.5) * [$core dy] / $group_rows)}]
        set x [expr {$x - $x % $site_width}]

        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${group}_tie]
        set low [odb::dbNet_create $block ${group}_low]
        [$tie findITerm L] connect $low
        set members [list $tie]

        set index 0
        foreach {count master_name} $::env(SPARE_CELLS) {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "no spare master $master_name"
            }
            for {set copy 0} {$copy < $count} {incr copy} {
                set inst [odb::dbInst_create $block $master ${group}_$index]
                foreach iterm [$inst getITerms] {
                    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                        $iterm connect $clock
                    } elseif {[$iterm isInputSignal]} {
                        $iterm connect $low
                    }
                }
                lappend members $inst
                incr index
            }
        }

        # Members go side by side on three rows around the group's centre,
        # and detailed placement then moves them clear of the taps.
        set row_index [lsearch -integer -sorted -bisect -index 0 $rows $y]
        set row_index [expr {max(1, min([llength $rows] - 2, $row_index))}]
        set widths {0 0 0}
        set slot 0
        foreach inst $members {
            set row [lindex [lindex $rows [expr {$row_index - 1 + $slot}]] 1]
            set offset [lindex $widths $slot]
            $inst setOrient [$row getOrient]
            $inst setLocation [expr {$x + $offset}] [lindex [$row getOrigin] 1]
            $inst setPlacementStatus PLACED
            lset widths $slot [expr {$offset + [[$inst getMaster] getWidth]}]
            set slot [expr {($slot + 1) % 3}]
            set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
            incr spare_count
        }
    }
}
global_connect

# One tie cell serves each group. Repairs would otherwise give every spare
# input a tie cell of its own.
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# LEGALIZATION AND LOCK
# Only the spares are placed at this point, so only they move.
detailed_placement
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
check_placement

set report [open $::env(REPORT_DIR)/spares.rpt w]
puts $report "spare_groups [expr {$columns * $group_rows}]"
puts $report "spare_cells $spare_count"
puts $report "spare_area_um2 [format %.3f $spare_area]"
close $report
