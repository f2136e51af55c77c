# Wire demand per gcell from the nets' boxes, by direction

# Each net spreads one horizontal wire evenly over the height of its box and
# one vertical wire over its width, so a gcell gets gcell / height tracks
# of horizontal demand from every net whose box covers it. Power nets and
# the spare groups' tie nets are left out. Fills demand_h and demand_v
# (indexed i,j from the core's lower left corner), and returns the grid's
# width and height in gcells.
proc wire_demand {block gcell} {
    set core [$block getCoreArea]
    set x0 [$core xMin]
    set y0 [$core yMin]
    set columns [expr {([$core xMax] - $x0) / $gcell + 1}]
    set rows [expr {([$core yMax] - $y0) / $gcell + 1}]
    set size [expr {($columns + 1) * ($rows + 1)}]
    set sum_h [lrepeat $size 0.0]
    set sum_v [lrepeat $size 0.0]

    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [regexp {^spare_g\d+_(high|low)$} [$net getName]]} {
            continue
        }
        set points {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $points] < 4} {
            continue
        }
        set xs [lmap {x y} $points {set x}]
        set ys [lmap {x y} $points {set y}]
        set i1 [expr {max(0, min($columns - 1, ([tcl::mathfunc::min {*}$xs] - $x0) / $gcell))}]
        set i2 [expr {max(0, min($columns - 1, ([tcl::mathfunc::max {*}$xs] - $x0) / $gcell))}]
        set j1 [expr {max(0, min($rows - 1, ([tcl::mathfunc::min {*}$ys] - $y0) / $gcell))}]
        set j2 [expr {max(0, min($rows - 1, ([tcl::mathfunc::max {*}$ys] - $y0) / $gcell))}]
        set horizontal [expr {1.0 / ($j2 - $j1 + 1)}]
        set vertical [expr {1.0 / ($i2 - $i1 + 1)}]
        foreach {i j sign} [list $i1 $j1 1 [expr {$i2 + 1}] $j1 -1 $i1 [expr {$j2 + 1}] -1 \
                [expr {$i2 + 1}] [expr {$j2 + 1}] 1] {
            set index [expr {$j * ($columns + 1) + $i}]
            lset sum_h $index [expr {[lindex $sum_h $index] + $sign * $horizontal}]
            lset sum_v $index [expr {[lindex $sum_v $index] + $sign * $vertical}]
        }
    }

    # running sums along rows, then up columns
    foreach name {sum_h sum_v} {
        upvar 0 $name sums
        for {set j 0} {$j <= $rows} {incr j} {
            set running 0.0
            for {set i 0} {$i <= $columns} {incr i} {
                set index [expr {$j * ($columns + 1) + $i}]
                set running [expr {$running + [lindex $sums $index]}]
                lset sums $index $running
            }
        }
        for {set i 0} {$i <= $columns} {incr i} {
            set running 0.0
            for {set j 0} {$j <= $rows} {incr j} {
                set index [expr {$j * ($columns + 1) + $i}]
                set running [expr {$running + [lindex $sums $index]}]
                lset sums $index $running
            }
        }
    }
    array unset ::demand_h
    array unset ::demand_v
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set index [expr {$j * ($columns + 1) + $i}]
            set ::demand_h($i,$j) [lindex $sum_h $index]
            set ::demand_v($i,$j) [lindex $sum_v $index]
        }
    }
    return [list $columns $rows]
}

# Hot gcells are those whose horizontal or vertical demand lies in the top
# share of the gcells that hold a standard cell. Fills hot_gcell(i,j) and
# returns the two thresholds.
proc find_hot_gcells {block gcell share} {
    wire_demand $block $gcell
    set core [$block getCoreArea]
    array unset occupied
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        set i [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $gcell}]
        set j [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $gcell}]
        set occupied($i,$j) 1
    }
    array unset ::hot_gcell
    set thresholds {}
    foreach name {demand_h demand_v} {
        upvar #0 $name demand
        set values [lsort -real -decreasing [lmap key [array names occupied] {
            expr {[info exists demand($key)] ? $demand($key) : 0.0}
        }]]
        set threshold [lindex $values [expr {int([llength $values] * $share)}]]
        lappend thresholds $threshold
        foreach key [array names occupied] {
            if {[info exists demand($key)] && $demand($key) > $threshold} {
                set ::hot_gcell($key) 1
            }
        }
    }
    return $thresholds
}

# whether a box, in database units, touches a hot gcell
proc touches_hot {block gcell x1 y1 x2 y2} {
    set core [$block getCoreArea]
    for {set i [expr {($x1 - [$core xMin]) / $gcell}]} {$i <= ($x2 - [$core xMin]) / $gcell} {incr i} {
        for {set j [expr {($y1 - [$core yMin]) / $gcell}]} {$j <= ($y2 - [$core yMin]) / $gcell} {incr j} {
            if {[info exists ::hot_gcell($i,$j)]} {
                return 1
            }
        }
    }
    return 0
}
