# Functional ECO on the routed 1.0 database: new and changed logic from the
# patched netlist, placed into free sites beside its loads, routed again

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

read_views
read_db $::env(ECO_BASE_DB)
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_CONES)

# The router keeps every wire that the edits leave alone.
global_route -start_incremental

# new nets and cells
foreach name $eco_nets {
    odb::dbNet_create $block $name
}
set new_cells {}
foreach item [concat $eco_cells $eco_registers] {
    lassign $item name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name"
    }
    lappend new_cells [odb::dbInst_create $block $master $name]
}
puts "eco: [llength $eco_cells] logic cells, [llength $eco_registers] registers, [llength $eco_nets] nets created"

# Pins on new nets are joined now. The others wait for the cells' first
# places, because each of them takes the nearest copy of its signal.
set waiting {}
foreach item $eco_pins {
    lassign $item name pin reference
    set iterm [[$block findInst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "no pin $name/$pin"
    }
    if {[lindex $reference 0] eq "net"} {
        $iterm connect [$block findNet [lindex $reference 1]]
    } else {
        lappend waiting [list $iterm $reference]
    }
}

# changed inputs of 1.0 registers
set touched_nets {}
foreach item $eco_reconnections {
    lassign $item name pin reference
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "no register $name in the database"
    }
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    $iterm disconnect
    lappend touched_nets [$old_net getName]
    if {[lindex $reference 0] eq "net"} {
        $iterm connect [$block findNet [lindex $reference 1]]
    } else {
        lappend waiting [list $iterm $reference]
    }
}

# first places: the mean of each new cell's fixed neighbours and new ones
place_new_cells $new_cells $waiting

# signals from the 1.0 logic, each from its nearest buffered copy, and the
# new flops' clock from a leaf buffer of their own
set clock_pins {}
foreach item $waiting {
    lassign $item iterm reference
    if {[lindex $reference 0] eq "clock"} {
        lappend clock_pins $item
        continue
    }
    set net [reference_net $iterm $reference]
    $iterm connect $net
    lappend touched_nets [$net getName]
}
lassign [clock_new_flops $clock_pins] clock_buffers clock_nets
set new_cells [concat $new_cells $clock_buffers]
set touched_nets [concat $touched_nets $clock_nets]

# dead logic of the replaced cones
set removed [sweep_dead_logic $touched_nets]
puts "eco: [llength $removed] cells of the replaced logic removed"

# scan: new registers on the core chain segment nearest to them
set scan_touched [stitch_new_flops $new_cells]
set touched_nets [concat $touched_nets $scan_touched]

# legal places in free sites, every 1.0 cell locked
set fillers [take_fillers]
legalize_new_cells $new_cells
set fillers_taken [restore_fillers $fillers $new_cells]
puts "eco: [llength $fillers_taken] of [llength $fillers] fillers taken for new cells"
filler_placement -prefix ECO_FILLER_ $fill_masters
global_connect
check_legal

# report of what changed, for the sign-off configuration's frozen table
set report [open [file join $reports eco_patch.txt] w]
puts $report "new cells [llength $new_cells]"
puts $report "removed cells [llength $removed]"
puts $report "fillers taken [llength $fillers_taken]"
foreach name $removed {
    puts $report "removed $name"
}
close $report

route_touched_nets $new_cells $touched_nets [file join $reports eco_patch_drc.rpt]

save_stage patch
write_def [file join $results patch.def]
