# Clock trees and timing repair

source [file join [file dirname [info script]] settings.tcl]

load_corner_stage place
set block [ord::get_db_block]

proc pin_of {iterm} {
    return [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# Gray pointer leaves
# The five launch flops of a pointer, and its five first stages, each get
# a clock buffer of their own before the tree is built, so that each group
# hangs on one leaf net and its local skew is that net's alone.
set leaf_count 0
foreach {kind pattern} $gray_groups {
    array unset members
    foreach inst [$block getInsts] {
        if {[regexp "^$pattern\$" [string map {\\ {}} [$inst getName]] -> lane]} {
            lappend members($lane) $inst
        }
    }
    if {[array size members] != 4} {
        fail "Gray $kind: [array size members] lanes found by $pattern"
    }
    foreach lane [lsort [array names members]] {
        set flops $members($lane)
        if {[llength $flops] != $gray_bits} {
            fail "Gray $kind of lane $lane: [llength $flops] flops"
        }
        set pins {}
        set x 0
        set y 0
        foreach inst $flops {
            lappend pins [pin_of [$inst findITerm CLK]]
            set box [$inst getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        }
        set location [list [microns [expr {$x / $gray_bits}]] [microns [expr {$y / $gray_bits}]]]
        set name gray_${kind}_$lane
        set leaf [insert_buffer -buffer_cell $gray_leaf_cell -load_pins $pins -location $location \
            -buffer_name $name -net_name $name]
        set_dont_touch $leaf
        set gray_leaf($name) $flops
        incr leaf_count
    }
}
puts "cts: $leaf_count Gray pointer groups on leaves of their own"

# Clock gate copies
# A staging entry's gate drives 128 registers that follow their bits to the
# SRAM columns, over most of a strip, and the branches below such gates were
# the deepest of the tree. Each gate whose registers spread wider than
# gate_span is copied here, before the tree, and its registers are split by
# halving the longer side until each share fits. Every copy takes the
# gate's inputs and stands at the middle of its share.
proc span_of {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [center_of [[$iterm getInst] getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

proc center_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_share {iterms} {
    lassign [span_of $iterms] width height
    if {max($width, $height) <= [dbu $::gate_span] || [llength $iterms] <= $::gate_share_min} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms {
        lappend keyed [list [lindex [center_of [[$iterm getInst] getBBox]] $axis] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set low {}
    set high {}
    foreach pair [lrange $keyed 0 [expr {$half - 1}]] {
        lappend low [lindex $pair 1]
    }
    foreach pair [lrange $keyed $half end] {
        lappend high [lindex $pair 1]
    }
    return [concat [split_share $low] [split_share $high]]
}

set copies 0
set split_gates 0
foreach gate [$block getInsts] {
    if {![string match $gate_master_pattern [[$gate getMaster] getName]]} {
        continue
    }
    set output [$gate findITerm GCLK]
    set gated [$output getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$gated getITerms] {
        if {$iterm ne $output} {
            lappend loads $iterm
        }
    }
    set shares [split_share $loads]
    if {[llength $shares] < 2} {
        continue
    }
    incr split_gates
    set index 0
    foreach share [lrange $shares 1 end] {
        incr index
        set name "[$gate getName]_copy$index"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach term {CLK GATE SCE} {
            [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set x 0
        set y 0
        foreach iterm $share {
            $iterm disconnect
            $iterm connect $net
            lassign [center_of [[$iterm getInst] getBBox]] cx cy
            set x [expr {$x + $cx}]
            set y [expr {$y + $cy}]
        }
        $copy setLocation [expr {$x / [llength $share]}] [expr {$y / [llength $share]}]
        $copy setPlacementStatus PLACED
        incr copies
    }
    # the original gate moves to its own share
    set x 0
    set y 0
    foreach iterm [lindex $shares 0] {
        lassign [center_of [[$iterm getInst] getBBox]] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    $gate setLocation [expr {$x / [llength [lindex $shares 0]]}] [expr {$y / [llength [lindex $shares 0]]}]
}
puts "cts: $split_gates clock gates split by location into $copies more copies"

pad_npc_cells
detailed_placement

# trees, with any options of the tree builder's own from CTS_ARGS
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -max_skew $tree_skew -apply_ndr $clock_ndr -buf_list $clock_cells {*}$tree_options
report_cts -out_file [file join $reports cts.txt]
set_propagated_clock [all_clocks]
detailed_placement

# each Gray group still on one net of its own
foreach name [lsort [array names gray_leaf]] {
    set nets {}
    foreach inst $gray_leaf($name) {
        lappend nets [[[$inst findITerm CLK] getNet] getName]
    }
    set nets [lsort -unique $nets]
    if {[llength $nets] != 1} {
        fail "$name spread over [llength $nets] clock nets"
    }
    set loads [expr {[llength [[$block findNet [lindex $nets 0]] getITerms]] - 1}]
    if {$loads != $gray_bits} {
        fail "$name shares its leaf with [expr {$loads - $gray_bits}] other pins"
    }
}

# The SDC is read again now that the tree stands, so that port budgets
# count from the mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_shift_mode

# setup at the slow corner with max RC, hold at the fast one with min RC
# The rules apply to every corner at once, so each repair runs under its
# own corner's rules and setup is repaired once more after hold. Ports
# under case analysis keep all their loads unless asked.
use_rc_rules max
report_slack cts_before
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
use_rc_rules min
repair_timing -hold -hold_margin $hold_margin
use_rc_rules max
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_legal

# results
use_rc_rules max
report_slack cts
report_design_area
save_stage cts
