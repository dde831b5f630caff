source [file join [file dirname [info script]] open.tcl]

# PARASITICS
read_spef $::env(INPUT_SPEF)
read_constraints

# TIMING MODEL
write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) $::env(OUTPUT_LIB)

# ABSTRACT
# Every layer that the tile uses is blocked over the whole die, so the top
# routes across the tile only on M7 and above.
if {[info exists ::env(OUTPUT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}
