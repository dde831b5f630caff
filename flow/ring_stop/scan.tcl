source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold, under its own
# name. SDFH has only QN, like DFFHQN, so the function is unchanged and each
# chain inverts the shifted bit at every stage.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    lappend scan_flops $flop
}

# SPARE FLOPS
# Spare flops are placed and locked as scan flops before this stage. They join
# the chains like the others, so that every scan flop of the tile shifts.
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "LOCKED"} {
        continue
    }
    foreach pin {SI SE} {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        $tie setDoNotTouch 1
    }
    [$inst findITerm SE] connect $scan_enable
    lappend scan_flops $inst
}

# INFERRED CLOCK GATES
# Synthesis ties the test enable of the clock gates that it infers low. Each
# such gate is opened by scan_en instead, so that its flops shift.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set tied 0
    foreach iterm [[$test_enable getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            set tied 1
        }
    }
    if {$tied} {
        $test_enable disconnect
        $test_enable connect $scan_enable
    }
}
global_connect

# FIRST PLACEMENT
global_placement -density $::env(PLACE_DENSITY)

# CHAINS BY LOCATION
# The core is cut into one vertical strip per chain, west to east. A chain
# climbs the west half of its strip and comes down the east half, so both
# of its ends lie near the spine pins on the south edge.
proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y $inst
}
set flops [lsort -integer -index 0 [lmap flop $scan_flops { location $flop }]]
set chains $::env(SCAN_CHAINS)
set per_chain [expr {([llength $flops] + $chains - 1) / $chains}]
set report [open $::env(REPORT_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $strip] / 2}]
    set climb [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set descend [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order [lmap entry [concat $climb $descend] { lindex $entry 2 }]

    set wire 0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        lassign [$from getLocation] x0 y0
        lassign [$to getLocation] x1 y1
        incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    puts $report [format "# chain %d: %d flops, %.0f um between them" $chain [llength $order] [expr {$wire / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $previous
        }
        puts $report "$chain [$flop getName]"
    }

    # The scan output was tied low in the netlist. It now reads the last flop.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    $scan_out connect $previous
}
close $report

# TIE CLEAN-UP
# Tie cells and buffers that only drove the scan outputs now drive nothing.
proc has_loads {net} {
    if {$net eq "NULL"} {
        return 0
    }
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] || [$inst getPlacementStatus] eq "LOCKED"} {
            continue
        }
        set outputs {}
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend outputs [$iterm getNet]
                set loaded [expr {$loaded || [has_loads [$iterm getNet]]}]
            }
        }
        if {$loaded} {
            continue
        }
        odb::dbInst_destroy $inst
        foreach net $outputs {
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
        set removed 1
    }
}

write_db $::env(OUTPUT_DB)
