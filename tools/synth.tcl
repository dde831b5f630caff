# LIBRARIES
set_thread_count $::env(THREADS)
foreach library $::env(LIB_FILES) {
    read_liberty $library
}

# Flops are kept to DFFHQN, which has a scan twin (SDFH) for the swap after the
# floorplan. Scan flops themselves come only with that swap.
set_dont_use [concat $::env(DONT_USE_CELLS) SDF*]

# DESIGN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# CLOCK GATING
# Enables of registers become clock gates only where a release's settings name
# the gate cell. Release 1.0 infers none.
if {[info exists ::env(CLOCK_GATE_CELL)] && $::env(CLOCK_GATE_CELL) ne ""} {
    set_clock_gating -not_behind_gates -cells $::env(CLOCK_GATE_CELL) -min_bits $::env(CLOCK_GATE_MIN_BITS)
}

# SYNTHESIS
synthesize -stages $::env(OUT_DIR)/stages
report_results
report_results > $::env(OUT_DIR)/results.rpt
report_cell_usage > $::env(OUT_DIR)/cells.rpt
write_register_record $::env(OUT_DIR)/registers.txt
write_netlist $::env(OUT_DIR)/$::env(DESIGN_NAME).v

# THRESHOLD MIX
set counts {R 0 L 0 SL 0}
set usage [open $::env(OUT_DIR)/cells.rpt]
while {[gets $usage line] >= 0} {
    if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count vt]} {
        dict incr counts $vt $count
    }
}
close $usage
set total [expr [join [dict values $counts] +]]
set report [open $::env(OUT_DIR)/vt.rpt w]
dict for {vt count} $counts {
    puts $report [format "%-3s %6d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report
