# Clock trees and timing repair

source [file join [file dirname [info script]] settings.tcl]

load_corner_stage place
set block [ord::get_db_block]

proc pin_of {iterm} {
    return [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# SRAM inputs shared between SRAMs
# A bank's read address runs to every SRAM of the bank, and a long met3 run
# at one SRAM's pin broke the sign-off's antenna rule (2,178 against 400)
# where the router's own check saw none. Each such pin gets a buffer of its
# own beside it, so that only a short stub reaches the SRAM.
set shared_pins {}
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match clk* [[$iterm getMTerm] getName]]} {
            continue
        }
        set srams 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                incr srams
            }
        }
        if {$srams > 1} {
            lappend shared_pins $iterm
        }
    }
}
set stub_count 0
foreach iterm $shared_pins {
    set box [$iterm getBBox]
    set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set name sram_stub_[incr stub_count]
    set stub [insert_buffer -buffer_cell $sram_stub_cell -load_pins [pin_of $iterm] -location $location \
        -buffer_name $name -net_name $name]
    set_dont_touch $stub
}
puts "cts: $stub_count shared SRAM inputs on buffers of their own"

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

# Clock gates at their registers
# The placer leaves a clock gate by the logic of its enable, up to 800 um
# from its registers, since it does not see the gated clock net. Each gate
# is split at the tap borders and by span (gate_split.tcl), and every gate
# and copy moves to the middle of the clock pins that it drives before the
# tree is built, so that the branch below it stays short. The builder makes
# no copies of its own.
proc center_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

source [file join [file dirname [info script]] clock_trunk.tcl]
source [file join [file dirname [info script]] gate_split.tcl]

# A gate's place among its registers. The mean of a group that wraps round
# an SRAM corner lies inside the SRAM, and legalization then puts the gate
# on the SRAM's edge, up to 400 um from its registers; the register nearest
# the coordinate-wise median lies among them.
proc gate_point {points} {
    set count [llength $points]
    if {$::gate_place eq "mean"} {
        set x 0
        set y 0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        return [list [expr {$x / $count}] [expr {$y / $count}]]
    }
    if {$::gate_place ne "median"} {
        fail "gate_place is $::gate_place, not mean or median"
    }
    set xm [lindex [lsort -integer [lmap point $points {lindex $point 0}]] [expr {$count / 2}]]
    set ym [lindex [lsort -integer [lmap point $points {lindex $point 1}]] [expr {$count / 2}]]
    set best {}
    set best_distance inf
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $xm) + abs([lindex $point 1] - $ym)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $point
        }
    }
    return $best
}

set moved_gates 0
foreach gate [$block getInsts] {
    if {![string match $gate_master_pattern [[$gate getMaster] getName]]} {
        continue
    }
    set output [$gate findITerm GCLK]
    set gated [$output getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set points {}
    foreach iterm [$gated getITerms] {
        if {$iterm ne $output} {
            lappend points [center_of [[$iterm getInst] getBBox]]
        }
    }
    if {[llength $points] == 0} {
        continue
    }
    $gate setLocation {*}[gate_point $points]
    $gate swapMaster [[ord::get_db] findMaster $gate_cell]
    incr moved_gates
}
puts "cts: $moved_gates clock gates moved to the $gate_place of their registers, as $gate_cell"

# Latest register below a gate, and the gate's own clock arrival, at the
# slow corner on estimated parasitics
proc arrival_at {iterm} {
    set vertex [lindex [sta::Pin_vertices [pin_of $iterm]] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    return [expr {$path eq "NULL" || $path eq "" ? 0.0 : 1e9 * [$path arrival]}]
}

proc latest_arrival {net} {
    set latest 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set latest [expr {max($latest, [latest_arrival [$output getNet]])}]
                }
            }
            continue
        }
        set latest [expr {max($latest, [arrival_at $iterm])}]
    }
    return $latest
}

proc write_branches {path} {
    set branches {}
    foreach gate [[ord::get_db_block] getInsts] {
        if {[string match $::gate_master_pattern [[$gate getMaster] getName]]} {
            set latest [latest_arrival [[$gate findITerm GCLK] getNet]]
            set branch [expr {$latest - [arrival_at [$gate findITerm CLK]]}]
            lappend branches [list $branch $latest [$gate getName]]
        }
    }
    set report [open $path w]
    puts $report "[llength $branches] clock gates: branch below the gate and latest register, at $::slow_corner, estimated (ns)"
    foreach branch [lsort -real -decreasing -index 0 $branches] {
        puts $report [format "%7.3f %7.3f  %s" {*}$branch]
    }
    close $report
}

build_trunk
hang_sinks
pad_npc_cells
detailed_placement
fix_trunk

# trees, with any options of the tree builder's own from CTS_ARGS
# The builder builds only on the nets that it is given, and leaves the
# trunk above them as it stands: the lane and pclk clock nets, the taps,
# and every gated net, since a net behind a gate gets no tree unlisted.
# The gated nets are built first, so that each tap's tree then sees the
# time behind its gates and balances against it; in one call the gated
# branches ended up to 1.3 ns after the registers beside them.
set gated_nets {}
foreach gate [$block getInsts] {
    if {[string match $gate_master_pattern [[$gate getMaster] getName]]} {
        lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
    }
}
set root_nets [lmap net [trunk_tap_nets] {$net getName}]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_name $source]]
        if {[get_name $clock] ne $trunk_clock && $port ne "NULL"} {
            lappend root_nets [[$port getNet] getName]
        }
    }
}
set tree_options [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -max_skew $tree_skew -apply_ndr $clock_ndr -buf_list $clock_cells \
    -clk_nets $gated_nets {*}$tree_options
clock_tree_synthesis -max_skew $tree_skew -apply_ndr $clock_ndr -buf_list $clock_cells \
    -clk_nets $root_nets {*}$tree_options
report_cts -out_file [file join $reports cts.txt]
set_propagated_clock [all_clocks]
detailed_placement
use_rc_rules max
balance_taps [file join $reports cts_trunk.txt]
place_root_delay [file join $reports cts_root.txt]
report_taps [file join $reports cts_taps.txt]

source [file join [file dirname [info script]] scan_order.tcl]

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

write_branches [file join $reports cts_gates.txt]

# repairs
set_max_fanout $max_fanout [current_design]
repair_design -case_ports
lift_test_ports
repair_design -slew_margin 20 -cap_margin 10
hold_test_ports
repair_timing -setup -setup_margin $setup_margin
use_rc_rules min
repair_timing -hold -hold_margin $hold_margin
use_rc_rules max
repair_timing -setup -setup_margin $setup_margin
keep_port_buffers
detailed_placement
check_legal

# results
use_rc_rules max
report_slack cts
report_design_area
save_stage cts
write_def [file join $results cts.def]
