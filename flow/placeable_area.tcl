# Utilization as the floorplan defines it: cells, taps and ties over the
# rows that no blockage covers. SRAMs, fillers and decaps do not count.

# free row area in um2
proc placeable_area {block} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set blocked {}
    foreach blockage [$block getBlockages] {
        lappend blocked [$blockage getBBox]
    }
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set spans {}
        foreach bbox $blocked {
            if {[$bbox yMax] <= [$box yMin] || [$bbox yMin] >= [$box yMax]} {
                continue
            }
            set x1 [expr {max([$bbox xMin], [$box xMin])}]
            set x2 [expr {min([$bbox xMax], [$box xMax])}]
            if {$x2 > $x1} {
                lappend spans [list $x1 $x2]
            }
        }
        set length [expr {[$box xMax] - [$box xMin]}]
        set reach [$box xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x1 x2
            set x1 [expr {max($x1, $reach)}]
            if {$x2 > $x1} {
                set length [expr {$length - ($x2 - $x1)}]
                set reach $x2
            }
        }
        set area [expr {$area + double($length) * [$box dy] / $dbu / $dbu}]
    }
    return $area
}

# percent, or "" without free rows
proc utilization {block} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set free [placeable_area $block]
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]]} {
            continue
        }
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    if {$free <= 0} {
        return ""
    }
    return [expr {100.0 * $cells / $free}]
}
