# Repairs after the functional ECO, timed on the sign-off extraction of the
# patched layout: slew, capacitance and hold, with every 1.0 cell in place

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set ::clock_tree_built 1
load_corner_stage $::env(ECO_REPAIR_FROM)
set block [ord::get_db_block]
set db [ord::get_db]

# the sign-off command's parasitics of this very layout
proc read_signoff_parasitics {} {
    foreach corner [list $::slow_corner $::fast_corner] {
        set spef [file join $::env(ECO_SPEF_DIR) $corner.spef]
        if {![file exists $spef]} {
            fail "no sign-off parasitics at $spef"
        }
        read_spef -corner $corner $spef
        read_spef -corner shift_$corner $spef
    }
}
read_signoff_parasitics

set report_name $::env(ECO_REPAIR_NAME)
file delete [file join $reports eco.txt]
report_eco ${report_name}_before
report_checks -path_delay max -corner $slow_corner -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    > [file join $reports ${report_name}_before_paths.txt]
report_checks -path_delay min -corner $fast_corner -group_path_count 5 -digits 3 \
    >> [file join $reports ${report_name}_before_paths.txt]

# The 1.0 cells keep their sizes and places: repairs buffer nets and size
# only the new cells and their own buffers.

array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
set fillers [take_fillers]

# The repairs act only on the ECO's cells and on the nets that reach them,
# so the 1.0 logic keeps its cells, sizes and wires. Its thinnest paths
# (hold at ff on port outputs and scan links, +0.03 ns) meet their limits
# and are left as signed off.
array set eco_cells [eco_cell_names $::env(ECO_CONES)]
set held 0
foreach inst [$block getInsts] {
    if {![info exists eco_cells([$inst getName])]} {
        $inst setDoNotTouch 1
        incr held
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set reaches_eco 0
    foreach iterm [$net getITerms] {
        if {[info exists eco_cells([[$iterm getInst] getName])]} {
            set reaches_eco 1
            break
        }
    }
    if {!$reaches_eco} {
        $net setDoNotTouch 1
    }
}
puts "eco repair: $held 1.0 cells held"
lift_test_ports
repair_design -slew_margin 10 -cap_margin 5
hold_test_ports
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# Cells that the repairs added, resized or moved are legalized again.
set new_cells {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
        lappend new_cells $inst
    } elseif {$before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        lappend new_cells $inst
        incr changed
    }
}
puts "eco repair: [expr {[llength $new_cells] - $changed}] cells added, $changed ECO cells resized or moved"
set touched {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend touched [$net getName]
        }
    }
}
legalize_new_cells $new_cells
set fillers_taken [restore_fillers $fillers $new_cells]
puts "eco repair: [llength $fillers_taken] fillers taken"
filler_placement -prefix ECO_REPAIR_FILLER_ $fill_masters
global_connect
check_legal

set ::eco_shrunk_nets {}
route_touched_nets $new_cells $touched [file join $reports ${report_name}_drc.rpt]

set antenna_nets [check_antennas -report_file [file join $reports ${report_name}_antenna.txt]]
puts "eco repair: $antenna_nets nets over the antenna limit"
if {$antenna_nets > 0} {
    fail "antenna violations after the repairs"
}
save_stage $::env(ECO_SAVE_AS)
write_def [file join $results $::env(ECO_SAVE_AS).def]
