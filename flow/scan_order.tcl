# Scan chains restitched by clock leaf

proc is_scan_flop {inst} {
    return [expr {[regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]
        && ![string match spare_* [$inst getName]]}]
}

proc center_point {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# output of a buffer or inverter, NULL for any other cell
proc buffer_output {inst} {
    if {[[$inst getMaster] isBlock] || [is_scan_flop $inst] || [$inst findITerm A] eq "NULL"} {
        return NULL
    }
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            incr inputs
        }
    }
    if {$inputs != 1} {
        return NULL
    }
    foreach name {X Y} {
        set output [$inst findITerm $name]
        if {$output ne "NULL"} {
            return $output
        }
    }
    return NULL
}

# Records the tree below a clock net: the flops on the net, the nets
# below it through buffers, inverters and clock gates, and the box and
# count of all flops beneath.
proc tree_extent {net depth} {
    if {$depth > 40} {
        fail "clock net [$net getName] lies more than 40 levels deep"
    }
    set name [$net getName]
    set sinks {}
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst]} {
            if {$pin in {CLK CLK_N}} {
                lappend sinks $inst
            }
            continue
        }
        set output NULL
        if {$pin eq "A"} {
            set output [buffer_output $inst]
        } elseif {$pin eq "CLK" && [string match $::gate_master_pattern [[$inst getMaster] getName]]} {
            set output [$inst findITerm GCLK]
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend children [$output getNet]
        }
    }
    set box {}
    set count 0
    foreach inst $sinks {
        set box [box_add $box {*}[center_point $inst]]
        incr count
    }
    foreach child $children {
        tree_extent $child [expr {$depth + 1}]
        set child_box $::tree_box([$child getName])
        if {$child_box ne {}} {
            set box [box_add [box_add $box {*}[lrange $child_box 0 1]] {*}[lrange $child_box 2 3]]
        }
        incr count $::tree_count([$child getName])
    }
    set ::tree_sinks($name) $sinks
    set ::tree_children($name) $children
    set ::tree_box($name) $box
    set ::tree_count($name) $count
}

proc box_add {box x y} {
    if {$box eq {}} {
        return [list $x $y $x $y]
    }
    lassign $box x1 y1 x2 y2
    return [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
}

proc box_middle {box} {
    lassign $box x1 y1 x2 y2
    return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

proc point_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Orders points on a short path from start, ending towards finish, or
# anywhere when finish is empty: nearest neighbour first, then 2-opt.
# Returns the indices of the points.
proc path_order {start points finish} {
    set order {}
    set left {}
    for {set i 0} {$i < [llength $points]} {incr i} {
        lappend left $i
    }
    set here $start
    while {[llength $left]} {
        set best 0
        set best_distance {}
        set position 0
        foreach i $left {
            set distance [point_distance $here [lindex $points $i]]
            if {$best_distance eq {} || $distance < $best_distance} {
                set best $position
                set best_distance $distance
            }
            incr position
        }
        set i [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $i
        set here [lindex $points $i]
    }

    set path [list $start]
    foreach i $order {
        lappend path [lindex $points $i]
    }
    set last [llength $order]
    if {$finish ne {}} {
        lappend path $finish
    }
    set better 1
    while {$better} {
        set better 0
        for {set i 1} {$i < $last} {incr i} {
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                set before [point_distance [lindex $path [expr {$i - 1}]] [lindex $path $i]]
                set after [point_distance [lindex $path [expr {$i - 1}]] [lindex $path $j]]
                if {$j + 1 < [llength $path]} {
                    set before [expr {$before + [point_distance [lindex $path $j] [lindex $path [expr {$j + 1}]]]}]
                    set after [expr {$after + [point_distance [lindex $path $i] [lindex $path [expr {$j + 1}]]]}]
                }
                if {$after < $before} {
                    set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] [lrange $path [expr {$j + 1}] end]]
                    set order [concat [lrange $order 0 [expr {$i - 2}]] [lreverse [lrange $order [expr {$i - 1}] [expr {$j - 1}]]] [lrange $order $j end]]
                    set better 1
                }
            }
        }
    }
    return $order
}

proc compare_names {a b} {
    return [string compare [$a getName] [$b getName]]
}

proc is_synchronizer_input {inst} {
    return [regexp {(^|\.)meta_q(\[\d+\])*(\$|$)} [string map {\\ {}} [$inst getName]]]
}

proc port_point {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
    }
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chain ends as placed
# Each chain keeps the net that feeds its first scan input from scan_in,
# and the buffer input that takes its last Q towards scan_out.
array set chain_head {}
array set chain_tail {}
foreach {index clock} $scan_clocks {
    foreach name [list scan_in\[$index\] scan_out\[$index\]] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "no net on port $name"
        }
    }
    set nets [list [[$block findBTerm scan_in\[$index\]] getNet]]
    set head NULL
    while {$head eq "NULL" && [llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "SCD"} {
                set head $net
            } elseif {$pin eq "A" && [buffer_output $inst] ne "NULL" && [[buffer_output $inst] getNet] ne "NULL"} {
                lappend nets [[buffer_output $inst] getNet]
            }
        }
    }
    if {$head eq "NULL"} {
        fail "scan_in\[$index\] reaches no scan input"
    }
    set chain_head($index) $head

    # The tail is the input of the first buffer, walking back from the
    # port, whose input net carries anything but the way to scan_out. A
    # repair buffer on the last flop's Q can also drive functional loads,
    # which must stay on that flop.
    set net [[$block findBTerm scan_out\[$index\]] getNet]
    set tail NULL
    for {set depth 0} {$depth < 40 && $tail eq "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [buffer_output [$driver getInst]] ne $driver} {
            break
        }
        set input [[$driver getInst] findITerm A]
        set net [$input getNet]
        if {$net eq "NULL"} {
            break
        }
        set source [net_driver $net]
        if {$source eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0
            || ([is_scan_flop [$source getInst]] && [[$source getMTerm] getName] eq "Q")} {
            set tail $input
        }
    }
    if {$tail eq "NULL"} {
        fail "scan_out\[$index\] is reached from no flop through buffers"
    }
    set chain_tail($index) $tail
}

# chains of each scan clock by slices of its leaves
# Every core chain has both its ports on the south edge, so the leaves of a
# clock with several chains are cut into slices across the die, in the
# order of their middles' x and at even shares of flops. Each slice goes to
# the chain whose ports lie nearest to its flops. A chain takes its leaves
# on a short path from its scan_in to its scan_out, and the flops of each
# leaf on a short path towards the next leaf, so that both ends of the
# chain lie by its ports.
proc tree_leaves {net} {
    set leaves {}
    if {[llength $::tree_sinks([$net getName])]} {
        lappend leaves $net
    }
    foreach child $::tree_children([$net getName]) {
        lappend leaves {*}[tree_leaves $child]
    }
    return $leaves
}

proc permutations {items} {
    if {[llength $items] <= 1} {
        return [list $items]
    }
    set result {}
    foreach item $items {
        foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
            lappend result [list $item {*}$rest]
        }
    }
    return $result
}

proc nearest_flop {point flops} {
    set best inf
    foreach inst $flops {
        set best [expr {min($best, [point_distance $point [center_point $inst]])}]
    }
    return $best
}

set walked 0
array set scan_order {}
foreach clock [lsort -unique [dict values $scan_clocks]] {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "no clock port $clock"
    }
    set indices {}
    foreach {index chain_clock} $scan_clocks {
        if {$chain_clock eq $clock} {
            lappend indices $index
        }
    }

    array unset tree_sinks
    array unset tree_children
    array unset tree_box
    array unset tree_count
    tree_extent [$port getNet] 0
    set leaves {}
    foreach leaf [lsort -command compare_names [tree_leaves [$port getNet]]] {
        set sinks $tree_sinks([$leaf getName])
        set x 0
        foreach inst $sinks {
            incr x [lindex [center_point $inst] 0]
        }
        lappend leaves [list [$leaf getName] [expr {$x / [llength $sinks]}] $sinks]
    }
    set leaves [lsort -integer -index 1 $leaves]
    set total [tcl::mathop::+ {*}[lmap leaf $leaves {llength [lindex $leaf 2]}]]

    set slices {}
    set slice {}
    set counted 0
    foreach leaf $leaves {
        set share [expr {double($total) * ([llength $slices] + 1) / [llength $indices]}]
        set size [llength [lindex $leaf 2]]
        if {[llength $slice] && [llength $slices] < [llength $indices] - 1
            && abs($counted + $size - $share) > abs($counted - $share)} {
            lappend slices $slice
            set slice {}
        }
        lappend slice $leaf
        incr counted $size
    }
    lappend slices $slice
    if {[llength $slices] != [llength $indices]} {
        fail "$clock: [llength $slices] slices of leaves for [llength $indices] chains"
    }

    set best {}
    set best_cost inf
    foreach order [permutations [lsearch -all [lrepeat [llength $indices] x] x]] {
        set cost 0
        foreach index $indices s $order {
            set flops [concat {*}[lmap leaf [lindex $slices $s] {lindex $leaf 2}]]
            set cost [expr {$cost + [nearest_flop [port_point scan_in\[$index\]] $flops]
                + [nearest_flop [port_point scan_out\[$index\]] $flops]}]
        }
        if {$cost < $best_cost} {
            set best $order
            set best_cost $cost
        }
    }

    foreach index $indices s $best {
        set slice [lindex $slices $s]
        set middles {}
        foreach leaf $slice {
            set box {}
            foreach inst [lindex $leaf 2] {
                set box [box_add $box {*}[center_point $inst]]
            }
            lappend middles [box_middle $box]
        }
        set here [port_point scan_in\[$index\]]
        set finish [port_point scan_out\[$index\]]
        set order [path_order $here $middles $finish]
        set flops {}
        foreach i $order next [lrange $order 1 end] {
            set sinks [lsort -command compare_names [lindex $slice $i 2]]
            set points [lmap inst $sinks {center_point $inst}]
            set target [expr {$next eq "" ? $finish : [lindex $middles $next]}]
            foreach j [path_order $here $points $target] {
                lappend flops [lindex $sinks $j]
                set here [lindex $points $j]
            }
        }
        set scan_order($index) $flops
        incr walked [llength $flops]
    }
}

# every flop on a walk
set flop_total 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr flop_total
    }
}
if {$walked != $flop_total} {
    set seen {}
    foreach index [array names scan_order] {
        foreach inst $scan_order($index) {
            dict set seen $inst 1
        }
    }
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst] && ![dict exists $seen $inst]} {
            fail "clock of [$inst getName] is traced to no scan clock"
        }
    }
    fail "$walked flops on the walks, $flop_total in the design"
}

# falling-edge flops first, no synchronizer input last
foreach index [lsort -integer [array names scan_order]] {
    set falling {}
    set rising {}
    foreach inst $scan_order($index) {
        if {[$inst findITerm CLK_N] ne "NULL"} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    set flops [concat $falling $rising]
    set last [expr {[llength $flops] - 1}]
    set end $last
    while {$end >= 0 && [is_synchronizer_input [lindex $flops $end]]} {
        incr end -1
    }
    if {$end < 0} {
        fail "scan chain $index holds synchronizer inputs only"
    }
    if {$end != $last} {
        set flops [concat [lrange $flops 0 [expr {$end - 1}]] [lrange $flops [expr {$end + 1}] end] [list [lindex $flops $end]]]
        puts "cts: scan chain $index ends on [[lindex $flops end] getName], taken from [expr {$last - $end}] flops back"
    }
    set scan_order($index) $flops
}

# Every input but the scan inputs and the chain tails keeps its net, which
# is checked once the chains are wired.
set kept {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" && [$iterm getNet] ne "NULL"} {
            lappend kept [list [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
        }
    }
}

# wiring: the head net, SCD to Q along the chain, the last Q to the tail
set old_nets {}
foreach {index clock} $scan_clocks {
    set net $chain_head($index)
    foreach inst $scan_order($index) {
        set scan_input [$inst findITerm SCD]
        set old [$scan_input getNet]
        if {$old ne "NULL" && $old ne $net} {
            dict set old_nets [$old getName] $old
        }
        $scan_input disconnect
        $scan_input connect $net
        set output [$inst findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$block makeNewNetName]]
            $output connect $net
        }
    }
    set old [$chain_tail($index) getNet]
    if {$old ne $net} {
        dict set old_nets [$old getName] $old
        $chain_tail($index) disconnect
        $chain_tail($index) connect $net
    }
}

# Buffers and inverters left driving nothing, such as the hold buffers
# of the old order, are removed back to the flop that fed them.
set removed 0
set nets [lsort -command compare_names [dict values $old_nets]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
        continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL" || [buffer_output [$driver getInst]] ne $driver} {
        continue
    }
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$upstream ne "NULL"} {
        lappend nets $upstream
    }
}

# buffers that drive nothing but the way to a scan_out port
set scan_only {}
foreach {index clock} $scan_clocks {
    set net [[$block findBTerm scan_out\[$index\]] getNet]
    while {[llength [$net getITerms]] == 1 + ([llength [$net getBTerms]] == 0)} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [buffer_output [$driver getInst]] ne $driver} {
            break
        }
        lappend scan_only [[$driver getInst] getName]
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
}
foreach item $kept {
    lassign $item inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || $inst_name in $scan_only} {
        continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
        fail "restitching moved $inst_name/$pin off $net_name"
    }
}

set report [open [file join $reports scan_chains.txt] w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "last flop"]
foreach {index clock} $scan_clocks {
    set flops $scan_order($index)
    puts $report [format "%-6d %-9s %7d  %s" $index $clock [llength $flops] [[lindex $flops end] getName]]
}
close $report
puts "cts: scan chains of [join [lmap {index clock} $scan_clocks {llength $scan_order($index)}] /] flops stitched by clock leaf, $removed cells of the old order removed"
