source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set start [clock seconds]

# STOP OUTPUT NETS
# Every net driven by a stop stays a plain wire. A hop goes straight to the
# next stop, and an agent or status output reaches its clamp first, because a
# VDD cell ahead of the clamp would hang on a dead input while VDD_RING is off.
set stop_nets 0
foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal]} {
            $net setDoNotTouch 1
            incr stop_nets
            break
        }
    }
}

# PORT BUFFERS
# Agent port buffers join the fence of their stop's strip segment.
buffer_ports -inputs -outputs
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {![regexp {^agt(\d)_} [$bterm getName] -> number]} continue
    set region [$block findRegion strip$number]
    foreach iterm [[$bterm getNet] getITerms] {
        $region addInst [$iterm getInst]
        incr port_buffers
    }
}

# REGION MEMBERSHIP
source [file join [file dirname [info script]] regions.tcl]
set adopted [adopt_free_cells neighbours]

# GLOBAL PLACEMENT
# The placer is kept from buffering, so that every new buffer can join its
# region before it is legalized.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0

# DRIVERS AND LOADS
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
incr adopted [adopt_free_cells place]
detailed_placement

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup
incr adopted [adopt_free_cells place]
detailed_placement
check_placement -verbose
set seconds [expr {[clock seconds] - $start}]

# REPORT
set top_cells 0
set top_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr top_cells
    set top_area [expr {$top_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set report [open $::env(REPORT_DIR)/place.rpt w]
puts $report "stop_output_nets_kept $stop_nets"
puts $report "agent_port_buffers $port_buffers"
puts $report "cells_joined_to_regions $adopted"
puts $report "top_cells $top_cells"
puts $report "top_cell_area_um2 [format %.1f $top_area]"
puts $report "place_seconds $seconds"
close $report

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
write_verilog [file rootname $::env(OUTPUT_DB)].v
