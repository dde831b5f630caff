# REGION MEMBERSHIP
# Cells that synthesis left at the top level join the region that most of
# their neighbours are in. A cell that a repair puts inside a fence joins that
# fence, and one outside every fence stays free, so that repeaters on long
# wires keep their places. Outside a region a cell would be pushed out of
# every fence.
proc region_by_neighbours {inst} {
    set votes {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set region [[$other getInst] getRegion]
            if {$region ne "NULL"} {
                dict incr votes [$region getName]
            }
        }
    }
    if {![dict size $votes]} {
        return NULL
    }
    [ord::get_db_block] findRegion [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
}

proc region_by_place {inst} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [[ord::get_db_block] getRegions] {
        set fence [lindex [$region getBoundaries] 0]
        if {$x >= [$fence xMin] && $x <= [$fence xMax] && $y >= [$fence yMin] && $y <= [$fence yMax]} {
            return $region
        }
    }
    return NULL
}

proc adopt_free_cells {rule} {
    set adopted 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$inst getRegion] ne "NULL" || [$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
        set region [region_by_$rule $inst]
        if {$region ne "NULL"} {
            $region addInst $inst
            incr adopted
        }
    }
    return $adopted
}
