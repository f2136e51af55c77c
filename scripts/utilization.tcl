# Utilization of one mstb layout, as the floorplan defines it

set report_name utilization
source [file join [file dirname [info script]] layout_common.tcl]

open_layout
set figure [utilization [ord::get_db_block]]
verdict [expr {$figure ne ""}] utilization [expr {$figure eq "" ? "no free rows in $layout_source" \
    : [format "%.1f%% in the %s" $figure $layout_source]}]

finish
