# Last repairs on the routed design, timed on extracted parasitics

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_corner_stage route
set block [ord::get_db_block]

proc extract_corners {} {
    foreach {side corner} [list max $::slow_corner min $::fast_corner] {
        extract_parasitics -ext_model_file $::env(RC_RULES_[string toupper $side])
        set spef [file join $::results eco_$corner.spef]
        write_spef $spef
        read_spef -corner $corner $spef
        read_spef -corner shift_$corner $spef
    }
}

# Sign-off counts slews and loads on every net, so the test ports' trees are
# timed for their limits with the case analysis lifted in both modes, and
# held again, as the SDCs hold them, for timing.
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

proc limit_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
}

proc worst_hold {} {
    set worst inf
    foreach corner [list $::fast_corner shift_$::fast_corner $::slow_corner] {
        foreach path [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack -corner $corner] {
            set worst [expr {min($worst, [$path slack] * 1e9)}]
        }
    }
    return $worst
}

# Returns 1 while limits are broken or hold misses its margin.
proc report_eco {name} {
    set hold [worst_hold]
    lift_test_ports
    set violations [limit_violations]
    set line [format "%s: %d slew, capacitance and fanout violations, worst hold %.3f ns" \
        $name $violations $hold]
    puts $line
    set report [open [file join $::reports eco.txt] a]
    puts $report $line
    close $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [file join $::reports ${name}_limits.txt]
    hold_test_ports
    return [expr {$violations > 0 || $hold < $::eco_hold_margin / 2}]
}


# One round repairs, legalizes the new and resized cells around the others,
# and routes again every net on a cell that changed.
proc repair_round {round} {
    set block [ord::get_db_block]
    array set routed {}
    foreach inst [$block getInsts] {
        set routed([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    # The repairs keep a margin for the sign-off extraction, which read some
    # loads about 1% above ours.
    global_route -start_incremental
    pad_npc_cells
    lift_test_ports
    repair_design -slew_margin 10 -cap_margin 5
    hold_test_ports
    repair_timing -hold -hold_margin $::eco_hold_margin

    set changed 0
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists routed($name)] && [lindex $routed($name) 0] eq [[$inst getMaster] getName]} {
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

    array set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists routed($name)] && $routed($name) eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                set touched([$net getName]) $net
            }
        }
    }
    foreach name [array names touched] {
        set wire [$touched($name) getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion
    puts "eco round $round: $changed new or resized cells, [array size touched] nets routed again"

    set violations [route_in_detail [file join $::reports eco_drc.rpt]]
    puts "eco round $round: $violations routing violations left"
    if {$violations > 0} {
        fail "routing violations after the repairs"
    }
}

file delete [file join $reports eco.txt]
extract_corners
set open [report_eco eco_before]
for {set round 1} {$open && $round <= $eco_rounds} {incr round} {
    repair_round $round
    extract_corners
    set open [report_eco eco_round$round]
}
if {$open} {
    puts "eco: limits or hold still open after $eco_rounds rounds"
}

set antenna_nets [check_antennas -report_file [file join $reports eco_antenna.txt]]
puts "eco: $antenna_nets nets over the antenna limit"
save_stage eco
