# LIBRARIES AND DESIGN
# One corner and one mode a session, as sign-off times them.
foreach library $::env(LIB_FILES) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Sign-off's 5% of on-chip variation.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# CHANGED REGISTERS
# The list names registers with '.' between levels and the netlist with '/',
# and a register keeps its name up to the '$' that synthesis appends.
set source [open $::env(CHANGED_REGISTERS)]
set data_pins {}
foreach name [split [string trim [read $source]] \n] {
    regsub {\$.*$} [string map {. /} $name] {} base
    set pins [get_pins -quiet "${base}\$*/D"]
    if {[llength $pins] != 1} {
        error "register $base has [llength $pins] data pins in $::env(NETLIST)"
    }
    lappend data_pins $pins
}
close $source

# SLACK
# The worst path of the whole design and the worst into each changed
# register, on the session's side, in ps.
set side $::env(SIDE)
set result [open $::env(RESULT) w]
foreach {label arguments} [concat [list design {}] {*}[lmap pin $data_pins { list [get_full_name $pin] [list -to $pin] }]] {
    set path [lindex [find_timing_paths -path_delay $side -sort_by_slack {*}$arguments] 0]
    if {$path eq ""} {
        error "no $side path for $label"
    }
    puts $result [format "%s %.1f %s" $label [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
close $result
