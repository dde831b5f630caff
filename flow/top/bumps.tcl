# BUMP ARRAY
# Bumps repeat VDD_RING, VDD and VSS along a row, and each row starts one net
# later than the row below. A bump feeds every M9 strap of its net under its
# pad, over the whole length that the pad covers, so each such strap gets feed
# points every 3.2 um along the pad.
set bump_nets {VDD_RING VDD VSS}
set m9_straps {}
foreach net $bump_nets {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                dict lappend m9_straps $net [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]] [um [$box yMax]]]
            }
        }
    }
}

set bump_table {}
set feed_points {}
for {set row 0} {$row < $bump_rows} {incr row} {
    for {set column 0} {$column < $bump_columns} {incr column} {
        set net [lindex $bump_nets [expr {($column + $row) % 3}]]
        set x [expr {$bump_x0 + $column * $bump_pitch}]
        set y [expr {$bump_y0 + $row * $bump_pitch}]
        set points 0
        foreach strap [dict get $m9_straps $net] {
            lassign $strap strap_x low high
            if {abs($strap_x - $x) <= $bump_pad / 2 && $y >= $low && $y <= $high} {
                foreach step {-2 -1 0 1 2} {
                    dict lappend feed_points $net [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + 3.2 * $step}]]
                }
                incr points
            }
        }
        if {!$points} {
            error "bump $net at ($x, $y) has no M9 strap of its net under its pad"
        }
        lappend bump_table [format "%d %d %-8s %8.3f %8.3f %d" $row $column $net $x $y $points]
    }
}

set sources [open $::env(REPORT_DIR)/power_sources.toml w]
puts $sources "\[power\]"
foreach net $bump_nets {
    puts $sources "sources.$net = \[[join [dict get $feed_points $net] {, }]\]"
}
close $sources

set bumps [open $::env(REPORT_DIR)/bumps.rpt w]
puts $bumps "row column net x_um y_um straps"
puts $bumps [join $bump_table \n]
close $bumps
