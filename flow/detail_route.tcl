# Detailed route on met1 to met4

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_corner_stage antenna

set violations [route_in_detail [file join $reports route_drc.rpt]]
puts "route: $violations violations left"

set antenna_nets [check_antennas -report_file [file join $reports route_antenna.txt]]
puts "route: $antenna_nets nets over the antenna limit"

save_stage route
write_def [file join $results route.def]
