# Filler cells in every gap of the rows

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_corner_stage eco

filler_placement $fill_masters
global_connect
check_legal

save_stage fill
