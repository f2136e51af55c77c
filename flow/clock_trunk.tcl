# core_clk trunk, built before the tree builder runs below its taps
#
# Sourced by the clock tree script. The trunk's buffers stand at the
# places that the settings give, in the corridors and the channel where
# the placer leaves room, and the builder later builds one tree below each
# tap. Each core_clk sink hangs on the tap nearest to it.

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "[$inst getName] has no output"
}

proc nearest_tap {x y} {
    set best {}
    set best_distance inf
    foreach {name tap_x tap_y} $::trunk_tap_points {
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $name
        }
    }
    return $best
}

set trunk_tap_points {}
foreach node $trunk_nodes {
    lassign $node name x y parent
    if {$name ni [lmap other $trunk_nodes {lindex $other 3}]} {
        lappend trunk_tap_points $name [dbu $x] [dbu $y]
    }
}

# trunk buffers and nets
proc build_trunk {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::trunk_cell]
    if {$master eq "NULL"} {
        fail "trunk cell $::trunk_cell not found"
    }
    set clock_net [$block findNet $::trunk_clock]
    foreach node $::trunk_nodes {
        lassign $node name x y parent
        set inst [odb::dbInst_create $block $master clock_trunk_$name]
        # A net named as an instance reads in SPEF as that instance's pins.
        set net [odb::dbNet_create $block clknet_trunk_$name]
        $net setSigType CLOCK
        [output_of $inst] connect $net
        set width [[$inst getMaster] getWidth]
        set height [[$inst getMaster] getHeight]
        $inst setLocation [expr {[dbu $x] - $width / 2}] [expr {[dbu $y] - $height / 2}]
        $inst setPlacementStatus PLACED
        set ::trunk_inst($name) $inst
        set ::trunk_net($name) $net
    }
    foreach node $::trunk_nodes {
        lassign $node name x y parent
        set input [expr {$parent eq "port" ? $clock_net : $::trunk_net($parent)}]
        [$::trunk_inst($name) findITerm A] connect $input
    }
}

# every sink of the clock pin moves to its tap
proc sink_point {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [$inst getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hang_sinks {} {
    set block [ord::get_db_block]
    set clock_net [$block findNet $::trunk_clock]
    array set count {}
    foreach {name x y} $::trunk_tap_points {
        set count($name) 0
    }
    foreach iterm [$clock_net getITerms] {
        if {[string match clock_trunk_* [[$iterm getInst] getName]]} {
            continue
        }
        set tap [nearest_tap {*}[sink_point $iterm]]

        # A gate hangs on the tap of its registers, which the split at the
        # tap borders left on one tap; the mean of a share that wraps a
        # corner can lie nearer another.
        set inst [$iterm getInst]
        if {[string match $::gate_master_pattern [[$inst getMaster] getName]]} {
            foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$load isInputSignal]} {
                    set tap [nearest_tap {*}[sink_point $load]]
                    break
                }
            }
        }
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $::trunk_net($tap)
        $inst setDoNotTouch $kept
        incr count($tap)
    }
    set report [open [file join $::reports cts_trunk_taps.txt] w]
    puts $report [format "%-10s %9s %9s %6s" tap "x um" "y um" sinks]
    foreach {name x y} $::trunk_tap_points {
        puts $report [format "%-10s %9.1f %9.1f %6d" $name [microns $x] [microns $y] $count($name)]
    }
    close $report
}

# The trunk's wires, from the pin to the tap inputs, are routed at twice
# the spacing, since coupling is most of their load.
proc fix_trunk {} {
    foreach name [array names ::trunk_inst] {
        $::trunk_inst($name) setPlacementStatus FIRM
        set_dont_touch [get_cells clock_trunk_$name]
    }
    create_ndr -name clock_trunk -spacing $::trunk_spacing
    set taps [lmap {name x y} $::trunk_tap_points {set name}]
    assign_ndr -ndr clock_trunk -net $::trunk_clock
    foreach node $::trunk_nodes {
        set name [lindex $node 0]
        if {$name ni $taps} {
            assign_ndr -ndr clock_trunk -net [$::trunk_net($name) getName]
        }
    }
}

proc trunk_tap_nets {} {
    return [lmap {name x y} $::trunk_tap_points {set ::trunk_net($name)}]
}

# Tap balance
# The builder balances each tap's tree on its own, so the taps' trees end
# at different times: a tap of 50 corridor registers needs two levels, one
# of 1,000 registers behind gates five. Each tap whose latest register is
# early gets delay cells ahead of its tap buffer until it ends with the
# latest tap. Skew is then that of the widest tap, and insertion stays
# that of the latest one.
proc latest_below {net} {
    set latest 0.0
    set earliest inf
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match $::gate_master_pattern $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lassign [latest_below [[$inst findITerm GCLK] getNet]] early late
        } elseif {[regexp {__(clk)?(buf|inv|dlybuf)} $master]} {
            set early inf
            set late 0.0
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [latest_below [$output getNet]] e l
                    set early [expr {min($early, $e)}]
                    set late [expr {max($late, $l)}]
                }
            }
        } else {
            set late [arrival_at $iterm]
            set early $late
        }
        set latest [expr {max($latest, $late)}]
        set earliest [expr {min($earliest, $early)}]
    }
    return [list $earliest $latest]
}

# clock arrival at a trunk pin, on whichever edge the clock's rise makes there
proc trunk_arrival {iterm} {
    set vertex [lindex [sta::Pin_vertices [pin_of $iterm]] 0]
    set arrival inf
    foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
        if {$path ne "NULL" && $path ne ""} {
            set arrival [expr {min($arrival, 1e9 * [$path arrival])}]
        }
    }
    return $arrival
}

proc tap_arrivals {} {
    set arrivals {}
    foreach {name x y} $::trunk_tap_points {
        lappend arrivals $name {*}[latest_below $::trunk_net($name)]
    }
    return $arrivals
}

# delay of a delay cell in the table, or ""
proc delay_of {master} {
    foreach {delay cell} $::trunk_delay_cells {
        if {$cell eq $master} {
            return $delay
        }
    }
    return ""
}

proc delay_cell_nearest {delay} {
    set best ""
    set best_error inf
    foreach {cell_delay cell} $::trunk_delay_cells {
        if {abs($cell_delay - $delay) < $best_error} {
            set best_error [expr {abs($cell_delay - $delay)}]
            set best $cell
        }
    }
    return $best
}

# the largest delay cell within a delay, or ""
proc delay_cell_within {limit} {
    set best ""
    foreach {delay cell} $::trunk_delay_cells {
        if {$delay <= $limit} {
            set best $cell
        }
    }
    return $best
}

proc swap_cell {inst master} {
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setDoNotTouch $kept
}

# A late tap gives back delay: a weakened tap inverter first, then the
# delay cell in front of it, which becomes smaller or goes.
proc give_back {name excess report round} {
    set tap $::trunk_inst($name)
    set master [[$tap getMaster] getName]
    set position [lsearch $::trunk_tap_cells $master]
    if {$position > 0} {
        swap_cell $tap [lindex $::trunk_tap_cells [expr {$position - 1}]]
        puts $report [format "round %d %-16s tap back to %s" $round $name [lindex $::trunk_tap_cells [expr {$position - 1}]]]
        return 1
    }
    set input [$tap findITerm A]
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match clock_trunk_delay_* [$driver getName]]} {
        return 0
    }
    set delay [delay_of [[$driver getMaster] getName]]
    set smaller [delay_cell_within [expr {$delay - $excess}]]
    if {$smaller ne ""} {
        swap_cell $driver $smaller
        puts $report [format "round %d %-16s %s as %s" $round $name [$driver getName] $smaller]
        return 1
    }
    set upstream [[$driver findITerm A] getNet]
    set between [$input getNet]
    $tap setDoNotTouch 0
    $input disconnect
    $input connect $upstream
    $tap setDoNotTouch 1
    $driver setDoNotTouch 0
    puts $report [format "round %d %-16s %s removed" $round $name [$driver getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $between
    return 1
}

proc balance_taps {report_path} {
    set report [open $report_path w]
    puts $report "taps: earliest and latest register below each tap at $::slow_corner, estimated (ns)"
    set target {}
    for {set round 1} {$round <= $::trunk_balance_rounds} {incr round} {
        set arrivals [tap_arrivals]
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}[lmap {name early late} $arrivals {set late}]]
            puts $report [format "target %.3f ns, the latest tap before any delay" $target]
        }
        set changed 0
        foreach {name early late} $arrivals {
            set short [expr {$target - $late}]
            puts $report [format "round %d %-16s %7.3f %7.3f  short by %6.3f" $round $name $early $late $short]
            if {$short < -$::trunk_balance_step} {
                incr changed [give_back $name [expr {-$short}] $report $round]
                continue
            }

            # The last rounds only give back, so that no change is left
            # untimed.
            if {$short < $::trunk_balance_step || $round > $::trunk_balance_rounds - 2} {
                continue
            }
            set tap $::trunk_inst($name)

            # the delay cell nearest to the shortfall, or a weaker tap
            # inverter where that comes nearer
            set cell [delay_cell_nearest $short]
            set error [expr {abs([delay_of $cell] - $short)}]
            set master [[$tap getMaster] getName]
            set weaker [lindex $::trunk_tap_cells [expr {[lsearch $::trunk_tap_cells $master] + 1}]]
            if {$weaker ne "" && abs($::trunk_weaker_tap - $short) < $error} {
                swap_cell $tap $weaker
                puts $report [format "round %d %-16s tap as %s" $round $name $weaker]
                incr changed
                continue
            }
            if {$error >= $short} {
                continue
            }
            set box [$tap getBBox]
            set location [list [microns [$box xMin]] [microns [$box yMin]]]
            set input [string map {\\ {}} "[$tap getName]/A"]
            set index [incr ::trunk_delay_count]
            unset_dont_touch [get_cells [$tap getName]]
            set delay_inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $input] -location $location \
                -buffer_name clock_trunk_delay_$index -net_name clock_trunk_delay_$index]
            set_dont_touch [get_cells [$tap getName]]
            set_dont_touch $delay_inst
            puts $report [format "round %d %-16s + %s" $round $name $cell]
            incr changed
        }
        if {$changed == 0} {
            break
        }
        pad_npc_cells
        detailed_placement
        use_rc_rules max
    }
    set arrivals [tap_arrivals]
    set latest [tcl::mathfunc::max {*}[lmap {name early late} $arrivals {set late}]]
    set earliest [tcl::mathfunc::min {*}[lmap {name early late} $arrivals {set early}]]
    set cells [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] clock_trunk_delay_*]]
    puts $report [format "after %d rounds: %d delay cells, registers from %.3f to %.3f ns, skew %.3f ns" \
        [expr {$round - 1}] $cells $earliest $latest [expr {$latest - $earliest}]]
    close $report
    puts [format "cts: trunk taps balanced with %d delay cells, registers %.3f to %.3f ns" $cells $earliest $latest]
}

proc latest_register {} {
    return [tcl::mathfunc::max {*}[lmap {name early late} [tap_arrivals] {set late}]]
}

# Root delay
# The balanced taps end before the band, so one delay cell between the
# clock pin and the trunk's first inverter delays every sink alike. The
# routed tree reads later than this estimate, so the estimate aims below
# the band by that growth.
proc place_root_delay {report_path} {
    lassign $::core_insertion_band low high
    set aim [expr {($low + $high) / 2.0 - $::trunk_routing_growth}]
    set report [open $report_path w]
    puts $report "root delay: latest register at $::slow_corner, estimated (ns); aim [format %.3f $aim]"
    set latest [latest_register]
    puts $report [format "without root delay %.3f" $latest]

    # The smallest root delay adds about 0.18 ns, so a tree that ends
    # within half of that below the aim takes none.
    if {$latest < $aim - $::root_delay_least / 2.0} {
        set first $::trunk_inst(pin)
        set box [$first getBBox]
        set location [list [microns [$box xMin]] [microns [$box yMin]]]
        unset_dont_touch [get_cells [$first getName]]
        set cell [insert_buffer -buffer_cell [lindex $::root_delay_cells 0] \
            -load_pins [get_pins [$first getName]/A] -location $location \
            -buffer_name clock_root_delay -net_name clknet_trunk_root]
        set_dont_touch [get_cells [$first getName]]
        set_dont_touch $cell
        set root [sta::sta_to_db_inst $cell]
        assign_ndr -ndr clock_trunk -net [[[$root findITerm X] getNet] getName]
        lassign [trim_root_delay $root $first $aim latest_register] master first_master latest
        pad_npc_cells
        detailed_placement
        use_rc_rules max
        set latest [latest_register]
        puts $report [format "root delay %s, first inverter %s, latest register %.3f after placement" \
            $master $first_master $latest]
    }
    set earliest [tcl::mathfunc::min {*}[lmap {name early late} [tap_arrivals] {set early}]]
    close $report
    puts [format "cts: core_clk estimated at %.3f ns insertion and %.3f ns skew, aim %.3f" \
        $latest [expr {$latest - $earliest}] $aim]
    if {abs($latest - $aim) > $::trunk_aim_tolerance || $latest - $earliest > $::trunk_skew_limit} {
        fail [format "core_clk estimated at %.3f ns insertion and %.3f ns skew, aim %.2f +- %.2f, skew limit %.2f" \
            $latest [expr {$latest - $earliest}] $aim $::trunk_aim_tolerance $::trunk_skew_limit]
    }
}
set trunk_delay_count 0

# registers, gates and extent below a net
proc region_below {net} {
    set registers 0
    set gates 0
    set box {inf inf -inf -inf}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match $::gate_master_pattern $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            lassign [region_below [[$inst findITerm GCLK] getNet]] r g b
            incr g
        } elseif {[regexp {__(clk)?(buf|inv|dlybuf)} $master]} {
            set r 0
            set g 0
            set b {inf inf -inf -inf}
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lassign [region_below [$output getNet]] r1 g1 b1
                    incr r $r1
                    incr g $g1
                    set b [list [expr {min([lindex $b 0], [lindex $b1 0])}] [expr {min([lindex $b 1], [lindex $b1 1])}] \
                        [expr {max([lindex $b 2], [lindex $b1 2])}] [expr {max([lindex $b 3], [lindex $b1 3])}]]
                }
            }
        } else {
            lassign [sink_point $iterm] x y
            set r 1
            set g 0
            set b [list $x $y $x $y]
        }
        incr registers $r
        incr gates $g
        set box [list [expr {min([lindex $box 0], [lindex $b 0])}] [expr {min([lindex $box 1], [lindex $b 1])}] \
            [expr {max([lindex $box 2], [lindex $b 2])}] [expr {max([lindex $box 3], [lindex $b 3])}]]
    }
    return [list $registers $gates $box]
}

proc report_taps {path} {
    set report [open $path w]
    puts $report "core_clk taps at $::slow_corner, estimated parasitics (ns, um)"
    puts $report [format "%-16s %6s %5s %15s %7s %7s %7s %7s" tap sinks gates "extent x y" "tap in" "earliest" "latest" "below"]
    foreach {name x y} $::trunk_tap_points {
        set inst $::trunk_inst($name)
        set net $::trunk_net($name)
        lassign [region_below $net] registers gates box
        lassign [latest_below $net] early late
        set tap_in [trunk_arrival [$inst findITerm A]]
        set tap_out [trunk_arrival [output_of $inst]]
        set extent [format "%.0f x %.0f" [microns [expr {[lindex $box 2] - [lindex $box 0]}]] \
            [microns [expr {[lindex $box 3] - [lindex $box 1]}]]]
        puts $report [format "%-16s %6d %5d %15s %7.3f %7.3f %7.3f %7.3f" $name $registers $gates $extent \
            $tap_in $early $late [expr {$late - $tap_out}]]
    }
    close $report
}
