foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# VIEW
# The supply grid and the fill would hide the cells and the signal wires under
# them. They are taken out of this session's copy only, since save_image
# without the GUI takes a single display option.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

save_image -width $::env(IMAGE_WIDTH) $::env(OUTPUT_IMAGE)
