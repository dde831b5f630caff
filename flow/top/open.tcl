# LIBRARIES
# From the clock tree on, a stage loads the fast corner beside the slow one,
# so that one repair sees setup at SS and hold at FF.
set_thread_count $::env(THREADS)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
if {[info exists ::env(FAST_LIB_FILES)]} {
    define_corners slow fast
    foreach library $::env(LIB_FILES) {
        read_liberty -corner slow $library
    }
    foreach library $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $library
    }
} else {
    foreach library $::env(LIB_FILES) {
        read_liberty $library
    }
}
set_dont_use $::env(DONT_USE)

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
}
read_sdc $::env(SDC_FILE)

# WIRE VALUES
# The platform gives M8 and M9 no resistance, which stops drop analysis. They
# take the values of the kit's extraction rules.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Behind the tree the port delays count from the mean register arrival, which
# moves with the clock wires' parasitics, so stages read the constraints again
# whenever those change or the mode changes. read_sdc only adds, so the
# exceptions and case analysis of the mode read before are cleared first.
proc read_constraints {} {
    unset_path_exceptions -from [all_inputs]
    unset_path_exceptions -from [all_clocks]
    unset_case_analysis [all_inputs]
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    align_output_references
}

# OUTPUT PORTS
# The router's timer takes the early clock arrival at an output's reference
# pin for setup and the late one for hold. Sign-off takes the late one for
# setup and the early one for hold, which reads outputs about 30 ps better at
# SS. Behind the tree each output delay is therefore set again against the
# clock edge, less the arrival that sign-off takes: the late one at the first
# corner for setup, the early one at the last corner for hold.
proc reference_arrival {pin scene side} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {$side eq "max" ? $late : $early}
}

proc align_output_references {} {
    set scenes [lmap scene [sta::scenes] { $scene name }]
    set written [file join $::env(REPORT_DIR) output_delays.sdc]
    write_sdc $written
    set source [open $written]
    set delays [split [read $source] \n]
    close $source
    set pattern {^set_output_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$}
    set arrivals {}
    set count 0
    foreach line $delays {
        if {![regexp $pattern $line -> delay clock side pin port]} {
            continue
        }
        if {![dict exists $arrivals $pin,$side]} {
            set scene [lindex $scenes [expr {$side eq "max" ? 0 : "end"}]]
            dict set arrivals $pin,$side [reference_arrival [get_pins $pin] $scene $side]
        }
        set_output_delay -clock $clock -$side [expr {$delay - [dict get $arrivals $pin,$side]}] [get_ports $port]
        incr count
    }
    file delete $written
    puts "align_output_references: $count output delays set against the clock edge, [dict size $arrivals] arrivals"
}

# Worst and total slack of setup and hold at each corner, in ps.
proc report_corners {path} {
    set report [open $path w]
    puts $report [format "%-6s %9s %11s %9s %11s" corner setup_wns setup_tns hold_wns hold_tns]
    foreach scene [sta::scenes] {
        set figures {}
        foreach side {max min} {
            lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        puts $report [format "%-6s %9.1f %11.1f %9.1f %11.1f" [$scene name] {*}$figures]
    }
    close $report
}

# STOP AND PORT REGISTER ARRIVALS
# A stop's registers see its clock pin's arrival plus the insertion delay that
# its timing model gives (the clock tree path arcs, at the pin's slew). Both
# are compared with the mean arrival at the top's agent-port registers, midway
# between early and late, rising edge.
proc model_insertion {library slew} {
    set file [open $library]
    set text [read $file]
    close $file
    set clock_pin [string first {pin("clk")} $text]
    set next_pin [string first {pin(} $text [expr {$clock_pin + 5}]]
    set group [string range $text $clock_pin $next_pin]
    set arcs [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $group]
    if {[llength $arcs] != 6} {
        error "$library gives no clock tree path arcs on clk"
    }
    set values {}
    foreach {- template table} $arcs {
        regexp [format {lu_table_template\(%s\) \{[^\}]*index_1\("([^"]+)"\)} $template] $text -> index
        set slews [split $index ,]
        set delays [split $table ,]
        set value [lindex $delays end]
        for {set i 1} {$i < [llength $slews]} {incr i} {
            set low [lindex $slews [expr {$i - 1}]]
            set high [lindex $slews $i]
            if {$slew <= $high} {
                set low_delay [lindex $delays [expr {$i - 1}]]
                set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
                set value [expr {$low_delay + $share * ([lindex $delays $i] - $low_delay)}]
                break
            }
        }
        lappend values $value
    }
    expr {([lindex $values 0] + [lindex $values 1]) / 2.0}
}

proc rise_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene $pin }
    if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising arrival at $pin in $scene"
    }
    expr {($early + $late) / 2.0}
}

proc report_stop_skew {path} {
    set libraries [dict create]
    foreach {scene variable} {slow LIB_FILES fast FAST_LIB_FILES} {
        if {[info exists ::env($variable)]} {
            dict set libraries $scene [lsearch -inline -glob $::env($variable) *ring_stop*]
        }
    }
    set ports [get_pins u_agent_port*/*/CLK]
    set report [open $path w]
    puts $report "# stop registers against the mean of [llength $ports] agent-port registers, ps"
    puts $report [format "%-6s %-8s %9s %9s %9s %9s" corner stop clock_pin insertion registers skew]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set arrivals [lmap pin $ports { rise_arrival $pin $corner }]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        puts $report [format "%-6s %-8s %9s %9s %9.1f %9s" $corner ports - - $mean \
            [format "%.1f..%.1f" [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]]
        set slew_side [expr {$corner eq "fast" ? "slew_min_rise" : "slew_max_rise"}]
        for {set n 0} {$n < 8} {incr n} {
            set pin [get_pins u_stop$n/clk]
            set arrival [rise_arrival $pin $corner]
            set insertion [model_insertion [dict get $libraries $corner] [get_property $pin $slew_side]]
            set registers [expr {$arrival + $insertion}]
            puts $report [format "%-6s %-8s %9.1f %9.1f %9.1f %9.1f" $corner u_stop$n $arrival $insertion $registers [expr {$registers - $mean}]]
        }
    }
    close $report
}

# PATH FIGURES
# Agent outputs leave through a clamp, U-turn hops join the end stops of the
# two rows, and the other hops join neighbours in a row. Slack in ps, worst
# over the corners loaded, or of one corner.
proc worst_slack {arguments {scene ""}} {
    if {$scene ne ""} {
        lappend arguments -scenes $scene
    }
    set path [lindex [find_timing_paths -path_delay max {*}$arguments] 0]
    if {$path eq ""} {
        return 1e9
    }
    get_property $path slack
}

proc worst_between {pairs {scene ""}} {
    set worst 1e9
    foreach pair $pairs {
        lassign $pair from to
        set worst [expr {min($worst, [worst_slack [list -from [get_cells u_stop$from] -to [get_cells u_stop$to]] $scene])}]
    }
    return $worst
}

proc report_path_figures {channel {scene ""}} {
    set agent_outputs [get_ports -filter "direction == output" agt?_*]
    set uturn_pairs {{3 4} {4 3} {7 0} {0 7}}
    set row_pairs {{0 1} {1 2} {2 3} {4 5} {5 6} {6 7} {1 0} {2 1} {3 2} {5 4} {6 5} {7 6}}
    set figures [dict create \
        agent_output_wns_ps [worst_slack [list -to $agent_outputs] $scene] \
        agent_output_from_stop_wns_ps [worst_slack [list -from [get_cells u_stop?] -to $agent_outputs] $scene] \
        uturn_hop_wns_ps [worst_between $uturn_pairs $scene] \
        row_hop_wns_ps [worst_between $row_pairs $scene]]
    dict for {name value} $figures {
        puts $channel "$name [format %.1f $value]"
    }
}

proc report_named_paths {path} {
    set agent_outputs [get_ports -filter "direction == output" agt?_*]
    set paths [open $path w]
    with_output_to_variable text { report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 }
    puts $paths $text
    with_output_to_variable text { report_checks -to $agent_outputs -path_delay max -group_path_count 3 -fields {cap fanout} -digits 1 }
    puts $paths $text
    with_output_to_variable text { report_checks -from [get_cells u_stop?] -to $agent_outputs -path_delay max -fields {cap fanout} -digits 1 }
    puts $paths $text
    foreach pair {{3 4} {4 3} {7 0} {0 7}} {
        lassign $pair from to
        with_output_to_variable text { report_checks -from [get_cells u_stop$from] -to [get_cells u_stop$to] -path_delay max -fields {cap} -digits 1 }
        puts $paths $text
    }
    with_output_to_variable text { report_checks -path_delay min -group_path_count 3 -digits 1 }
    puts $paths $text
    close $paths
}
