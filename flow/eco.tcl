# One round of repairs on the routed design, timed on the sign-off
# command's own parasitics of the layout that it starts from

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
set from $::env(REPAIR_FROM)
set name $::env(REPAIR_TO)

# The flow's own extraction read hold at ff 46 ps better than sign-off did
# on one scan connection (release 1.1), so no repair saw it. The repairs
# therefore time on the sign-off extraction of this very layout.
load_corner_stage $from $::env(SIGNOFF_SPEF_DIR)
set block [ord::get_db_block]

# Sign-off counts slews and loads on every net, so the test ports' trees are
# timed for their limits with the case analysis lifted.
proc limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
}

proc worst_slack {delay corner} {
    set worst inf
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack -corner $corner] {
        set worst [expr {min($worst, [$path slack] * 1e9)}]
    }
    return $worst
}

# Worst setup at the slow corner and hold at the fast one in each mode, and
# the limit violations. Returns 1 while limits are broken or setup or hold
# misses its margin.
proc report_round {label} {
    set line [format "%-16s" $label]
    set hold inf
    set setup inf
    foreach {delay corner} [list max $::slow_corner min $::fast_corner max shift_$::slow_corner min shift_$::fast_corner] {
        set slack [worst_slack $delay $corner]
        append line [format " %10.3f" $slack]
        if {$delay eq "min"} {
            set hold [expr {min($hold, $slack)}]
        } else {
            set setup [expr {min($setup, $slack)}]
        }
    }
    lift_test_ports
    set violations [limit_violations]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [file join $::reports ${label}_limits.txt]
    hold_test_ports
    append line [format " %10d" $violations]
    puts "$::name: $line"
    set report [open [file join $::reports $::name.txt] a]
    puts $report $line
    close $report
    return [expr {$violations > 0 || $hold < $::eco_hold_margin || $setup < $::eco_setup_margin}]
}

# core_clk arrival at a register or SRAM clock pin, on its clock edge
proc clock_pin_arrival {pin} {
    set edge [expr {[string match */CLK_N [get_full_name $pin]] ? "fall" : "rise"}]
    set path [sta::vertex_worst_arrival_path_rf [lindex [sta::Pin_vertices $pin] 0] $edge max]
    return [expr {$path eq "NULL" || $path eq "" ? 0.0 : 1e9 * [$path arrival]}]
}

proc latest_core_pin {} {
    set latest 0.0
    set latest_pin ""
    foreach pin [all_registers -clock $::trunk_clock -clock_pins] {
        set arrival [clock_pin_arrival $pin]
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin $pin
        }
    }
    return [list $latest_pin $latest]
}

# The root delay moves every sink alike, so the latest pin stays the latest.
proc latest_at_pin {} {
    return [clock_pin_arrival $::latest_pin]
}

# One round: repairs, the new and resized cells legalized around the
# others, and every net on a changed cell routed again
proc repair_and_route {label} {
    set block [ord::get_db_block]
    array set routed {}
    foreach inst [$block getInsts] {
        set routed([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # The repairs keep a margin for the sign-off extraction of the wires
    # that they add.
    global_route -start_incremental
    pad_npc_cells

    # root delay trimmed to the middle of the insertion band first, so
    # that the repairs time the clock as it will stand
    if {$::root_trim} {
        set ::root_trim 0
        set first [$block findInst clock_trunk_pin]
        lassign [trim_root_delay $::root_cell $first $::root_aim latest_at_pin] master first_master latest
        puts [format "$label: root delay %s, first inverter %s, latest register %.3f ns" $master $first_master $latest]
        set report [open [file join $::reports $::name.txt] a]
        puts $report [format "root delay trimmed to %s, first inverter %s, latest register %.3f ns" \
            $master $first_master $latest]
        close $report
    }
    lift_test_ports
    repair_design -slew_margin 10 -cap_margin 5
    hold_test_ports
    repair_timing -setup -setup_margin $::eco_setup_margin
    repair_timing -hold -hold_margin $::eco_hold_margin
    keep_port_buffers

    # only new and resized cells move
    set changed 0
    set locked {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {[info exists routed($inst_name)] && [lindex $routed($inst_name) 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            incr changed
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_legal

    # every net on a new, resized or moved cell is routed again
    array set touched {}
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        if {[info exists routed($inst_name)]
            && $routed($inst_name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                set touched([$net getName]) $net
            }
        }
    }
    foreach net_name [array names touched] {
        set wire [$touched($net_name) getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion
    puts "$label: $changed new or resized cells, [array size touched] nets routed again"

    set violations [route_in_detail [file join $::reports ${label}_drc.rpt]]
    puts "$label: $violations routing violations left"
    if {$violations > 0} {
        fail "routing violations after the repairs"
    }
}

file delete [file join $reports $name.txt]
set report [open [file join $reports $name.txt] w]
puts $report "timing on the sign-off parasitics of $from, slack in ns"
puts $report [format "%-16s %10s %10s %10s %10s %10s" stage "func setup" "func hold" "shift setup" "shift hold" violations]
close $report
set open [report_round ${name}_before]

# core_clk insertion against the middle of its band
lassign $core_insertion_band low high
set root_aim [expr {($low + $high) / 2.0}]
lassign [latest_core_pin] latest_pin latest
set root_cell NULL
foreach inst [$block getInsts] {
    if {[string match clock_root_delay* [$inst getName]]} {
        set root_cell $inst
    }
}
set root_trim [expr {$root_cell ne "NULL" && abs($latest - $root_aim) > $root_trim_tolerance}]
set report [open [file join $reports $name.txt] a]
puts $report [format "core_clk latest register %.3f ns at %s, band %.2f to %.2f, root delay %s" $latest \
    [get_full_name $latest_pin] $low $high [expr {$root_cell eq "NULL" ? "none" : [[$root_cell getMaster] getName]}]]
close $report
if {$root_trim} {
    set open 1
}
report_checks -path_delay min -corner $fast_corner -group_path_count 5 -digits 3 \
    > [file join $reports ${name}_before_paths.txt]
report_checks -path_delay max -corner $slow_corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    >> [file join $reports ${name}_before_paths.txt]

# The correlation report times a final layout on its sign-off parasitics
# and changes nothing.
if {[info exists ::env(REPAIR_REPORT_ONLY)] && $::env(REPAIR_REPORT_ONLY)} {
    exit
}

if {$open} {
    repair_and_route $name

    # A round's new routes, and the neighbours that the router moved, are
    # judged on the flow's own extraction, which read slews and loads
    # within about 1% of sign-off's, and repaired again until no limit is
    # broken: one such reroute once took an output net round a 300 um
    # detour.
    for {set round 1} {$round <= 3} {incr round} {
        foreach {side corner} [list max $slow_corner min $fast_corner] {
            extract_parasitics -ext_model_file $::env(RC_RULES_[string toupper $side])
            set spef [file join $results ${name}_$corner.spef]
            write_spef $spef
            read_spef -corner $corner $spef
            read_spef -corner shift_$corner $spef
        }
        lift_test_ports
        set violations [limit_violations]
        report_check_types -max_slew -max_capacitance -max_fanout -violators \
            > [file join $reports ${name}_round${round}_limits.txt]
        hold_test_ports
        puts "$name: $violations slew, capacitance and fanout violations after round $round"
        if {$violations == 0} {
            break
        }
        repair_and_route ${name}_$round
    }
    if {$violations > 0} {
        fail "limits still broken after the repairs"
    }
} else {
    puts "$name: limits and hold met, nothing to repair"
}

set antenna_nets [check_antennas -report_file [file join $reports ${name}_antenna.txt]]
puts "$name: $antenna_nets nets over the antenna limit"
if {$antenna_nets > 0} {
    fail "antenna violations after the repairs"
}
save_stage $name
write_def [file join $results $name.def]
