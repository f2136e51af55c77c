# Detailed route on met1 to met4

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_corner_stage antenna

utl::teeStringBegin
detailed_route -bottom_routing_layer $bottom_signal_layer -top_routing_layer $top_signal_layer \
    -output_drc [file join $reports route_drc.rpt] -verbose 1
set log [utl::teeStringEnd]
set violations ""
foreach line [split $log \n] {
    regexp {Number of violations = (\d+)} $line -> violations
}
if {$violations eq ""} {
    fail "no violation count in the router's log"
}
puts "route: $violations violations left"

set antenna_nets [check_antennas -report_file [file join $reports route_antenna.txt]]
puts "route: $antenna_nets nets over the antenna limit"

save_stage route
