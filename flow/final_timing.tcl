# Timing of the final layout on the sign-off command's extraction of its DEF

source [file join [file dirname [info script]] settings.tcl]

# Timed on the sign-off's parasitics, not the router's own extraction,
# which read func setup at ss 155 ps low on release 1.3's layout because it
# puts about 0.1 fF more on every via and pin contact.
set ::clock_tree_built 1
load_corner_stage final $::env(SIGNOFF_SPEF_DIR)

set report [open [file join $reports final_timing.txt] w]
puts $report [format "%-6s %-20s %-14s %10s" check scene group "WNS (ns)"]
foreach corner [list $slow_corner $fast_corner shift_$slow_corner shift_$fast_corner] {
    foreach {delay check} {max setup min hold} {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack -corner $corner] {
            set line [format "%-6s %-20s %-14s %10.3f" $check $corner [$path path_group] [expr {[$path slack] * 1e9}]]
            puts $report $line
            puts "final_timing: $line"
        }
    }
}
close $report

report_checks -path_delay max -corner $slow_corner -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > [file join $reports final_paths.txt]
report_checks -path_delay min -corner $fast_corner -group_path_count 3 -digits 3 \
    >> [file join $reports final_paths.txt]
file delete [file join $reports final_clocks.txt]
foreach corner [list $slow_corner $fast_corner] {
    report_clock_latency -corner $corner -digits 3 >> [file join $reports final_clocks.txt]
}
