# Regions of the standard-cell area around the SRAM columns and rows

proc merge_spans {spans} {
    set merged {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged [list $low $high]
        }
    }
    return $merged
}

proc gap_index {value spans} {
    for {set i 1} {$i < [llength $spans]} {incr i} {
        if {$value >= [lindex $spans [expr {$i - 1}] 1] && $value < [lindex $spans $i 0]} {
            return $i
        }
    }
    return 0
}

# SRAM columns and rows in database units; returns the number of columns
proc find_regions {block} {
    set columns {}
    set rows {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend columns [list [$box xMin] [$box xMax]]
            lappend rows [list [$box yMin] [$box yMax]]
        }
    }
    set ::region_columns [merge_spans $columns]
    set ::region_rows [merge_spans $rows]
    return [llength $::region_columns]
}

# The corners of the die go to the west and east strips, and the crossings
# of the rows between the SRAM rows with the corridors go to those rows.
proc region_of {x y} {
    if {$x < [lindex $::region_columns 0 0]} {
        return west
    } elseif {$x >= [lindex $::region_columns end 1]} {
        return east
    } elseif {$y < [lindex $::region_rows 0 0]} {
        return south
    } elseif {$y >= [lindex $::region_rows end 1]} {
        return north
    } elseif {[set row [gap_index $y $::region_rows]]} {
        return row_$row
    } elseif {[set corridor [gap_index $x $::region_columns]]} {
        return corridor_$corridor
    }
    return sram
}

proc region_names {} {
    set names {west east south north}
    for {set i 1} {$i < [llength $::region_rows]} {incr i} {
        lappend names row_$i
    }
    for {set i 1} {$i < [llength $::region_columns]} {incr i} {
        lappend names corridor_$i
    }
    return [lappend names sram]
}
