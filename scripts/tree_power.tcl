# Power by group of a tree design at one corner, estimated parasitics

set report_name tree_power
source [file join [file dirname [info script]] layout_common.tcl]

open_layout
if {$stage eq "placed"} {
    fail_run "no clock tree in [file tail $::env(LAYOUT_DB)]"
}

# Inputs toggle at 10% of the clock, the timer's default elsewhere, so the
# figure compares trees with each other and is no workload power.
set_power_activity -input -activity 0.1
utl::teeStringBegin
report_power
set log [utl::teeStringEnd]
if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $log -> clock_watts]
    || ![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $log -> total_watts]} {
    fail_run "no Clock or Total line in the power report"
}
set table [open [file join $out_dir tree_power_$CORNER.txt] w]
puts $table [format "%s clock %.2f mW total %.2f mW" $CORNER [expr {$clock_watts * 1e3}] [expr {$total_watts * 1e3}]]
close $table
puts [format "INFO tree_power: %s clock network %.2f mW of %.2f mW" $CORNER [expr {$clock_watts * 1e3}] [expr {$total_watts * 1e3}]]
