source [file join [file dirname [info script]] open.tcl]

# PORT NETS
# Later repairs may take a port's buffer out or hang logic straight on the
# port, which sign-off refuses, so every net at a port but the clock's is held.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$bterm getName] ne "clk"} {
        $net setDoNotTouch 1
    }
}

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, but the tree is routed on
# M5 at 19, so the estimate takes M5's values.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# TREE
# The tree builder spends skew on data paths unless it is bounded, and
# sign-off holds every port register close to the mean arrival. The bound is
# CTS_MAX_SKEW, passed in the tool's own options (CTS_TOOL_OPTIONS).
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    {*}$::env(CTS_TOOL_OPTIONS)
report_cts -out_file $::env(REPORT_DIR)/cts.rpt

# CONSTRAINTS BEHIND THE TREE
estimate_parasitics -placement
read_constraints

# REPAIR
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

# LEGALIZATION
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
read_constraints

# REPORTS
report_corners $::env(REPORT_DIR)/cts_corners.rpt
set timing $::env(REPORT_DIR)/cts_timing.rpt
report_clock_latency > $timing
report_clock_skew >> $timing
report_checks -path_delay max -group_path_count 10 -format end >> $timing
report_checks -path_delay min -group_path_count 10 -format end >> $timing
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $timing

# INSERTION DELAY
# The top drives the tile's clock pin early by the mean register arrival.
set latency [open $::env(REPORT_DIR)/cts_latency.rpt w]
foreach corner {slow fast} {
    puts $latency [format "%-5s %6.1f ps" $corner [mean_clock_arrival clk $corner]]
}
close $latency

report_design_area
write_db $::env(OUTPUT_DB)
