# LIBRARIES
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach library $::env(LIB_FILES) {
    read_liberty $library
}

# DESIGN
if {[catch {read_def $::env(INPUT_DEF)} error] || [ord::get_db_block] eq "NULL"} {
    puts "ESTIMATE FAIL: $::env(INPUT_DEF) cannot be read"
    exit 1
}
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
estimate_parasitics -placement -spef_file $::env(OUTPUT_SPEF)
if {![file exists $::env(OUTPUT_SPEF)] || [file size $::env(OUTPUT_SPEF)] == 0} {
    puts "ESTIMATE FAIL: no parasitics written"
    exit 1
}
puts "estimated parasitics of [llength [[ord::get_db_block] getNets]] nets in $::env(OUTPUT_SPEF)"
