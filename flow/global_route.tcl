# Global route

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] overflow_table.tcl]

set ::clock_tree_built 1
load_corner_stage cts

# The adjustments are set here and not before placement, since the placer
# would read them too and swell the cells.
foreach layer [lsort [array names layer_adjustment]] {
    set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# total overflow from the router's usage table or its summary, or ""
# without either
proc route_overflow {log} {
    set overflow ""
    foreach line [split $log \n] {
        regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow
        regexp {exceed the adjusted capacity by (\d+) tracks} $line -> overflow
    }
    return $overflow
}

# An overflowing route is kept, since its congestion is what we judge.
utl::teeStringBegin
global_route -allow_congestion -verbose \
    -congestion_report_file [file join $reports congestion.rpt]
set route_log [utl::teeStringEnd]
set overflow [route_overflow $route_log]
if {$overflow eq ""} {
    fail "no overflow figure in the router's report"
}
puts "groute: total overflow $overflow"

# per-layer overflow of the route after the tree
if {[catch {write_overflow_table $route_log [file join $reports groute_overflow.txt]} table_total]} {
    fail $table_total
}
if {$table_total != $overflow} {
    fail "the per-layer table totals $table_total tracks, the router reported $overflow"
}

# timing on the global routes, repaired where the routes cost slack
set estimate_from global_routing
report_slack groute_before
pad_npc_cells
global_route -start_incremental
set_max_fanout $max_fanout [current_design]
use_rc_rules max
repair_design -case_ports
lift_test_ports
repair_design -slew_margin 20 -cap_margin 10
hold_test_ports
repair_timing -setup -setup_margin $setup_margin
use_rc_rules min
repair_timing -hold -hold_margin $hold_margin
keep_port_buffers
detailed_placement
# The router keeps the report file of the first call, which would lose the
# report of the route after the tree, so the repaired route writes its own.
utl::teeStringBegin
global_route -end_incremental -allow_congestion \
    -congestion_report_file [file join $reports congestion_repaired.rpt]
set repaired [route_overflow [utl::teeStringEnd]]
if {$repaired ne ""} {
    set overflow $repaired
    puts "groute: total overflow after repair $overflow"
}
report_slack groute

set report [open [file join $reports groute_timing.txt] a]
puts $report "overflow $overflow"
close $report

save_stage groute
write_def [file join $results groute.def]
