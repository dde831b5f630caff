source [file join [file dirname [info script]] open.tcl]

# FILL
# Fillers and decaps go in before detailed routing, because the decaps carry
# M1 shapes that wires laid first could run into.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# DETAILED ROUTE
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORT_DIR)/route_drc.rpt \
    -verbose 1

write_db $::env(OUTPUT_DB)
