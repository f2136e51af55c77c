# Spare cell groups for metal-only changes

# registers by region
# The standard-cell area falls into regions around the SRAM columns and
# rows: the west and east strips, the south and north rows, the rows
# between the SRAM rows and the corridors between the columns.
source [file join [file dirname [info script]] regions.tcl]
find_regions $block

proc is_register {inst} {
    return [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]
}

array unset region_registers
set registers {}
foreach inst [$block getInsts] {
    if {![is_register $inst]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend registers [list $x $y]
    lappend region_registers([region_of $x $y]) [list $x $y]
}

# groups that reach every register
# Each region is swept along its long side. A window of registers grows
# while half the diagonal of its box stays within the radius, and the box's
# middle becomes a group.
set radius [dbu $spare_radius]
set centers {}
foreach region [lsort [array names region_registers]] {
    set points $region_registers($region)
    set box {}
    foreach point $points {
        set box [expr {$box eq {} ? [list {*}$point {*}$point] : [list \
            [expr {min([lindex $box 0], [lindex $point 0])}] [expr {min([lindex $box 1], [lindex $point 1])}] \
            [expr {max([lindex $box 2], [lindex $point 0])}] [expr {max([lindex $box 3], [lindex $point 1])}]]}]
    }
    set along [expr {[lindex $box 3] - [lindex $box 1] > [lindex $box 2] - [lindex $box 0]}]
    set points [lsort -integer -index $along $points]
    set window {}
    set count 0
    foreach point [concat $points [list {}]] {
        if {$point ne {} && $window ne {}} {
            lassign $window x1 y1 x2 y2
            set grown [list [expr {min($x1, [lindex $point 0])}] [expr {min($y1, [lindex $point 1])}] \
                [expr {max($x2, [lindex $point 0])}] [expr {max($y2, [lindex $point 1])}]]
            lassign $grown x1 y1 x2 y2
            if {hypot($x2 - $x1, $y2 - $y1) / 2 <= $radius} {
                set window $grown
                continue
            }
        }
        if {$window ne {}} {
            lassign $window x1 y1 x2 y2
            lappend centers [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] $region]
            incr count
        }
        if {$point ne {}} {
            set window [list {*}$point {*}$point]
        }
    }
    puts "place: [llength $points] registers in region $region reached from $count spare groups"
}
set covering [llength $centers]
if {$covering > $spare_groups} {
    fail "the registers need $covering spare groups to lie within $spare_radius um, planned $spare_groups"
}

# further groups where the most registers share one
proc nearest_center {x y} {
    set best 0
    set best_distance inf
    set i 0
    foreach center $::centers {
        set distance [expr {hypot($x - [lindex $center 0], $y - [lindex $center 1])}]
        if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
        }
        incr i
    }
    return [list $best $best_distance]
}

while {[llength $centers] < $spare_groups} {
    array unset shared
    foreach point $registers {
        lassign [nearest_center {*}$point] i distance
        lappend shared($i) [list {*}$point $distance]
    }
    set busiest [lindex [lsort -integer -decreasing -stride 2 -index 1 \
        [concat {*}[lmap i [array names shared] {list $i [llength $shared($i)]}]]] 0]
    set members [lsort -real -index 2 $shared($busiest)]
    set far [lrange $members [expr {[llength $members] / 2}] end]
    set x 0
    set y 0
    foreach member $far {
        set x [expr {$x + [lindex $member 0]}]
        set y [expr {$y + [lindex $member 1]}]
    }
    set x [expr {$x / [llength $far]}]
    set y [expr {$y / [llength $far]}]
    lappend centers [list $x $y [region_of $x $y]]
}
puts "place: [llength $centers] spare groups, $covering of them to reach every register within $spare_radius um"

# cells of each group, laid out in rows around its middle and legalized
# with the rest. Gates get their inputs from the tie cell's high output,
# flops theirs from its low output: clock held, reset asserted, so each
# flop holds 0 and is no clock sink.
set library_db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_width [dbu $spare_group_width]
set group 0
set spares {}
foreach center $centers {
    lassign $center cx cy region
    set prefix [format "spare_g%02d" $group]
    set tie [odb::dbInst_create $block [$library_db findMaster $tie_master] ${prefix}_tie]
    set high [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm HI] connect $high
    [$tie findITerm LO] connect $low
    set cells [list $tie]
    foreach {master count} $spare_cells {
        set kind [regsub {^sky130_fd_sc_hd__(.*)_\d+$} $master {\1}]
        for {set i 0} {$i < $count} {incr i} {
            set inst [odb::dbInst_create $block [$library_db findMaster $master] ${prefix}_${kind}_$i]
            set tied [expr {[is_register $inst] ? $low : $high}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tied
                }
            }
            lappend cells $inst
        }
    }

    set x 0
    set y 0
    set offsets {}
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        if {$x > 0 && $x + $width > $group_width} {
            set x 0
            incr y $row_height
        }
        lappend offsets [list $inst $x $y]
        incr x $width
    }
    set y0 [expr {$cy - ($y + $row_height) / 2}]
    foreach offset $offsets {
        lassign $offset inst x y
        $inst setLocation [expr {$cx - $group_width / 2 + $x}] [expr {$y0 + $y}]
        $inst setPlacementStatus PLACED
        lappend spares $inst
    }
    foreach inst $cells {
        if {![is_register $inst]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    set_dont_touch [get_nets [list ${prefix}_high ${prefix}_low]]
    incr group
}
global_connect
puts "place: [llength $spares] spare cells in $group groups"
