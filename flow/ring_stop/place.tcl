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
# The hops and the four same-cycle paths of the latency count, by register.
proc path_end {option pattern} {
    if {$pattern eq "-"} {
        return {}
    }
    set objects [get_ports -quiet $pattern]
    if {![llength $objects]} {
        set objects [get_pins -quiet $pattern]
    }
    if {![llength $objects]} {
        error "no port or pin matches $pattern"
    }
    list $option $objects
}
set named [open $::env(REPORT_DIR)/place_paths.rpt w]
set summary {}
set paths [open $::env(PATHS_FILE)]
while {[gets $paths line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    lassign $line label from to
    set ends [concat [path_end -from $from] [path_end -to $to]]
    with_output_to_variable text { report_checks -path_delay max {*}$ends -fields {fanout} -digits 1 }
    regexp {Startpoint: (\S+)} $text -> start
    regexp {Endpoint: (\S+)} $text -> end
    regexp {(-?[\d.]+)\s+slack} $text -> slack
    set cells [regexp -all -line {^\s+\d+\s+\S+\s+\S+ [v^] \S+/\S+ \(} $text]
    lappend summary [format "%-28s %8s %5d  %s -> %s" $label $slack $cells $start $end]
    append paths_text "==== $label\n$text\n"
}
close $paths
puts $named [format "%-28s %8s %5s  %s" label slack cells "start -> end"]
puts $named [join $summary \n]
puts $named "\n$paths_text"
close $named

# THRESHOLD MIX
set counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        dict incr counts $vt
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set vt_report [open $::env(REPORT_DIR)/place_vt.rpt w]
dict for {vt count} $counts {
    puts $vt_report [format "%-3s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $vt_report

report_design_area
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
