# LIBRARIES
# One corner a session. The stop comes in as its netlist, so its Liberty view
# is not read.
foreach library $::env(LIB_FILES) {
    read_liberty $library
}

# DESIGN
read_verilog $::env(STOP_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $::env(TOP_DESIGN)

set stops {}
foreach cell [get_cells u_stop*] {
    if {[regexp {^u_stop\d+$} [get_full_name $cell]]} {
        lappend stops [get_full_name $cell]
    }
}
set stops [lsort -dictionary $stops]
if {[llength $stops] != 8} {
    puts "FLAT FAIL: expected eight stops, found $stops"
    exit 1
}

# PARASITICS
# Each stop's SPEF is read under its instance. The top's comes from extraction
# after routing, or from an estimate on the placed top.
read_spef $::env(TOP_SPEF)
foreach stop $stops {
    read_spef -path $stop $::env(STOP_SPEF)
}

# Every driver whose net has loads must have parasitics. A SPEF of another
# netlist version leaves many without. Unused outputs and tie cells, whose
# nets the estimate leaves out, may lack them.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare 0
set bare_names {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found*" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr bare
        lappend bare_names $name
    }
}
puts "loaded nets without parasitics: $bare [lrange $bare_names 0 9]"
if {$bare} {
    puts "FLAT FAIL: $bare loaded nets have no parasitics"
    exit 1
}

# CONSTRAINTS
# The committed SDC of the top, in the mode that SIGNOFF_MODE names. A top
# without its clock tree (CLOCKS=ideal) is timed with ideal clocks. A test
# case may add its own lines after the SDC.
set ideal [expr {[info exists ::env(CLOCKS)] && $::env(CLOCKS) eq "ideal"}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc $::env(SDC_FILE)
if {$ideal} {
    puts "clocks: ideal, the top has no clock tree yet"
} else {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    source $::env(EXTRA_SDC)
}

# PATH GROUPS
# Each group is the set of paths through some stop pins or to some ports.
proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    list [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

set groups {}
foreach stop $stops {
    regexp {(\d+)$} $stop -> number
    set next "u_stop[expr {($number + 1) % 8}]"
    set previous "u_stop[expr {($number + 7) % 8}]"
    set kind [expr {$number == 3 || $number == 7 ? "U-turn" : "hop"}]
    lappend groups "request $kind $stop to $next" [list -through [get_pins $stop/req_out_*]]
    set kind [expr {$number == 4 || $number == 0 ? "U-turn" : "hop"}]
    lappend groups "response $kind $stop to $previous" [list -through [get_pins $stop/presp_out_*]]
}

# Stop pins other than the ring's and the clock's.
proc side_pins {stops direction} {
    set pins {}
    foreach pin [get_pins -filter "direction == $direction" [lmap stop $stops { string cat $stop /* }]] {
        set name [lindex [split [get_full_name $pin] /] end]
        if {![regexp {^(req|presp)_(in|out)_|^clk$} $name]} {
            lappend pins $pin
        }
    }
    return $pins
}
set stop_outputs [side_pins $stops output]
set stop_inputs [side_pins $stops input]
lappend groups "stop outputs into the top" [list -through $stop_outputs]
lappend groups "top into stop inputs" [list -through $stop_inputs]

set failed 0
set report [open $::env(REPORT) w]
proc say {line} {
    puts $line
    puts $::report $line
}

say [format "%-40s %9s %9s  %s" group setup_ps hold_ps "worst setup path"]
foreach {name arguments} $groups {
    set setup [worst max {*}$arguments]
    set hold [worst min {*}$arguments]
    if {![llength $setup] || ![llength $hold]} {
        set line [format "%-40s %9s %9s  %s" $name - - "no constrained path"]
        incr failed
    } else {
        set line [format "%-40s %9.1f %9.1f  %s -> %s" $name [lindex $setup 0] [lindex $hold 0] [lindex $setup 1] [lindex $setup 2]]
        if {[lindex $setup 0] < 0 || [lindex $hold 0] < 0} {
            incr failed
        }
    }
    say $line
}

# AGENT OUTPUTS
# Every agt* output is timed to its port, and the worst of each port name is
# listed.
set outputs [get_ports -filter "direction == output" agt*]
set paths [find_timing_paths -path_delay max -to $outputs -group_path_count [llength $outputs] -endpoint_path_count 1]
set timed [llength $paths]
set by_port {}
foreach path $paths {
    set slack [get_property $path slack]
    regsub {\[\d+\]$} [get_full_name [get_property $path endpoint]] {} port
    if {![dict exists $by_port $port] || $slack < [dict get $by_port $port]} {
        dict set by_port $port $slack
    }
}
say [format "agent outputs timed: %d of %d" $timed [llength $outputs]]
if {$timed != [llength $outputs]} {
    incr failed
}
foreach port [lsort -dictionary [dict keys $by_port]] {
    set slack [dict get $by_port $port]
    puts $report [format "  %-24s %9.1f" $port $slack]
    if {$slack < 0} {
        incr failed
    }
}
set worst_output [lindex [lsort -real [dict values $by_port]] 0]
say [format "worst agent output setup slack: %.1f ps" $worst_output]

# WHOLE DESIGN
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_total [total_negative_slack -max]
set hold_total [total_negative_slack -min]
say [format "whole design: setup %.1f ps (total %.1f), hold %.1f ps (total %.1f)" $setup $setup_total $hold $hold_total]
foreach side {max min} name {setup hold} {
    set path [worst $side]
    say [format "  worst %s path: %s -> %s" $name [lindex $path 1] [lindex $path 2]]
}
if {$setup < 0 || $hold < 0} {
    incr failed
}
puts $report ""
close $report
report_checks -path_delay max -fields {fanout capacitance slew} -digits 1 >> $::env(REPORT)
report_checks -path_delay min -fields {fanout capacitance slew} -digits 1 >> $::env(REPORT)

if {$failed} {
    puts "FLAT FAIL: $failed groups or figures below zero or unconstrained"
    exit 1
}
puts "FLAT PASS"
exit 0
