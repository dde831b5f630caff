source [file join [file dirname [info script]] open.tcl]

# ABSTRACT
# Every layer that the top uses is blocked over the whole die, so the chip
# reaches the block only through its pins and the M9 supply straps.
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
