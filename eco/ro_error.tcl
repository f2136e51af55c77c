# Release 1.3.1: the metal patch of eco/ro_error_gates.tcl, made from the
# spare cells of the routed 1.3 database. No cell is added, moved, resized
# or removed, and only the changed nets are routed again.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] ro_error_gates.tcl]

set ::clock_tree_built 1
load_corner_stage base $::env(SIGNOFF_SPEF_DIR)
set block [ord::get_db_block]

proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    fail "[$inst getName] has no output"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    fail "net [$net getName] has no driving cell"
}

# registers by their RTL name, the instance name without the cell suffix
array set register {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9_]+$} [plain_name [$inst getName]] -> rtl_name]} {
        set register($rtl_name) $inst
    }
}
proc find_register {rtl_name} {
    if {![info exists ::register($rtl_name)]} {
        fail "no register $rtl_name in the database"
    }
    return $::register($rtl_name)
}

# signals of the 1.3 netlist, each placed at its driver
array set signal_net {}
array set fixed_point {}
foreach {signal source} $eco_sources {
    lassign $source rtl_name pin
    set iterm [[find_register $rtl_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "$rtl_name/$pin is on no net"
    }
    set signal_net($signal) [$iterm getNet]
    set fixed_point($signal) [list [center [net_driver $signal_net($signal)]]]
}

# new signals, each placed at the registers that it drives
array set producer {}
array set consumers {}
foreach gate $eco_gates {
    lassign $gate name kind inputs output
    if {[info exists signal_net($output)] || [info exists producer($output)]} {
        fail "signal $output is driven twice"
    }
    set producer($output) $name
    set fixed_point($output) {}
}
foreach gate $eco_gates {
    lassign $gate name kind inputs output
    foreach {pin signal} $inputs {
        if {$signal eq "high"} {
            continue
        }
        if {![info exists signal_net($signal)] && ![info exists producer($signal)]} {
            fail "gate $name reads $signal, which nothing drives"
        }
        lappend consumers($signal) $name
    }
}
foreach sink $eco_sinks {
    lassign $sink rtl_name pin signal
    if {![info exists producer($signal)]} {
        fail "sink $rtl_name/$pin reads $signal, which no gate drives"
    }
    lappend fixed_point($signal) [center [find_register $rtl_name]]
}

# Each gate's cells of the 1.3 netlist and its fellow gates: the drivers
# of its inputs and the loads of its output.
array set gate_kind {}
array set gate_fixed {}
array set gate_links {}
foreach gate $eco_gates {
    lassign $gate name kind inputs output
    set gate_kind($name) $kind
    set gate_fixed($name) $fixed_point($output)
    set gate_links($name) {}
    foreach {pin signal} $inputs {
        if {$signal eq "high"} {
            continue
        }
        if {[info exists producer($signal)]} {
            lappend gate_links($name) $producer($signal)
        } else {
            lappend gate_fixed($name) {*}$fixed_point($signal)
        }
    }
    if {[info exists consumers($output)]} {
        lappend gate_links($name) {*}$consumers($output)
    }
}

# free spares: output open, every input on the group's high net
array set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_g(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} {
        continue
    }
    if {[[output_pin $inst] getNet] ne "NULL"} {
        continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_g${group}_high")} {
            set tied 0
        }
    }
    if {$tied} {
        lappend free($kind) $inst
    }
}

# Gate points: each at the mean of its fixed cells, weighted three times,
# and of its fellow gates, so that a chain of gates between two far
# registers does not spread evenly along the way.
array set point {}
foreach gate $eco_gates {
    set name [lindex $gate 0]
    set sum_x 0
    set sum_y 0
    foreach p $gate_fixed($name) {
        incr sum_x [lindex $p 0]
        incr sum_y [lindex $p 1]
    }
    set count [llength $gate_fixed($name)]
    if {$count > 0} {
        set point($name) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
}
for {set round 0} {$round < 50} {incr round} {
    foreach gate $eco_gates {
        set name [lindex $gate 0]
        set sum_x 0.0
        set sum_y 0.0
        set weight 0
        foreach p $gate_fixed($name) {
            set sum_x [expr {$sum_x + 3 * [lindex $p 0]}]
            set sum_y [expr {$sum_y + 3 * [lindex $p 1]}]
            incr weight 3
        }
        foreach other $gate_links($name) {
            if {[info exists point($other)]} {
                set sum_x [expr {$sum_x + [lindex $point($other) 0]}]
                set sum_y [expr {$sum_y + [lindex $point($other) 1]}]
                incr weight
            }
        }
        if {$weight > 0} {
            set point($name) [list [expr {round($sum_x / $weight)}] [expr {round($sum_y / $weight)}]]
        }
    }
}

# Spares: first the nearest free one of its kind to each gate's point,
# then each gate in turn takes the free spare of its kind with the least
# distance to its fixed cells and chosen fellows, until none moves.
array set chosen {}
array set taken {}
proc gate_cost {name candidate} {
    set here [center $candidate]
    set cost 0
    foreach p $::gate_fixed($name) {
        incr cost [distance $here $p]
    }
    foreach other $::gate_links($name) {
        if {[info exists ::chosen($other)]} {
            incr cost [distance $here [center $::chosen($other)]]
        }
    }
    return $cost
}
foreach gate $eco_gates {
    lassign $gate name kind
    if {![info exists free($kind)]} {
        fail "no free spare of kind $kind"
    }
    set best ""
    foreach candidate $free($kind) {
        if {[info exists taken([$candidate getName])]} {
            continue
        }
        set d [distance [center $candidate] $point($name)]
        if {$best eq "" || $d < $best_distance} {
            set best $candidate
            set best_distance $d
        }
    }
    if {$best eq ""} {
        fail "the spares of kind $kind ran out at gate $name"
    }
    set chosen($name) $best
    set taken([$best getName]) $name
}
for {set pass 1} {$pass <= 10} {incr pass} {
    set moves 0
    foreach gate $eco_gates {
        lassign $gate name kind
        set best $chosen($name)
        set best_cost [gate_cost $name $best]
        foreach candidate $free($kind) {
            if {[info exists taken([$candidate getName])]} {
                continue
            }
            set cost [gate_cost $name $candidate]
            if {$cost < $best_cost} {
                set best $candidate
                set best_cost $cost
            }
        }
        if {$best ne $chosen($name)} {
            unset taken([$chosen($name) getName])
            set chosen($name) $best
            set taken([$best getName]) $name
            incr moves
        }
    }
    puts "eco: spare choice pass $pass, $moves gates moved"
    if {$moves == 0} {
        break
    }
}

# The router keeps every wire that the edits leave alone.
global_route -start_incremental

# new nets
array set touched {}
foreach gate $eco_gates {
    set output [lindex $gate 3]
    set signal_net($output) [odb::dbNet_create $block eco_$output]
    set touched(eco_$output) 1
}

# Each chosen spare leaves its tie net on the inputs that the list names
# and joins the fix there and at its output. Its other inputs stay tied.
foreach gate $eco_gates {
    lassign $gate name kind inputs output
    set inst $chosen($name)
    unset_dont_touch [get_cells [$inst getName]]
    foreach {pin signal} $inputs {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            fail "[$inst getMaster] has no input $pin for gate $name"
        }
        if {$signal eq "high"} {
            continue
        }
        set tie_net [$iterm getNet]
        unset_dont_touch [get_nets [$tie_net getName]]
        set touched([$tie_net getName]) 1
        $iterm disconnect
        $iterm connect $signal_net($signal)
        set touched([$signal_net($signal) getName]) 1
    }
    [output_pin $inst] connect $signal_net($output)
}

# register inputs moved to the new logic
foreach sink $eco_sinks {
    lassign $sink rtl_name pin signal
    set iterm [[find_register $rtl_name] findITerm $pin]
    set touched([[$iterm getNet] getName]) 1
    $iterm disconnect
    $iterm connect $signal_net($signal)
}

# only the touched nets are routed again
foreach net_name [array names touched] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
set violations [route_in_detail [file join $reports eco_drc.rpt]]
puts "eco: [array size touched] nets routed again, $violations routing violations left"
if {$violations > 0} {
    fail "routing violations after the patch"
}
set antenna_nets [check_antennas -report_file [file join $reports eco_antenna.txt]]
puts "eco: $antenna_nets nets over the antenna limit"
if {$antenna_nets > 0} {
    fail "antenna violations after the patch"
}

# The used spares keep dont_touch, like the free ones.
foreach gate $eco_gates {
    set_dont_touch [get_cells [$chosen([lindex $gate 0]) getName]]
}

# the spares used, with the distance to each cell that they join
set report [open [file join $reports eco_spares.txt] w]
puts $report [format "%-14s %-6s %-22s %9s %9s  %s" gate kind spare "x (um)" "y (um)" "joins (distance in um)"]
foreach gate $eco_gates {
    lassign $gate name kind inputs output
    set inst $chosen($name)
    set here [center $inst]
    set others {}
    foreach {pin signal} $inputs {
        if {$signal ne "high"} {
            lappend others [net_driver $signal_net($signal)]
        }
    }
    foreach iterm [$signal_net($output) getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend others [$iterm getInst]
        }
    }
    set joins {}
    foreach other $others {
        lappend joins "[plain_name [$other getName]] [format %.1f [microns [distance $here [center $other]]]]"
    }
    puts $report [format "%-14s %-6s %-22s %9.2f %9.2f  %s" $name $kind [$inst getName] \
        [microns [lindex $here 0]] [microns [lindex $here 1]] [join [lsort -unique $joins] ", "]]
}
close $report

save_stage fill
write_def [file join $results eco.def]
