# Final database, DEF and netlist, and timing on extracted parasitics

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_corner_stage fill

# written before extraction, which drops the router's patches
save_stage final
write_def [file join $results final.def]
write_verilog -remove_cells [list $tap_master {*}$fill_masters] [file join $results final.v]

# slow corner with max RC, fast corner with min RC
foreach {side corner} [list max $slow_corner min $fast_corner] {
    extract_parasitics -ext_model_file $::env(RC_RULES_[string toupper $side])
    set spef [file join $results final_$corner.spef]
    write_spef $spef
    read_spef -corner $corner $spef
    read_spef -corner shift_$corner $spef
}
set report [open [file join $reports final_timing.txt] w]
puts $report [format "%-6s %-20s %-14s %10s" check scene group "WNS (ns)"]
foreach corner [list $slow_corner $fast_corner shift_$slow_corner shift_$fast_corner] {
    foreach {delay check} {max setup min hold} {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack -corner $corner] {
            set line [format "%-6s %-20s %-14s %10.3f" $check $corner [$path path_group] [expr {[$path slack] * 1e9}]]
            puts $report $line
            puts "final: $line"
        }
    }
}
close $report
file delete [file join $reports final_clocks.txt]
report_checks -path_delay max -corner $slow_corner -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > [file join $reports final_paths.txt]
report_checks -path_delay min -corner $fast_corner -group_path_count 3 -digits 3 \
    >> [file join $reports final_paths.txt]
foreach corner [list $slow_corner $fast_corner] {
    report_clock_latency -corner $corner -digits 3 >> [file join $reports final_clocks.txt]
}
report_design_area
