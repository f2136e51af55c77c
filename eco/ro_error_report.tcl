# The patch's new nets on the ECO layout: wire length, and the worst setup
# at ss and hold at ff of the paths through each, on the sign-off command's
# own parasitics of that layout

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] ro_error_gates.tcl]

set ::clock_tree_built 1
load_corner_stage final $::env(SIGNOFF_SPEF_DIR)
set block [ord::get_db_block]

proc worst_through {net delay corner} {
    set worst ""
    foreach path [find_timing_paths -through $net -path_delay $delay -group_path_count 1 -corner $corner] {
        set slack [expr {[$path slack] * 1e9}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        fail "no timed path through [get_full_name $net] at $corner"
    }
    return $worst
}

set report [open [file join $reports eco_paths.txt] w]
puts $report "New nets of the patch on the sign-off parasitics of the ECO layout, slack in ns"
puts $report [format "%-22s %10s %12s %12s %12s %12s" net "wire (um)" "func setup" "func hold" "shift setup" "shift hold"]
set worst_setup inf
set worst_hold inf
foreach gate $eco_gates {
    set name eco_[lindex $gate 3]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        fail "net $name is missing or not routed"
    }
    set length [expr {[[$net getWire] getLength] / double([ord::microns_to_dbu 1])}]
    set line [format "%-22s %10.1f" $name $length]
    foreach corner [list $slow_corner $fast_corner shift_$slow_corner shift_$fast_corner] delay {max min max min} {
        set slack [worst_through [get_nets $name] $delay $corner]
        append line [format " %12.3f" $slack]
        if {$corner eq $slow_corner} {
            set worst_setup [expr {min($worst_setup, $slack)}]
        } elseif {$corner eq $fast_corner} {
            set worst_hold [expr {min($worst_hold, $slack)}]
        }
    }
    puts $report $line
}
puts $report [format "worst through the patch: func setup at ss %.3f ns, func hold at ff %.3f ns" $worst_setup $worst_hold]
close $report

# the worst path each way, whole
set sink [lindex $eco_sinks 0]
set paths [file join $reports eco_paths_detail.txt]
report_checks -through [get_nets eco_[lindex $sink 2]] -path_delay max -corner $slow_corner -fields {slew cap fanout} \
    -digits 3 > $paths
report_checks -through [get_nets eco_[lindex $sink 2]] -path_delay min -corner $fast_corner -fields {slew cap fanout} \
    -digits 3 >> $paths
puts [format "eco_report: func setup at ss %.3f ns, func hold at ff %.3f ns through the patch" $worst_setup $worst_hold]
