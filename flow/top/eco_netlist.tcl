# The patched netlist is linked first, and the fan-in cones of the changed
# registers are read from it. The routed top is then loaded in its place and
# takes those cones, so that every other cell and wire stays as released.
source [file join [file dirname [info script]] open.tcl]

# NAMES AND PINS
# The linked netlist escapes brackets in hierarchical names and the routed
# top does not, so names are compared without the escapes.
proc plain {name} {
    string map {\\ {}} $name
}

proc register_base {name} {
    regsub {\$.*$} [plain $name] {} base
    return $base
}

proc eco_name {name} {
    regsub {([^/]+)$} [plain $name] {eco_\1} renamed
    return $renamed
}

proc signal_iterms {inst direction} {
    set iterms {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} {
            lappend iterms $iterm
        }
    }
    return $iterms
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_boundary {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master isSequential]}
}

# Where a cone starts: an input port, or a register or block pin.
proc boundary_key {driver} {
    if {[string match *dbBTerm* $driver]} {
        return [list port [plain [$driver getName]]]
    }
    list pin [register_base [[$driver getInst] getName]] [[$driver getMTerm] getName]
}

# SIGNATURES
# Each net of a cone gets the 64 values that its gates compute from random
# values at the cone's starts. A net of the routed top with the signature of
# a patched net computes the same function and is reused in its place.
expr {srand(1)}
set ::mask [expr {(1 << 64) - 1}]
set ::start_values [dict create]
set ::functions [dict create]

proc start_value {key} {
    if {![dict exists $::start_values $key]} {
        dict set ::start_values $key [expr {(int(rand() * 4294967296) << 32) | int(rand() * 4294967296)}]
    }
    dict get $::start_values $key
}

# Output functions are read once, since the libraries go with the netlist
# when the routed top is loaded.
foreach pin [get_lib_pins */*] {
    if {[get_property $pin direction] ne "output"} continue
    set function [get_property $pin function]
    if {$function eq ""} continue
    if {$function in {0 1}} {
        set body [expr {$function ? $::mask : 0}]
    } else {
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$in(&)} body
        set body [string map {* & + | ! ~} $body]
    }
    dict set ::functions [get_property [get_property $pin lib_cell] name]/[get_property $pin name] "($body) & $::mask"
}

proc pin_function {master pin} {
    if {![dict exists $::functions $master/$pin]} {
        error "$master/$pin has no function in the libraries"
    }
    dict get $::functions $master/$pin
}

proc net_value {net} {
    if {[dict exists $::values $net]} {
        return [dict get $::values $net]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        error "net [$net getName] in a cone has no driver"
    }
    if {[string match *dbBTerm* $driver] || [is_boundary [$driver getInst]]} {
        set value [start_value [boundary_key $driver]]
    } else {
        set inst [$driver getInst]
        array set in {}
        foreach iterm [signal_iterms $inst INPUT] {
            set in([[$iterm getMTerm] getName]) [net_value [$iterm getNet]]
        }
        set value [expr [pin_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]]
    }
    dict set ::values $net $value
    return $value
}

# CHANGED REGISTERS
# The equivalence checker names the registers whose next state differs
# between the released and the patched netlist, with '.' between levels.
set block [ord::get_db_block]
set source [open $::env(CHANGED_REGISTERS)]
set changed_names [lsearch -all -inline -not [split [string trim [read $source]] \n] ""]
close $source
set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        dict set registers [string map {/ .} [plain [$inst getName]]] $inst
    }
}
set roots {}
foreach name $changed_names {
    if {![dict exists $registers $name]} {
        error "changed register $name is not in the patched netlist"
    }
    set inst [dict get $registers $name]
    foreach iterm [signal_iterms $inst INPUT] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
        lappend roots [list [register_base [$inst getName]] [[$iterm getMTerm] getName] [$iterm getNet]]
    }
}
puts "changed registers: [llength $changed_names], data pins: [llength $roots]"

# PATCHED CONES
# Each gate is kept as its cell, its connections by net name, and the
# signature of every net.
set ::values [dict create]
set patched_nets [dict create]
set pending [lmap root $roots { lindex $root 2 }]
while {[llength $pending]} {
    set pending [lassign $pending net]
    set name [plain [$net getName]]
    if {[dict exists $patched_nets $name]} continue
    set driver [net_driver $net]
    if {$driver eq ""} {
        error "net $name in a changed register's cone has no driver"
    }
    set entry [dict create value [net_value $net]]
    if {[string match *dbBTerm* $driver] || [is_boundary [$driver getInst]]} {
        dict set entry start [boundary_key $driver]
    } else {
        set inst [$driver getInst]
        set connections {}
        foreach iterm [signal_iterms $inst INPUT] {
            lappend connections [[$iterm getMTerm] getName] [plain [[$iterm getNet] getName]]
            lappend pending [$iterm getNet]
        }
        dict set entry cell [list [plain [$inst getName]] [[$inst getMaster] getName] [[$driver getMTerm] getName] $connections]
    }
    dict set patched_nets $name $entry
}
set roots [lmap root $roots { lreplace $root 2 2 [plain [[lindex $root 2] getName]] }]
puts "patched cones: [dict size $patched_nets] nets"

# ROUTED TOP
ord::clear
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set routed_pins [dict create]
foreach inst [$block getInsts] {
    if {[is_boundary $inst]} {
        dict set routed_pins [register_base [$inst getName]] $inst
    }
}
foreach root $roots {
    if {![dict exists $routed_pins [lindex $root 0]]} {
        error "changed register [lindex $root 0] is not in the routed top"
    }
}

# RELEASED CONES
# Signatures of every net in the released cones of the changed registers.
set ::values [dict create]
set reusable [dict create]
set pending [lmap root $roots { [[dict get $routed_pins [lindex $root 0]] findITerm [lindex $root 1]] getNet }]
set seen [dict create]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    set value [net_value $net]
    if {![dict exists $reusable $value]} {
        dict set reusable $value $net
    }
    set driver [net_driver $net]
    if {[string match *dbBTerm* $driver] || [is_boundary [$driver getInst]]} continue
    foreach iterm [signal_iterms [$driver getInst] INPUT] {
        lappend pending [$iterm getNet]
    }
}
puts "released cones: [dict size $seen] nets"

# An input port's net is followed through its port buffers, so that new
# gates load the buffer and not the port.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name of a cone is not in the routed top"
    }
    set net [$bterm getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} break
        set net [[lindex [signal_iterms $inst OUTPUT] 0] getNet]
    }
    return $net
}

# EDITS
# From the data pins back, a patched net is served by a start of the routed
# top, by a released net of the same signature, or by a copy of its gate.
set_routing_layers \
    -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set nets [dict create]
set touched [dict create]
set added {}
set wiring {}
set reused 0
set pending [lmap root $roots { lindex $root 2 }]
while {[llength $pending]} {
    set pending [lassign $pending name]
    if {[dict exists $nets $name]} continue
    set entry [dict get $patched_nets $name]
    if {[dict exists $entry start]} {
        set start [dict get $entry start]
        if {[lindex $start 0] eq "port"} {
            set net [port_net $block [lindex $start 1]]
        } else {
            lassign $start - base pin
            if {![dict exists $routed_pins $base]} {
                error "register or block $base of a cone is not in the routed top"
            }
            set net [[[dict get $routed_pins $base] findITerm $pin] getNet]
        }
    } elseif {[dict exists $reusable [dict get $entry value]]} {
        set net [dict get $reusable [dict get $entry value]]
        incr reused
    } else {
        lassign [dict get $entry cell] cell_name master_name output connections
        set inst [odb::dbInst_create $block [$db findMaster $master_name] [eco_name $cell_name]]
        lappend added $inst
        set net [odb::dbNet_create $block [eco_name $name]]
        [$inst findITerm $output] connect $net
        foreach {pin net_name} $connections {
            lappend pending $net_name
            lappend wiring [list $inst $pin $net_name]
        }
    }
    dict set nets $name $net
    dict set touched [$net getName] $net
}
foreach connection $wiring {
    lassign $connection inst pin net_name
    [$inst findITerm $pin] connect [dict get $nets $net_name]
}

# The changed registers keep their cells, scan pins and clock. Only their
# data pins move to the new cones.
set released_nets {}
foreach root $roots {
    lassign $root base pin net_name
    set iterm [[dict get $routed_pins $base] findITerm $pin]
    lappend released_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets $net_name]
}
puts "gates added: [llength $added], released nets reused: $reused"

# DEAD GATES
# Gates whose outputs drive nothing after the swap are removed, back to
# logic that something else still reads.
set removed {}
set destroyed [dict create]
set pending $released_nets
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $destroyed $net]} continue
    if {[net_loads $net] > 0 || [llength [$net getBTerms]] > 0} {
        dict set touched [$net getName] $net
        continue
    }
    set driver [net_driver $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        if {[is_boundary $inst]} {
            error "[$inst getName] drives a net that nothing reads after the swap"
        }
        set live 0
        foreach output [signal_iterms $inst OUTPUT] {
            if {[$output getNet] ne "NULL" && [net_loads [$output getNet]] > 0} {
                set live 1
            }
        }
        if {$live} continue
        foreach input [signal_iterms $inst INPUT] {
            if {[$input getNet] ne "NULL"} {
                lappend pending [$input getNet]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    dict unset touched [$net getName]
    dict set destroyed $net 1
    odb::dbNet_destroy $net
}
puts "gates removed: [llength $removed]"

# PLACEMENT
# A new gate starts at the mean of the cells on its nets, taken three times
# so that chains of new gates settle between their ends.
set new_cells [dict create]
foreach inst $added {
    dict set new_cells $inst 1
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set targets [dict create]
for {set round 0} {$round < 3} {incr round} {
    foreach inst $added {
        set xs {}
        set ys {}
        foreach iterm [concat [signal_iterms $inst INPUT] [signal_iterms $inst OUTPUT]] {
            foreach other [[$iterm getNet] getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[dict exists $new_cells $neighbour]} {
                    if {![dict exists $targets $neighbour]} continue
                    lassign [dict get $targets $neighbour] x y
                } else {
                    lassign [centre $neighbour] x y
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        dict set targets $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                     [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}
foreach inst $added {
    if {![dict exists $targets $inst]} {
        error "[$inst getName] connects to no placed cell"
    }
}

# Fillers and decaps within 2 um and a row of each target make room.
# Every other cell is locked while the placer legalises the new gates, and
# the gaps are filled again afterwards.
set dbu [$db getDbuPerMicron]
set reach_x [expr {2 * $dbu}]
set reach_y [expr {$dbu * 3 / 10}]
set fillers_removed {}
set fillers_before [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    dict set fillers_before [$inst getName] 1
    lassign [centre $inst] x y
    dict for {new target} $targets {
        lassign $target target_x target_y
        if {abs($x - $target_x) <= $reach_x && abs($y - $target_y) <= $reach_y} {
            lappend fillers_removed [$inst getName]
            odb::dbInst_destroy $inst
            break
        }
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_cells $inst]} {
        lassign [dict get $targets $inst] x y
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set fillers_gone [dict create]
foreach name $fillers_removed {
    dict set fillers_gone $name 1
}
set fillers_added 0
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    if {[dict exists $fillers_gone [$inst getName]]} {
        dict unset fillers_gone [$inst getName]
    } elseif {![dict exists $fillers_before [$inst getName]]} {
        incr fillers_added
    }
}

# ROUTING
# Only nets that gained, lost or changed pins lose their wires and are
# routed again.
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt \
    -verbose 1
set markers 0
if {[file exists $::env(REPORT_DIR)/eco_route_drc.rpt]} {
    set file [open $::env(REPORT_DIR)/eco_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
}

# REPORT
set report [open $::env(REPORT_DIR)/eco.rpt w]
puts $report "changed_registers [llength $changed_names]"
puts $report "gates_added [llength $added]"
puts $report "released_nets_reused $reused"
puts $report "gates_removed [llength $removed]"
puts $report "fillers_removed [llength $fillers_removed]"
puts $report "fillers_added $fillers_added"
puts $report "fillers_gone [dict size $fillers_gone]"
puts $report "nets_rerouted [dict size $touched]"
puts $report "router_violations $markers"
foreach name $changed_names {
    puts $report "register $name"
}
foreach inst $added {
    lassign [dict get $targets $inst] x y
    lassign [$inst getLocation] placed_x placed_y
    puts $report [format "added %s %s at %.3f %.3f, %.3f um from its target" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] \
        [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]]
}
foreach name $removed {
    puts $report "removed $name"
}
foreach name [lsort [dict keys $touched]] {
    puts $report "rerouted $name"
}
close $report
puts "router violations: $markers"
write_db $::env(OUTPUT_DB)
