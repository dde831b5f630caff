source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL PLACEMENT
# It starts from the scan stage's placement, by which the chains were ordered.
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY)

# PORT BUFFERS, DESIGN RULES AND SETUP
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup

# LEGALIZATION
detailed_placement
improve_placement
check_placement
global_connect
estimate_parasitics -placement

# SUPPLY PINS
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    error "supply pins on no net: [lrange $floating 0 9]"
}

# CONSTRAINT GAPS
with_output_to_variable gaps { check_setup -verbose }
if {[string trim $gaps] ne ""} {
    puts $gaps
    error "the constraints leave paths unchecked"
}

# TIMING
set timing $::env(REPORT_DIR)/place_timing.rpt
report_worst_slack -max > $timing
report_tns >> $timing
report_worst_slack -min >> $timing
report_checks -path_delay max -group_path_count 10 -format end >> $timing
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

# NAMED PATHS
report_named_paths $::env(REPORT_DIR)/place_paths.rpt

# THRESHOLD MIX
report_vt_mix $::env(REPORT_DIR)/place_vt.rpt

report_design_area
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
