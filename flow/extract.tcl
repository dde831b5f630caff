# LAYOUT
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(INPUT_DEF)

# VIA RESISTANCE
# The platform lists each via's resistance in kilo-ohms among its wire values,
# and extraction reads a cut layer's resistance in ohms.
set values [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $values] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via kilo_ohms]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {1000 * $kilo_ohms}]
    }
}
close $values

# EXTRACTION
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
