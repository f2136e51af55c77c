# Spare cell groups for metal-only changes

source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] wire_demand.tcl]
find_regions $block

proc is_register {inst} {
    return [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]
}

# registers
set registers {}
array unset region_registers
foreach inst [$block getInsts] {
    if {![is_register $inst]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend registers $x $y
    incr region_registers([region_of $x $y])
}
set register_count [expr {[llength $registers] / 2}]
puts "place: $register_count registers by region: [join [lmap region [lsort [array names region_registers]] {
    format "%s %d" $region $region_registers($region)}] {, }]"

# layout of a group
# The cells stand in rows of spare_group_width around the group's middle.
set library_db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_width [dbu $spare_group_width]
set group_masters [list $tie_master]
foreach {master count} $spare_cells {
    lappend group_masters {*}[lrepeat $count $master]
}
set x 0
set y 0
set group_offsets {}
foreach master $group_masters {
    set width [[$library_db findMaster $master] getWidth]
    if {$x > 0 && $x + $width > $group_width} {
        set x 0
        incr y $row_height
    }
    lappend group_offsets [list $x $y]
    incr x $width
}
set group_height [expr {$y + $row_height}]

# hot gcells
set gcell [dbu $spare_gcell]
lassign [find_hot_gcells $block $gcell $spare_hot_share] hot_h hot_v
puts [format "place: %d hot gcells, horizontal demand over %.1f or vertical over %.1f tracks" \
    [array size hot_gcell] $hot_h $hot_v]

# registers by square of the radius
set radius [dbu $spare_radius]
array unset bucket
set r 0
foreach {x y} $registers {
    lappend bucket([expr {$x / $radius}],[expr {$y / $radius}]) $r
    incr r
}

# A candidate middle reaches the registers within the radius. It is barred
# while others serve if a group there would come within a gcell of a hot
# gcell, since legalization moves it a little.
set candidates {}
array unset barred
array unset reaches
array unset reached_by
proc add_candidate {cx cy} {
    global candidates barred reaches reached_by bucket registers radius block gcell group_width group_height
    set c [expr {[llength $candidates] / 2}]
    lappend candidates $cx $cy
    if {[touches_hot $block $gcell [expr {$cx - $group_width / 2 - $gcell}] [expr {$cy - $group_height / 2 - $gcell}] \
            [expr {$cx + $group_width / 2 + $gcell}] [expr {$cy + $group_height / 2 + $gcell}]]} {
        set barred($c) 1
    }
    set reached {}
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$cx / $radius + $dx}],[expr {$cy / $radius + $dy}]
            if {![info exists bucket($key)]} {
                continue
            }
            foreach r $bucket($key) {
                set px [lindex $registers [expr {2 * $r}]]
                set py [lindex $registers [expr {2 * $r + 1}]]
                if {hypot($px - $cx, $py - $cy) <= $radius} {
                    lappend reached $r
                    lappend reached_by($r) $c
                }
            }
        }
    }
    set reaches($c) $reached
}

# Each 10 um square that holds registers offers their mean. A register
# that is left with fewer than two candidates, far from the others, gets
# two more beside it.
set pitch [dbu 10]
array unset square
foreach {x y} $registers {
    lappend square([expr {$x / $pitch}],[expr {$y / $pitch}]) $x $y
}
foreach key [array names square] {
    set xs [lmap {x y} $square($key) {set x}]
    set ys [lmap {x y} $square($key) {set y}]
    add_candidate [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
set lone 0
for {set r 0} {$r < $register_count} {incr r} {
    if {![info exists reached_by($r)] || [llength $reached_by($r)] < 2} {
        set x [lindex $registers [expr {2 * $r}]]
        set y [lindex $registers [expr {2 * $r + 1}]]
        add_candidate [expr {$x - $group_width / 2}] $y
        add_candidate [expr {$x + $group_width / 2}] $y
        incr lone
    }
}
set candidate_count [expr {[llength $candidates] / 2}]
puts "place: $candidate_count candidate middles, [array size barred] of them on hot gcells,\
    [expr {2 * $lone}] beside lone registers"

# Greedy cover: the candidate that serves the most missing group places
# is taken, until every register has `wanted` groups within the radius,
# no candidate serves one, or `limit` groups are taken. Returns the number
# of registers still short.
proc cover {wanted limit} {
    global reaches reached_by candidate_count register_count chosen groups_of barred
    set need [lrepeat $register_count 0]
    for {set r 0} {$r < $register_count} {incr r} {
        lset need $r [expr {max(0, $wanted - $groups_of($r))}]
    }
    set gain [lrepeat $candidate_count 0]
    for {set c 0} {$c < $candidate_count} {incr c} {
        if {[info exists chosen($c)] || [info exists barred($c)]} {
            continue
        }
        set sum 0
        foreach r $reaches($c) {
            incr sum [lindex $need $r]
        }
        lset gain $c $sum
    }
    while {[array size chosen] < $limit} {
        set best -1
        set best_gain 0
        set c 0
        foreach value $gain {
            if {$value > $best_gain} {
                set best $c
                set best_gain $value
            }
            incr c
        }
        if {$best < 0} {
            break
        }
        set chosen($best) 1
        lset gain $best 0
        foreach r $reaches($best) {
            incr groups_of($r)
            if {[lindex $need $r] > 0} {
                lset need $r [expr {[lindex $need $r] - 1}]
                foreach other $reached_by($r) {
                    if {![info exists chosen($other)] && ![info exists barred($other)]} {
                        lset gain $other [expr {[lindex $gain $other] - 1}]
                    }
                }
            }
        }
    }
    return [llength [lsearch -all -not $need 0]]
}

# two groups for every register, then those whose registers all keep two
# without them are dropped
array unset chosen
array unset groups_of
for {set r 0} {$r < $register_count} {incr r} {
    set groups_of($r) 0
}
set short [cover 2 $candidate_count]
if {$short > 0} {
    puts "place: $short registers lack two groups off the hot gcells, which are opened to them"
    array set hot_candidate [array get barred]
    array unset barred
    set short [cover 2 $candidate_count]
    puts "place: [llength [lmap c [array names chosen] {
        if {![info exists hot_candidate($c)]} continue
        set c
    }]] groups on hot gcells for them"
    array set barred [array get hot_candidate]
}
if {$short > 0} {
    fail "$short registers have fewer than two candidate middles within $spare_radius um"
}
set needed [array size chosen]
foreach c [lsort -command {apply {{a b} {
    expr {[llength $::reaches($a)] - [llength $::reaches($b)]}
}}} [array names chosen]] {
    set dropped 1
    foreach r $reaches($c) {
        if {$groups_of($r) < 3} {
            set dropped 0
            break
        }
    }
    if {$dropped} {
        unset chosen($c)
        foreach r $reaches($c) {
            incr groups_of($r) -1
        }
    }
}
set covering [array size chosen]
puts "place: $covering spare groups give every register two within $spare_radius um ($needed before dropping)"
if {$covering > $spare_groups} {
    fail "the registers need $covering spare groups to have two within $spare_radius um, planned $spare_groups"
}

# The groups left over give a third group to as many registers as they
# can, then a fourth.
for {set wanted 3} {[array size chosen] < $spare_groups} {incr wanted} {
    set before [array size chosen]
    cover $wanted $spare_groups
    if {[array size chosen] == $before && $wanted > 20} {
        fail "only $before places for spare groups off the hot gcells, planned $spare_groups"
    }
}

set centers {}
array unset region_groups
foreach c [lsort -integer [array names chosen]] {
    set cx [lindex $candidates [expr {2 * $c}]]
    set cy [lindex $candidates [expr {2 * $c + 1}]]
    set region [region_of $cx $cy]
    lappend centers [list $cx $cy $region]
    incr region_groups($region)
}
puts "place: [llength $centers] spare groups by region: [join [lmap region [lsort [array names region_groups]] {
    format "%s %d" $region $region_groups($region)}] {, }]"

# cells of each group, legalized with the rest. Gates get their inputs
# from the tie cell's high output, flops theirs from its low output: clock
# held, reset asserted, so each flop holds 0 and is no clock sink.
set group 0
set spares {}
array unset group_cells
foreach center $centers {
    lassign $center cx cy region
    set prefix [format "spare_g%03d" $group]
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

    set x0 [expr {$cx - $group_width / 2}]
    set y0 [expr {$cy - $group_height / 2}]
    foreach inst $cells offset $group_offsets {
        lassign $offset x y
        $inst setLocation [expr {$x0 + $x}] [expr {$y0 + $y}]
        $inst setPlacementStatus PLACED
        lappend spares $inst
    }
    foreach inst $cells {
        if {![is_register $inst]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    set_dont_touch [get_nets [list ${prefix}_high ${prefix}_low]]
    set group_cells($group) $cells
    incr group
}
global_connect
puts "place: [llength $spares] spare cells in $group groups"

# Distance from each register to its second-nearest group, a group's
# distance being that of its farthest cell. Returns the largest, in um,
# with its register, and the number of groups that touch a hot gcell.
proc spare_group_reach {block} {
    global group_cells
    set bin [dbu 100]
    array unset near
    array unset places
    foreach group [array names group_cells] {
        foreach inst $group_cells($group) {
            set b [$inst getBBox]
            lappend places($group) [expr {([$b xMin] + [$b xMax]) / 2}] [expr {([$b yMin] + [$b yMax]) / 2}]
        }
        set xs [lmap {x y} $places($group) {set x}]
        set ys [lmap {x y} $places($group) {set y}]
        set mx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set my [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        lappend near([expr {$mx / $bin}],[expr {$my / $bin}]) $group
    }
    set worst 0
    set worst_register ""
    foreach inst [$block getInsts] {
        if {![is_register $inst] || [string match spare_* [$inst getName]]} {
            continue
        }
        set b [$inst getBBox]
        set x [expr {([$b xMin] + [$b xMax]) / 2}]
        set y [expr {([$b yMin] + [$b yMax]) / 2}]
        set groups {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [expr {$x / $bin + $dx}],[expr {$y / $bin + $dy}]
                if {[info exists near($key)]} {
                    lappend groups {*}$near($key)
                }
            }
        }
        if {[llength $groups] < 2} {
            set groups [array names group_cells]
        }
        set distances {}
        foreach group $groups {
            set far 0
            foreach {px py} $places($group) {
                set far [expr {max($far, hypot($px - $x, $py - $y))}]
            }
            lappend distances $far
        }
        set second [lindex [lsort -real $distances] 1]
        if {$second > $worst} {
            set worst $second
            set worst_register [$inst getName]
        }
    }
    set hot 0
    foreach group [array names group_cells] {
        foreach inst $group_cells($group) {
            set b [$inst getBBox]
            if {[touches_hot $block $::gcell [$b xMin] [$b yMin] [$b xMax] [$b yMax]]} {
                incr hot
                break
            }
        }
    }
    return [list [microns $worst] $worst_register $hot]
}
