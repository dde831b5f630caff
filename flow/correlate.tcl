# LIBRARIES AND DESIGN
# One corner a session, as sign-off times it.
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# SLACK AT EACH ENDPOINT
set side $::env(SIDE)
set endpoints [open $::env(ENDPOINTS)]
set result [open $::env(RESULT) w]
while {[gets $endpoints name] >= 0} {
    set object [get_ports -quiet $name]
    if {![llength $object]} {
        set object [get_pins -quiet $name]
    }
    if {![llength $object]} {
        error "no port or pin $name"
    }
    set command [list report_checks -path_delay $side -to $object -format end -digits 2]
    with_output_to_variable text $command
    if {![regexp -line {^\S.*\s(-?[\d.]+) \((MET|VIOLATED)\)$} $text -> slack]} {
        error "no $side path to $name"
    }
    puts $result "$name $slack"
}
close $result
