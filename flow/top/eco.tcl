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

# DRIVERS NEAR THE SLEW LIMIT
# Sign-off judges the slew of every net in each mode, the scan enable's too,
# while the repairs from the tree on run in func mode, where scan_en is held
# at 0, so that its nets get no slew repair after placement. With
# SLEW_TWIN_PS set, the routed wires are extracted as sign-off extracts them
# and timed with the test controls free, as the flow's constraints leave
# them, and each RVT driver of a pin slower than SLEW_TWIN_PS at SS takes its
# LVT twin, which has the same outline and pins.
if {[info exists ::env(SLEW_TWIN_PS)] && $::env(SLEW_TWIN_PS) ne ""} {
    set work [file rootname $::env(OUTPUT_DB)]
    write_def $work.def
    set ::env(INPUT_DEF) $work.def
    set ::env(OUTPUT_SPEF) $work.spef
    puts [exec openroad -no_splash -threads $::env(THREADS) -exit [file join [file dirname [info script]] .. extract.tcl] 2>@1]
    read_spef $work.spef
    proc slow_pins {limit} {
        set_max_transition $limit [current_design]
        with_output_to_variable text { report_check_types -max_slew -violators }
        set pins {}
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)$} $line -> pin slew]} {
                lappend pins $pin $slew
            }
        }
        return $pins
    }
    set twins 0
    set drivers {}
    foreach {pin slew} [slow_pins $::env(SLEW_TWIN_PS)] {
        foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    foreach name [dict keys $drivers] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L twin]} continue
        set twin_master [[ord::get_db] findMaster $twin]
        if {$twin_master eq "NULL" || ![$inst swapMaster $twin_master]} {
            error "$name takes no $twin"
        }
        incr twins
    }
    set left [expr {[llength [slow_pins $::env(SLEW_TWIN_PS)]] / 2}]
    puts "drivers over $::env(SLEW_TWIN_PS) ps given their LVT twin: $twins of [dict size $drivers]; pins still over: $left"
    file delete $work.def $work.spef
}
check_placement
write_db $::env(OUTPUT_DB)
