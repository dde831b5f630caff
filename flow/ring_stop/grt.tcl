source [file join [file dirname [info script]] open.tcl]

# LAYERS
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)

# GLOBAL ROUTE
# Without -allow_congestion the router stops with an error on any overflow.
global_route -congestion_report_file $::env(REPORT_DIR)/grt_congestion.rpt
estimate_parasitics -global_routing
read_constraints
report_corners $::env(REPORT_DIR)/grt_before_repair.rpt

# REPAIR ON GLOBAL ROUTES
# Legalization moves the clock sinks a little, and the register that the port
# delays count from is then chosen anew, which can take 20 ps from the ring
# outputs. A second round repairs against the new choice.
foreach round {1 2} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
    detailed_placement
    check_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    read_constraints
}

# INPUT BUFFERS
# The placement stage's port buffering leaves some inputs out, and its setup
# repair may hang logic straight on such a port, which sign-off refuses. Such
# an input gets a buffer here, and its net is held again.
global_route -start_incremental
set rebuffered 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] eq "CLOCK"} continue
    set net [$bterm getNet]
    set logic 0
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set logic 1
        }
    }
    if {$logic} {
        $net setDoNotTouch 0
        insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
            -buffer_name port_buffer -net_name port_net
        $net setDoNotTouch 1
        incr rebuffered
    }
}
puts "inputs buffered again: $rebuffered"
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
read_constraints
global_connect

# REPORTS
report_corners $::env(REPORT_DIR)/grt_corners.rpt
set timing $::env(REPORT_DIR)/grt_timing.rpt
report_clock_skew > $timing
report_checks -path_delay max -group_path_count 10 -format end >> $timing
report_checks -path_delay min -group_path_count 10 -format end >> $timing
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

report_design_area
write_db $::env(OUTPUT_DB)
