source [file join [file dirname [info script]] open.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and threshold, under its own
# name and in its own fence. Both have only QN, so the function is unchanged.
# The reset synchronizers use set-reset flops, which have no scan twin, and so
# stay out of the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set clock ""
    foreach bterm [$clock_net getBTerms] {
        set clock [$bterm getName]
    }
    if {![dict exists $domains $clock]} {
        error "[$inst getName] is clocked by [$clock_net getName], not by a clock port"
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set region [$inst getRegion]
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
    if {$region ne "NULL"} {
        $region addInst $flop
    }
    dict lappend domains $clock $flop
}
global_connect

# FIRST PLACEMENT
source [file join [file dirname [info script]] regions.tcl]
adopt_free_cells neighbours
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -density $::env(PLACE_DENSITY)

# CHAIN ORDER
# Chain 32 runs the clk flops as a loop that starts and ends at the west pins:
# the north strip from west to east, with the spine's flops taken in order of
# x where the strip passes the middle, then the south strip from east to west.
# Chain 33 holds the pclk flops of the APB block, which sit in one spine box,
# taken column by column.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc by_x {flops {order -increasing}} {
    set keyed [lmap flop $flops { list [lindex [centre $flop] 0] [$flop getName] $flop }]
    lmap entry [lsort $order -integer -index 0 [lsort -index 1 $keyed]] { lindex $entry 2 }
}

set spine_box [lindex [[$block findRegion spine_root] getBoundaries] 0]
set spine_low [$spine_box yMin]
set spine_high [$spine_box yMax]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set north_west {}
set north_east {}
set spine {}
set south {}
foreach flop [dict get $domains clk] {
    lassign [centre $flop] x y
    if {$y >= $spine_high} {
        if {$x < $middle} { lappend north_west $flop } else { lappend north_east $flop }
    } elseif {$y >= $spine_low} {
        lappend spine $flop
    } else {
        lappend south $flop
    }
}
set core_order [concat [by_x $north_west] [by_x $spine] [by_x $north_east] [by_x $south -decreasing]]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set column_width [expr {5 * $dbu}]
set keyed {}
foreach flop [dict get $domains pclk] {
    lassign [centre $flop] x y
    set column [expr {$x / $column_width}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] [$flop getName] $flop]
}
set apb_order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }]

# SYNCHRONIZER STAGES
# A synchronizer's first stage may feed only its second stage. Each first stage
# is therefore followed in its chain by its own second stage, so a chain never
# ends on a first stage and no other flop hangs on its output.
proc keep_stages_together {order} {
    set seconds {}
    foreach flop $order {
        if {[regexp {^(.*)/second_stage} [$flop getName] -> owner]} {
            dict set seconds $owner $flop
        }
    }
    set result {}
    foreach flop $order {
        set name [$flop getName]
        if {[regexp {^(.*)/second_stage} $name]} continue
        lappend result $flop
        if {[regexp {^(.*)/first_stage} $name -> owner]} {
            if {![dict exists $seconds $owner]} {
                error "synchronizer $owner has no second stage in its chain"
            }
            lappend result [dict get $seconds $owner]
            dict unset seconds $owner
        }
    }
    if {[dict size $seconds]} {
        error "second stages without a first stage: [dict keys $seconds]"
    }
    return $result
}

# STITCHING
set report [open $::env(REPORT_DIR)/scan_chains.txt w]
foreach {chain order} [list 32 [keep_stages_together $core_order] 33 [keep_stages_together $apb_order]] {
    set wire 0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        lassign [centre $from] x0 y0
        lassign [centre $to] x1 y1
        incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    puts $report [format "# chain %d: %d flops, %.0f um between them" $chain [llength $order] [expr {$wire / double($dbu)}]]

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

# CLEAN-UP
# The buffers that drove the two scan outputs, and then their tie cell, now
# drive nothing.
proc unloaded {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
            return 0
        }
    }
    return 1
}
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] || ![unloaded $inst]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                odb::dbNet_destroy [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
}

write_db $::env(OUTPUT_DB)
