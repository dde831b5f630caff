source [file join [file dirname [info script]] open.tcl]

# OUTPUTS
# The database and the DEF are written before extraction, which drops the
# router's patches from the database it works on.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
check_placement

# PARASITICS
# The router's own extractor reads the tree's non-default-rule nets with about
# a quarter less capacitance than sign-off's, which put the top's clock trunks
# 20 ps early. OpenROAD's extractor, as sign-off runs it, reads the DEF instead.
set ::env(INPUT_DEF) $::env(OUTPUT_DEF)
puts [exec openroad -no_splash -threads $::env(THREADS) -exit [file join [file dirname [info script]] .. extract.tcl] 2>@1]
read_spef $::env(OUTPUT_SPEF)
read_constraints

# TIMING OF THE FLOW'S MODE
# scan_en and test_mode are free here, so this covers functional setup and the
# hold of both modes.
report_corners $::env(REPORT_DIR)/final_corners.rpt
set timing $::env(REPORT_DIR)/final_timing.rpt
report_clock_skew > $timing
report_checks -path_delay max -group_path_count 10 -format end >> $timing
report_checks -path_delay min -group_path_count 10 -format end >> $timing
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $timing
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_named_paths $::env(REPORT_DIR)/final_paths.rpt

# INSERTION DELAY
set latency [open $::env(REPORT_DIR)/final_latency.rpt w]
foreach corner {slow fast} {
    puts $latency [format "%-5s %6.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $latency

# TIMING BY MODE
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_constraints
    report_corners $::env(REPORT_DIR)/final_corners_$mode.rpt
}

# AREA AND THRESHOLDS
report_vt_mix $::env(REPORT_DIR)/final_vt.rpt
report_design_area
