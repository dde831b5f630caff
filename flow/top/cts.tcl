source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]

# FENCES
# The fences have done their work in placement. Clock and repair buffers join
# no fence, and inside closed strips they would be legalized tens of microns
# away from their loads, so the fences are lifted from here on.
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# CLOCK ROOT
# The clock enters on the west edge, and the tree starts from one buffer at the
# centre of the spine, beside the stop clock gates. The builder buffers the
# wire from the port and keeps the root where it stands.
set gates [get_cells u_stop_clock_gate*/u_icg]
set x 0
set y 0
foreach gate $gates {
    set box [[$block findInst [get_full_name $gate]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set root_x [expr {$x / [llength $gates] / $dbu}]
set root_y [expr {$y / [llength $gates] / $dbu}]
set root [insert_buffer -net [get_nets -of_objects [get_ports clk]] -buffer_cell $::env(CTS_ROOT_BUFFER) \
    -location [list $root_x $root_y] -buffer_name clock_root -net_name clock_root]
set_dont_touch $root

# TREE
# Clock wires are estimated as routed on M5, not at the platform's 51 ohm/um.
# The builder reads each stop's insertion delay from its timing model and
# drives the stop's clock pin that much earlier than the top's registers. Skew
# is bounded, because the builder otherwise spends it on data paths.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW)
report_cts -out_file $::env(REPORT_DIR)/cts.rpt
estimate_parasitics -placement
read_constraints

# PCLK DELAY
# In shift both clocks run in phase and are timed together, so buffers ahead
# of the pclk tree bring its registers close to the mean clk arrival at SS.
# Without them every pclk to clk path of the configuration handshake misses
# hold in shift by the difference of the two trees. The pclk registers are
# left PCLK_LEAD early, since the clk to pclk paths of the status snapshot are
# the shorter ones.
set target [expr {[mean_clock_arrival clk slow] - $::env(PCLK_LEAD)}]
set pclk_box [[$block findBTerm pclk] getBBox]
set pin_y [expr {([$pclk_box yMin] + [$pclk_box yMax]) / 2}]
set spine_x 1e12
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $pin_y && [$box yMax] >= $pin_y} {
        set spine_x [expr {min($spine_x, [$box xMin])}]
    }
}
# The chain runs back from 21 um inside the spine's west end towards the port.
set delay_buffers 0
while {[expr {$target - [mean_clock_arrival pclk slow]}] > $::env(PCLK_DELAY_STEP) / 2.0} {
    if {$delay_buffers >= 40} {
        error "pclk is still early after $delay_buffers delay buffers"
    }
    set x [expr {$spine_x / double($dbu) + 21.0 - $delay_buffers * 0.5}]
    set_dont_touch [insert_buffer -net [get_nets -of_objects [get_ports pclk]] -buffer_cell $::env(PCLK_DELAY_BUFFER) \
        -location [list $x [expr {$pin_y / double($dbu)}]] -buffer_name pclk_delay -net_name pclk_delay]
    incr delay_buffers
    estimate_parasitics -placement
}
set report [open $::env(REPORT_DIR)/cts_pclk.rpt w]
puts $report "pclk_delay_buffers $delay_buffers"
puts $report [format "clk_mean_slow_ps %.1f" [mean_clock_arrival clk slow]]
puts $report [format "pclk_mean_slow_ps %.1f" [mean_clock_arrival pclk slow]]
close $report
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# Repairs run under the sign-off modes rather than the flow's own, which times
# scan_en at the functional period.
estimate_parasitics -placement
set ::env(SIGNOFF_MODE) func
read_constraints

# REPAIR
# Setup is repaired at SS and hold at FF, in func first. Shift mode then times
# the chains and clk against pclk, and gets a hold pass of its own. Every agent
# input needs some 40 ps of hold padding at FF, because its budget counts from
# the mean register arrival with no delay at all. The kit's hold buffers,
# barred elsewhere as weak cells, are let in for this alone, and the buffer
# allowance is raised. SETUP_REPAIR_FLAGS may keep setup repair from taking
# out buffers, so that every port keeps its own.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(SETUP_REPAIR_FLAGS)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set ::env(SIGNOFF_MODE) shift
read_constraints
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $::env(HOLD_CELLS)

# LEGALIZATION
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
set ::env(SIGNOFF_MODE) func
read_constraints

# REPORTS
report_corners $::env(REPORT_DIR)/cts_corners.rpt
report_stop_skew $::env(REPORT_DIR)/cts_skew.rpt
set timing $::env(REPORT_DIR)/cts_timing.rpt
report_clock_latency -include_internal_latency > $timing
report_checks -path_delay max -group_path_count 10 -format end >> $timing
report_checks -path_delay min -group_path_count 10 -format end >> $timing
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $timing

report_design_area
write_db $::env(OUTPUT_DB)
