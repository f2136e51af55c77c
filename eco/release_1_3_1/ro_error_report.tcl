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

# Slews at ss on every net of the used spares' pins, against the
# constraints' limit
set sdc [open $::env(SDC_FILE)]
if {![regexp -line {^set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $sdc] -> max_transition]} {
    fail "no set_max_transition on the design in $::env(SDC_FILE)"
}
close $sdc
set nets {}
foreach gate $eco_gates {
    foreach iterm [[$block findNet eco_[lindex $gate 3]] getITerms] {
        if {![string match spare_g* [[$iterm getInst] getName]]} {
            continue
        }
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
                lappend nets [[$pin getNet] getName]
            }
        }
    }
}
set report [open [file join $reports eco_slews.txt] w]
puts $report "Nets of the used spares' pins at $slow_corner, func: worst slew and load"
puts $report [format "%-36s %6s %10s %10s %10s" net pins "slew (ns)" "limit (ns)" "load (fF)"]
set worst_slack inf
foreach name [lsort -unique $nets] {
    set net [get_nets $name]
    set pins [get_pins -of_objects $net]
    set slew 0.0
    foreach pin $pins {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set load [expr {[get_property $net capacitance] * 1e3}]
    puts $report [format "%-36s %6d %10.3f %10.3f %10.1f" $name [llength $pins] $slew $max_transition $load]
}
close $report

# the worst path each way, whole
set sink [lindex $eco_sinks 0]
set paths [file join $reports eco_paths_detail.txt]
report_checks -through [get_nets eco_[lindex $sink 2]] -path_delay max -corner $slow_corner -fields {slew cap fanout} \
    -digits 3 > $paths
report_checks -through [get_nets eco_[lindex $sink 2]] -path_delay min -corner $fast_corner -fields {slew cap fanout} \
    -digits 3 >> $paths
puts [format "eco_report: func setup at ss %.3f ns, func hold at ff %.3f ns through the patch" $worst_setup $worst_hold]
