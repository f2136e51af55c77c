# Settings and procedures of the functional ECO

# A new cell is drawn to a 1.0 neighbour three times as hard as to a new
# one. With equal weights a chain of new gates between two far 1.0 cells
# spreads evenly along the way, and every small gate drives a long wire.
set eco_anchor_weight 3
# The new paths are repaired to this setup slack at the slow corner, so
# that the change does not become the block's worst path by far (1.0 left
# 2.108 ns). No 1.0 path lies below it, and the repairs touch none.
set eco_setup_margin 1.0
# Flops on one new leaf buffer: a copy of a 1.0 leaf's clkbuf_4 reached
# 269 ps of clock slew at tt with all 20 new flops, against 150.
set eco_leaf_sinks 7

proc is_buffer_master {name} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} $name]
}

proc is_inverter_master {name} {
    return [regexp {^sky130_fd_sc_hd__(inv|clkinv)_\d+$} $name]
}

# registers, latches, clock gates and macros stay whatever their loads
proc holds_state {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    return [regexp {^sky130_fd_sc_hd__(s?e?df|dl|sdl|s?dlclkp|tap|fill|decap)} [$master getName]]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [inst_center [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return {}
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Each new cell goes to the mean of its neighbours: the 1.0 cells that it
# connects to, which stay, and the new ones, which move with it.
proc place_new_cells {new_cells waiting} {
    global block
    array set fixed {}
    array set linked {}
    array set is_new {}
    foreach inst $new_cells {
        set is_new([$inst getName]) 1
        set fixed([$inst getName]) {}
        set linked([$inst getName]) {}
    }
    foreach inst $new_cells {
        set name [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                set other_name [$other_inst getName]
                if {$other_name eq $name} {
                    continue
                }
                if {[info exists is_new($other_name)]} {
                    lappend linked($name) $other_name
                } else {
                    lappend fixed($name) [inst_center $other_inst]
                }
            }
        }
    }
    foreach item $waiting {
        lassign $item iterm reference
        set name [[$iterm getInst] getName]
        if {![info exists is_new($name)] || [lindex $reference 0] ne "old"} {
            continue
        }
        set source [$block findInst [lindex $reference 1]]
        if {$source eq "NULL"} {
            fail "no cell [lindex $reference 1] in the database"
        }
        lappend fixed($name) [inst_center $source]
    }

    set die [$block getDieArea]
    set middle [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
    array set point {}
    foreach name [array names is_new] {
        set point($name) [mean_point $fixed($name) $middle]
    }
    for {set round 0} {$round < 50} {incr round} {
        array set next {}
        foreach name [array names is_new] {
            set points {}
            foreach anchor $fixed($name) {
                for {set copy 0} {$copy < $::eco_anchor_weight} {incr copy} {
                    lappend points $anchor
                }
            }
            foreach other $linked($name) {
                lappend points $point($other)
            }
            set next($name) [mean_point $points $point($name)]
        }
        array set point [array get next]
    }
    foreach inst $new_cells {
        lassign $point([$inst getName]) x y
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
}

proc mean_point {points fallback} {
    if {[llength $points] == 0} {
        return $fallback
    }
    set x 0.0
    set y 0.0
    foreach item $points {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# A signal and the nets that buffers copy it onto
proc buffered_copies {root} {
    set copies [list $root]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![is_buffer_master [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && $output ni $copies} {
                lappend copies $output
            }
        }
    }
    return $copies
}

# Clock nets below a root, through buffers and inverter pairs, that clock
# registers directly
proc clock_leaves {root} {
    set queue [list [list $root 0]]
    set leaves {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
        lassign [lindex $queue $index] net parity
        set clocks_flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_buffer_master $master]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output $parity]
                }
            } elseif {[is_inverter_master $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend queue [list $output [expr {1 - $parity}]]
                }
            } elseif {[regexp {__s?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set clocks_flops 1
            }
        }
        if {$clocks_flops && $parity == 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc nearest_net {nets point} {
    set best ""
    set best_distance inf
    foreach net $nets {
        set source [driver_point $net]
        if {$source eq {}} {
            continue
        }
        set gap [distance $source $point]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq ""} {
        fail "no driven net among [llength $nets] candidates"
    }
    return $best
}

# The net that a pin of a new or changed cell takes for a 1.0 signal
proc reference_net {iterm reference} {
    global block
    set point [inst_center [$iterm getInst]]
    switch -- [lindex $reference 0] {
        old {
            lassign $reference kind name pin
            set source [[$block findInst $name] findITerm $pin]
            set root [$source getNet]
            if {$root eq "NULL"} {
                set root [odb::dbNet_create $block eco_[string map {\\ {} [ _ ] _ . _ $ _} $name]_$pin]
                $source connect $root
            }
            return [nearest_net [buffered_copies $root] $point]
        }
        port {
            set root [[$block findBTerm [lindex $reference 1]] getNet]
            return [nearest_net [buffered_copies $root] $point]
        }
        clock {
            if {[lindex $reference 1] ne "port"} {
                fail "clock reference $reference is not a clock port"
            }
            set root [[$block findBTerm [lindex $reference 2]] getNet]
            return [nearest_net [clock_leaves $root] $point]
        }
        tie {
            set pin [expr {[lindex $reference 1] ? "HI" : "LO"}]
            set ties {}
            foreach inst [$block getInsts] {
                if {[[$inst getMaster] getName] eq $::tie_master} {
                    set net [[$inst findITerm $pin] getNet]
                    if {$net ne "NULL"} {
                        lappend ties $net
                    }
                }
            }
            return [nearest_net $ties $point]
        }
    }
    fail "unknown reference $reference"
}

proc real_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {__diode} [[[$iterm getInst] getMaster] getName]]} {
            incr loads
        }
    }
    return [expr {$loads + [llength [$net getBTerms]]}]
}

# Removes every cell whose outputs no longer reach a load, and the antenna
# diodes on its nets. Returns the names of the removed cells; nets that
# lost a load and stay are kept in ::eco_shrunk_nets for routing.
proc sweep_dead_logic {nets} {
    global block
    set removed {}
    set queue $nets
    set ::eco_shrunk_nets {}
    while {[llength $queue] > 0} {
        set name [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[real_loads $net] > 0} {
            lappend ::eco_shrunk_nets $name
            continue
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver ne "NULL" && [holds_state $driver]} {
            lappend ::eco_shrunk_nets $name
            continue
        }
        if {$driver ne "NULL"} {
            set dead 1
            foreach iterm [$driver getITerms] {
                set output_net [$iterm getNet]
                if {[$iterm isOutputSignal] && $output_net ne "NULL" && [real_loads $output_net] > 0} {
                    set dead 0
                }
            }
            if {!$dead} {
                lappend ::eco_shrunk_nets $name
                continue
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {__diode} [[$inst getMaster] getName]]} {
                lappend removed [$inst getName]
                odb::dbInst_destroy $inst
            }
        }
        if {$driver ne "NULL"} {
            set inputs {}
            foreach iterm [$driver getITerms] {
                set input_net [$iterm getNet]
                if {[$iterm isInputSignal] && $input_net ne "NULL" && ![$input_net isSpecial]} {
                    lappend inputs [$input_net getName]
                }
            }
            lappend removed [$driver getName]
            odb::dbInst_destroy $driver
            set queue [concat $queue $inputs]
        }
        set net [$block findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    set ::eco_shrunk_nets [lsort -unique $::eco_shrunk_nets]
    return $removed
}

# New scan flops join the core chain between the 1.0 register block's
# flop nearest to them and the flop before it. Returns the nets changed.
proc stitch_new_flops {new_cells} {
    global block
    set flops {}
    foreach inst $new_cells {
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    if {[llength $flops] == 0} {
        return {}
    }
    set points {}
    foreach inst $flops {
        lappend points [inst_center $inst]
    }
    set centre [mean_point $points {0 0}]

    set after "NULL"
    set best inf
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || $inst in $flops || ![string match u_registers.* [$inst getName]]} {
            continue
        }
        set gap [distance [inst_center $inst] $centre]
        if {$gap < $best} {
            set after $inst
            set best $gap
        }
    }
    if {$after eq "NULL"} {
        fail "no register block flop to join the scan chain at"
    }
    set scan_in_net [[$after findITerm SCD] getNet]
    set touched [list [$scan_in_net getName]]

    # order: nearest first from the chain's entry, then nearest next
    set order {}
    set point [driver_point $scan_in_net]
    set left $flops
    while {[llength $left] > 0} {
        set next [lindex $left 0]
        set next_gap inf
        foreach inst $left {
            set gap [distance [inst_center $inst] $point]
            if {$gap < $next_gap} {
                set next $inst
                set next_gap $gap
            }
        }
        lappend order $next
        set left [lsearch -all -inline -not -exact $left $next]
        set point [inst_center $next]
    }

    # each enable from the nearest net of the scan_en tree that has a load to spare
    set scan_enable [[$block findBTerm scan_en] getNet]
    set enables [buffered_copies $scan_enable]
    set net $scan_in_net
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set spare {}
        foreach candidate $enables {
            if {[real_loads $candidate] < $::max_fanout} {
                lappend spare $candidate
            }
        }
        set enable [nearest_net $spare [inst_center $inst]]
        [$inst findITerm SCE] connect $enable
        lappend touched [$enable getName]
        set output [$inst findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan]
            $output connect $net
        }
        lappend touched [$net getName]
    }
    set scd [$after findITerm SCD]
    $scd disconnect
    $scd connect $net
    puts "eco: [llength $order] new flops in the scan chain ahead of [$after getName]"
    return $touched
}

# The fillers leave the rows while new cells are legalized, and each comes
# back, under its own name, where no new cell took its sites.
proc take_fillers {} {
    global block
    set fillers {}
    foreach inst [$block getInsts] {
        if {[lsearch -exact $::fill_masters [[$inst getMaster] getName]] >= 0} {
            lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
        }
    }
    return $fillers
}

proc restore_fillers {fillers new_cells} {
    global block db
    array set taken_rows {}
    foreach inst $new_cells {
        set box [$inst getBBox]
        lappend taken_rows([$box yMin]) [list [$box xMin] [$box xMax]]
    }
    set taken {}
    foreach filler $fillers {
        lassign $filler name master_name x y orient
        set master [$db findMaster $master_name]
        set x1 [expr {$x + [$master getWidth]}]
        set free 1
        if {[info exists taken_rows($y)]} {
            foreach span $taken_rows($y) {
                if {$x1 > [lindex $span 0] && $x < [lindex $span 1]} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} {
            lappend taken $name
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setSourceType DIST
    }
    return $taken
}

proc legalize_new_cells {new_cells} {
    global block
    array set is_new {}
    foreach inst $new_cells {
        set is_new([$inst getName]) [$inst getLocation]
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![info exists is_new([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    pad_npc_cells
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Some 1.0 neighbours of the padded cells already stand in their
    # padding, which the final legality check would report.
    foreach {master sides} $::npc_padding {
        set_placement_padding -masters $master -left 0 -right 0
    }
    set worst 0
    foreach inst $new_cells {
        set worst [expr {max($worst, [distance [$inst getLocation] $is_new([$inst getName])])}]
    }
    puts "eco: new cells legalized, at most [format %.1f [microns $worst]] um from their first places"
}

# Routes again every net on a new cell and every net that gained or lost a pin.
proc route_touched_nets {new_cells nets drc_report} {
    global block
    array set touched {}
    foreach inst $new_cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                set touched([$net getName]) 1
            }
        }
    }
    foreach name $nets {
        set touched($name) 1
    }
    foreach name $::eco_shrunk_nets {
        set touched($name) 1
    }
    set count 0
    foreach name [array names touched] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    global_route -end_incremental -allow_congestion
    puts "eco: $count nets routed again"
    set violations [route_in_detail $drc_report]
    puts "eco: $violations routing violations left"
    if {$violations > 0} {
        fail "routing violations after the ECO"
    }
}

# Slew, capacitance and fanout count on every net, so the test ports'
# trees are timed with their case analysis lifted in both modes.
proc lift_test_ports {} {
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    set_mode func
}

proc hold_test_ports {} {
    foreach {mode value} {func 0 shift 1} {
        set_mode $mode
        set_case_analysis $value [get_ports {scan_en test_mode}]
    }
    set_mode func
}

proc worst_slack {delay corners} {
    set worst inf
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack -corner $corner] {
            set worst [expr {min($worst, [$path slack] * 1e9)}]
        }
    }
    return $worst
}

proc report_eco {name} {
    set setup [worst_slack max [list $::slow_corner shift_$::slow_corner]]
    set hold [worst_slack min [list $::fast_corner shift_$::fast_corner $::slow_corner]]
    lift_test_ports
    set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [file join $::reports ${name}_limits.txt]
    hold_test_ports
    set line [format "%s: worst setup %.3f ns, worst hold %.3f ns, %d slew, capacitance and fanout violations" \
        $name $setup $hold $violations]
    puts $line
    set report [open [file join $::reports eco.txt] a]
    puts $report $line
    close $report
}

# Names of the cells that the patch created, and of the repairs' own
# cells, which the later repairs may change
proc eco_cell_names {cones} {
    global block
    source $cones
    array set names {}
    foreach item [concat $eco_cells $eco_registers] {
        set names([lindex $item 0]) 1
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match eco_* $name] || [string match *eco_repair* $name]} {
            set names($name) 1
        }
    }
    return [array get names]
}

# The new flops get a leaf buffer of their own, a copy of the nearest 1.0
# leaf's driver on that driver's input net, so they sit at the depth of the
# leaves around them. Hung on a 1.0 leaf, they slowed its clock slew past
# the limit. Returns the new buffers and the nets changed.
proc clock_new_flops {clock_pins} {
    global block
    array set groups {}
    foreach item $clock_pins {
        lassign $item iterm reference
        if {[lrange $reference 0 1] ne {clock port}} {
            fail "clock reference $reference is not a clock port"
        }
        lappend groups([lindex $reference 2]) $iterm
    }
    # groups of at most eco_leaf_sinks flops, split by position
    array set shares {}
    foreach port [lsort [array names groups]] {
        set sorted {}
        foreach iterm $groups($port) {
            lappend sorted [list $iterm {*}[inst_center [$iterm getInst]]]
        }
        set sorted [lsort -integer -index 1 $sorted]
        set count [expr {int(ceil(double([llength $sorted]) / $::eco_leaf_sinks))}]
        set size [expr {int(ceil(double([llength $sorted]) / $count))}]
        for {set share 0} {$share < $count} {incr share} {
            set members {}
            foreach item [lrange $sorted [expr {$share * $size}] [expr {($share + 1) * $size - 1}]] {
                lappend members [lindex $item 0]
            }
            set shares($port,$share) $members
        }
    }

    set buffers {}
    set touched {}
    foreach key [lsort -dictionary [array names shares]] {
        set port [lindex [split $key ,] 0]
        set points {}
        foreach iterm $shares($key) {
            lappend points [inst_center [$iterm getInst]]
        }
        set centre [mean_point $points {0 0}]
        # 1.0 leaves only, and not the Gray pointers' launch leaves, which
        # are kept to their own registers
        set leaves {}
        foreach leaf [clock_leaves [[$block findBTerm $port] getNet]] {
            foreach iterm [$leaf getITerms] {
                set name [[$iterm getInst] getName]
                if {[$iterm isOutputSignal] && ![string match gray_* $name] && ![string match eco_* $name]} {
                    lappend leaves $leaf
                }
            }
        }
        set leaf [nearest_net $leaves $centre]
        set driver "NULL"
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            fail "the clock leaf [$leaf getName] has no buffer or inverter with an input net"
        }
        set parent [$input getNet]
        set name eco_clock_buffer_[llength $buffers]
        set buffer [odb::dbInst_create $block [$driver getMaster] $name]
        [$buffer findITerm A] connect $parent
        set net [odb::dbNet_create $block eco_clock_[llength $buffers]]
        $net setSigType CLOCK
        foreach output [$buffer getITerms] {
            if {[$output isOutputSignal]} {
                $output connect $net
            }
        }
        foreach iterm $shares($key) {
            $iterm connect $net
        }
        lassign $centre x y
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
        lappend touched [$parent getName] [$net getName]
        puts "eco: [llength $shares($key)] new flops on $name, a copy of [$driver getName] on [$parent getName]"
    }
    return [list $buffers $touched]
}
