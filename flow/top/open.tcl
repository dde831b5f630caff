# LIBRARIES
set_thread_count $::env(THREADS)
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach library $::env(LIB_FILES) {
    read_liberty $library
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
