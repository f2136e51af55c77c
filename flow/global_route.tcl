# Global route

source [file join [file dirname [info script]] settings.tcl]

load_stage place
set_timing_derate -late [expr {1.0 + $ocv_derate}]
set_timing_derate -early [expr {1.0 - $ocv_derate}]

foreach layer [lsort [array names layer_adjustment]] {
    set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# An overflowing route is kept, since its congestion is what we judge.
utl::teeStringBegin
global_route -allow_congestion -verbose \
    -congestion_report_file [file join $reports congestion.rpt]
set log [utl::teeStringEnd]

# total overflow from the router's usage table
set overflow ""
foreach line [split $log \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
        set overflow $total
    }
}
if {$overflow eq ""} {
    fail "no overflow figure in the router's report"
}
puts "groute: total overflow $overflow"

estimate_parasitics -global_routing
set report [open [file join $reports groute_timing.txt] w]
puts $report "overflow $overflow"
puts $report [format "%-14s %10s" group "WNS (ns)"]
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    set line [format "%-14s %10.3f" [$path path_group] [expr {[$path slack] * 1e9}]]
    puts $report $line
    puts "groute: worst slack $line"
}
close $report

save_stage groute
write_guides [file join $results groute.guide]
write_def [file join $results groute.def]
