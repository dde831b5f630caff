source [file join [file dirname [info script]] open.tcl]

# LAYERS
# Signals and clocks stay on M2 to M7. M8 and M9 carry only the supplies.
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# GLOBAL ROUTE
# Without -allow_congestion the router stops with an error on any overflow.
global_route -congestion_report_file $::env(REPORT_DIR)/grt_congestion.rpt
estimate_parasitics -global_routing
set ::env(SIGNOFF_MODE) func
read_constraints
report_corners $::env(REPORT_DIR)/grt_before_repair.rpt

# REPAIR ON GLOBAL ROUTES
# SETUP_REPAIR_FLAGS as in the clock tree stage.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(SETUP_REPAIR_FLAGS)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set ::env(SIGNOFF_MODE) shift
read_constraints
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# The shift pass sees 10 ns of setup and may pad an agent output far past
# what the clk cycle allows. Func setup is repaired again behind it, then
# func hold.
set ::env(SIGNOFF_MODE) func
read_constraints
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(SETUP_REPAIR_FLAGS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement
global_route -end_incremental
global_connect

# REPORTS
estimate_parasitics -global_routing
set ::env(SIGNOFF_MODE) func
read_constraints
report_corners $::env(REPORT_DIR)/grt_corners.rpt
set timing $::env(REPORT_DIR)/grt_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end > $timing
report_checks -path_delay min -group_path_count 10 -format end >> $timing
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

report_design_area
write_db $::env(OUTPUT_DB)
