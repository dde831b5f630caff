source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]

# HOLD CELLS BEHIND THE CLAMPS
# The tile's timing view gives a stop's clock-to-output about 50 ps shorter
# than the stop's netlist does, so hold cells placed after a clamp left agent
# outputs of stop 5 up to 13.3 ps short in flat timing (top-signoff-06). Each
# hold cell between a clamp and an agent output port takes its LVT twin,
# which has the same outline and pins, so no wire moves. At FF these outputs
# keep over 50 ps of hold, and the twin gives up less than a third of it.
set swapped 0
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match agt* [$bterm getName]]} continue
    set net [$bterm getNet]
    set found 0
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^(HB\dxp67|BUF\w+)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> kind vt]} break
        if {[string match HB* $kind] && $vt eq "R"} {
            if {![$inst swapMaster [[ord::get_db] findMaster ${kind}_ASAP7_75t_L]]} {
                error "[$inst getName] takes no ${kind}_ASAP7_75t_L"
            }
            incr swapped
            set found 1
        }
        set input "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        set net $input
    }
    incr ports $found
}
puts "hold cells given their LVT twin: $swapped, on $ports agent outputs"
check_placement
write_db $::env(OUTPUT_DB)
