# Pictures of the routed layout

source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_def [file join $results groute.def]

# The picture is drawn inside the viewer, which needs absolute paths.
set layout_png [file normalize [file join $results layout.png]]
set congestion_png [file normalize [file join $results congestion.png]]
set congestion_report [file normalize [file join $reports congestion.rpt]]
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]] / 1000.0}]

proc draw {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    save_image -resolution $::resolution $::layout_png

    # the router's congestion report, drawn as markers over the cells
    set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion $::congestion_report]
    gui::set_display_controls "Layers/*" visible false
    gui::select_marker_category $category
    save_image -resolution $::resolution $::congestion_png
}
gui::show draw false

foreach picture [list $layout_png $congestion_png] {
    if {![file exists $picture]} {
        fail "no picture written to $picture"
    }
}
