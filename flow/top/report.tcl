source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
estimate_parasitics -placement

# REGION FILL
# Cell area over row area inside each fence.
proc region_fill {region} {
    set box [lindex [$region getBoundaries] 0]
    set cells 0.0
    foreach inst [$region getRegionInsts] {
        set master [$inst getMaster]
        set cells [expr {$cells + [$master getWidth] * double([$master getHeight])}]
    }
    set rows 0.0
    foreach row [[ord::get_db_block] getRows] {
        set bbox [$row getBBox]
        set x0 [expr {max([$bbox xMin], [$box xMin])}]
        set x1 [expr {min([$bbox xMax], [$box xMax])}]
        if {[$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax] && $x1 > $x0} {
            set rows [expr {$rows + ($x1 - $x0) * double([$bbox dy])}]
        }
    }
    expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}
}

set report [open $::env(REPORT_DIR)/place.rpt a]
puts $report "mode $::env(SIGNOFF_MODE)"
puts $report "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
report_path_figures $report
foreach region [$block getRegions] {
    puts $report "fill_[$region getName]_pct [format %.1f [region_fill $region]]"
}
close $report

report_named_paths $::env(REPORT_DIR)/paths.rpt
