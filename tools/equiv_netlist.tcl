# The scan outputs are tied low in the RTL and read the chains in layout, so
# they are taken off this copy of the netlist, as off the reference.
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_db $::env(INPUT_DB)
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(OUTPUT_NETLIST)
