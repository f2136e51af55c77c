# Final database, DEF and netlist

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_corner_stage fill

save_stage final
write_def [file join $results final.def]
write_verilog -remove_cells [list $tap_master {*}$fill_masters] [file join $results final.v]
report_design_area
