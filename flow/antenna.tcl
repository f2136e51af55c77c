# Antenna repair on the global routes

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_corner_stage groute
foreach layer [lsort [array names layer_adjustment]] {
    set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# The margin keeps the ratios clear of the limit for what detailed routing
# adds. The SRAM's inputs count through the antenna area of its run-time LEF.
pad_npc_cells
global_route -start_incremental
repair_antennas $diode_master -ratio_margin $antenna_margin
detailed_placement
global_connect
global_route -end_incremental -allow_congestion
check_legal
set violations [check_antennas -report_file [file join $reports antenna.txt]]
puts "antenna: $violations nets over the limit on the global routes"

save_stage antenna
