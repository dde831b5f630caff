source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]

# OUTPUTS
# The database and the DEF are written before extraction, which drops the
# router's patches from the database it works on.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
check_placement

# RING NETS
# A net that a stop drives into the next stop must carry no top cell, since a
# VDD cell on it would hang on a dead input while VDD_RING is off.
set ring_nets 0
set ring_nets_with_cells 0
foreach net [$block getNets] {
    set stop_pins 0
    set stop_driver 0
    set cells 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            incr stop_pins
            set stop_driver [expr {$stop_driver || [$iterm isOutputSignal]}]
        } else {
            incr cells
        }
    }
    if {$stop_driver && $stop_pins >= 2} {
        incr ring_nets
        if {$cells} {
            incr ring_nets_with_cells
        }
    }
}
set report [open $::env(REPORT_DIR)/final_ring_nets.rpt w]
puts $report "ring_nets $ring_nets"
puts $report "ring_nets_with_top_cells $ring_nets_with_cells"
close $report

# PARASITICS
# The router's own extractor reads the tree's non-default-rule nets with about
# a quarter less capacitance than sign-off's, which put the top's clock trunks
# 20 ps early. OpenROAD's extractor, as sign-off runs it, reads the DEF instead.
set ::env(INPUT_DEF) $::env(OUTPUT_DEF)
puts [exec openroad -no_splash -threads $::env(THREADS) -exit [file join [file dirname [info script]] .. extract.tcl] 2>@1]
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(OUTPUT_SPEF)
}

# TIMING BY MODE
set figures [open $::env(REPORT_DIR)/final_figures.rpt w]
foreach mode {shift func} {
    set ::env(SIGNOFF_MODE) $mode
    read_constraints
    report_corners $::env(REPORT_DIR)/final_corners_$mode.rpt
    foreach scene [sta::scenes] {
        puts $figures "# $mode [$scene name]"
        report_path_figures $figures [$scene name]
    }
}
close $figures

# FUNCTIONAL REPORTS
report_stop_skew $::env(REPORT_DIR)/final_skew.rpt
report_named_paths $::env(REPORT_DIR)/final_paths.rpt
set timing $::env(REPORT_DIR)/final_timing.rpt
report_clock_latency -include_internal_latency > $timing
report_checks -path_delay max -group_path_count 10 -format end >> $timing
report_checks -path_delay min -group_path_count 10 -format end >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# AREA AND THRESHOLDS
set counts {R 0 L 0 SL 0}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / 1e6}]
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $::env(REPORT_DIR)/final_cells.rpt w]
puts $report "top_cells $total"
puts $report "top_cell_area_um2 [format %.1f $area]"
dict for {vt count} $counts {
    puts $report [format "vt_%s %d %.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report
