# LIBRARIES
# Stages from the clock tree on load the fast corner beside the slow one, so
# that one repair sees setup at SS and hold at FF.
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
set_dont_use $::env(DONT_USE_CELLS)

# DESIGN
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
}

# CONSTRAINTS
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Behind the tree the port delays count from the mean register arrival, which
# moves with the clock wires' parasitics. Stages read the constraints again
# whenever those change.
proc read_constraints {} {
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

# The paths named in PATHS_FILE (the hops and the four same-cycle paths of the
# latency count), by register, with their slack and depth.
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

proc report_named_paths {path} {
    set summary {}
    set paths_text ""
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
    set named [open $path w]
    puts $named [format "%-28s %8s %5s  %s" label slack cells "start -> end"]
    puts $named [join $summary \n]
    puts $named "\n$paths_text"
    close $named
}

# Cells of each threshold voltage, taps and fill aside.
proc report_vt_mix {path} {
    set counts {R 0 L 0 SL 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
            dict incr counts $vt
        }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set report [open $path w]
    dict for {vt count} $counts {
        puts $report [format "%-3s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
    }
    close $report
}
