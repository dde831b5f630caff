source [file join [file dirname [info script]] open.tcl]

# CONSTRAINTS
# The port delays count from the mean register arrival, so the constraints
# are written behind the final parasitics with propagated clocks.
if {[info exists ::env(OUTPUT_SDC)]} {
    read_spef $::env(INPUT_SPEF)
    read_constraints
    write_sdc $::env(OUTPUT_SDC)
}

# NETLISTS
# Fill, decap and tap cells go only into the physical netlist, which also
# carries the supply pins. Tie cells are logic and stay in both.
if {[info exists ::env(OUTPUT_NETLIST)]} {
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $::env(OUTPUT_NETLIST)
    write_verilog -include_pwr_gnd $::env(OUTPUT_PHYSICAL_NETLIST)
}
