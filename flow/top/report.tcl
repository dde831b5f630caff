source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
estimate_parasitics -placement

# PATH GROUPS
# Agent outputs leave through a clamp, U-turn hops join the end stops of the
# two rows, and the other hops join neighbours in a row.
set agent_outputs [get_ports -filter "direction == output" agt?_*]
set uturn_pairs {{3 4} {4 3} {7 0} {0 7}}
set row_pairs {{0 1} {1 2} {2 3} {4 5} {5 6} {6 7} {1 0} {2 1} {3 2} {5 4} {6 5} {7 6}}

proc worst_between {pairs} {
    set worst 1e9
    foreach pair $pairs {
        lassign $pair from to
        set path [lindex [find_timing_paths -from [get_cells u_stop$from] -to [get_cells u_stop$to] -path_delay max] 0]
        if {$path ne ""} {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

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
puts $report "agent_output_wns_ps [format %.1f [get_property [lindex [find_timing_paths -to $agent_outputs -path_delay max] 0] slack]]"
puts $report "agent_output_from_stop_wns_ps [format %.1f [get_property [lindex [find_timing_paths -from [get_cells u_stop?] -to $agent_outputs -path_delay max] 0] slack]]"
puts $report "uturn_hop_wns_ps [format %.1f [worst_between $uturn_pairs]]"
puts $report "row_hop_wns_ps [format %.1f [worst_between $row_pairs]]"
foreach region [$block getRegions] {
    puts $report "fill_[$region getName]_pct [format %.1f [region_fill $region]]"
}
close $report

# PATHS
set paths [open $::env(REPORT_DIR)/paths.rpt w]
with_output_to_variable text { report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 }
puts $paths $text
with_output_to_variable text { report_checks -to $agent_outputs -path_delay max -group_path_count 3 -fields {cap fanout} -digits 1 }
puts $paths $text
with_output_to_variable text { report_checks -from [get_cells u_stop?] -to $agent_outputs -path_delay max -fields {cap fanout} -digits 1 }
puts $paths $text
foreach pair $uturn_pairs {
    lassign $pair from to
    with_output_to_variable text { report_checks -from [get_cells u_stop$from] -to [get_cells u_stop$to] -path_delay max -fields {cap} -digits 1 }
    puts $paths $text
}
with_output_to_variable text { report_checks -path_delay min -group_path_count 3 -digits 1 }
puts $paths $text
close $paths
