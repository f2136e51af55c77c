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

# Signals of the 1.3 netlist, each placed at its driver. The driver's slew
# and load at ss on the sign-off parasitics bound the wire that the patch
# can add to its net (about 15 ns a pF for the address registers 8 and 10,
# which broke the 0.75 ns limit with 150 um more wire, 8 for 2 to 5).
array set signal_net {}
array set fixed_point {}
proc register_net {rtl_name pin} {
    set iterm [[find_register $rtl_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "$rtl_name/$pin is on no net"
    }
    return [$iterm getNet]
}

# The one cell of the given function whose inputs are exactly these nets
proc gate_of_nets {function nets} {
    set pattern [dict get {inv {__(clk)?inv_\d+$} nor2 {__nor2_\d+$}} $function]
    set found {}
    foreach load [[lindex $nets 0] getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || ![regexp $pattern [[$inst getMaster] getName]]} {
            continue
        }
        set inputs [lmap iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm getNet
        }]
        if {[lsort $inputs] eq [lsort $nets]} {
            lappend found $inst
        }
    }
    return $found
}

foreach {signal source} $eco_sources {
    lassign $source rtl_name pin function other
    set signal_net($signal) [register_net $rtl_name $pin]
    if {$function ne ""} {
        set nets [list $signal_net($signal)]
        if {$function eq "nor2"} {
            lappend nets [register_net $other Q]
        }
        set cells [gate_of_nets $function $nets]
        if {[llength $cells] != 1} {
            fail "[llength $cells] cells are the $function of $rtl_name $other, where $signal needs exactly one"
        }
        set signal_net($signal) [[output_pin [lindex $cells 0]] getNet]
    }
    set driver [net_driver $signal_net($signal)]
    set fixed_point($signal) [list [center $driver]]
    set net [get_nets [$signal_net($signal) getName]]
    set slew [get_property [get_pins -of_objects $net -filter "direction == output"] slew_max]
    set load [get_property $net capacitance]
    puts [format "eco: %s from %s, slew %.3f ns at %.1f fF, %.1f ns a pF" $signal [plain_name [$driver getName]] \
        $slew [expr {$load * 1e3}] [expr {$slew / $load}]]
}

# new signals and the gates that drive them
array set producer {}
foreach gate $eco_gates {
    lassign $gate name kind inputs output
    if {[info exists signal_net($output)] || [info exists producer($output)]} {
        fail "signal $output is driven twice"
    }
    set producer($output) $name
}
foreach gate $eco_gates {
    lassign $gate name kind inputs output
    foreach {pin signal} $inputs {
        if {$signal ne "high" && ![info exists signal_net($signal)] && ![info exists producer($signal)]} {
            fail "gate $name reads $signal, which nothing drives"
        }
    }
}
set sink_points {}
foreach sink $eco_sinks {
    lassign $sink rtl_name pin signal
    if {![info exists producer($signal)]} {
        fail "sink $rtl_name/$pin reads $signal, which no gate drives"
    }
    lappend sink_points [center [find_register $rtl_name]]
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

# Each gate, in the list's order, takes the free spare of its kind nearest
# to the middle of the cells that the list puts it near: drivers of the
# signals named there, the chosen spares of the gates named, and the sink
# registers for "sink".
array set chosen {}
array set taken {}
foreach gate $eco_gates {
    lassign $gate name kind inputs output near
    set points {}
    foreach item $near {
        if {$item eq "sink"} {
            lappend points {*}$sink_points
        } elseif {[info exists chosen($item)]} {
            lappend points [center $chosen($item)]
        } elseif {[info exists fixed_point($item)]} {
            lappend points {*}$fixed_point($item)
        } else {
            fail "gate $name is to sit near $item, which is no signal of the 1.3 netlist, no earlier gate and no sink"
        }
    }
    if {[llength $points] == 0} {
        fail "gate $name names nothing to sit near"
    }
    set target [list [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points]))}] \
        [expr {round([tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points]))}]]
    set best ""
    foreach candidate [expr {[info exists free($kind)] ? $free($kind) : {}}] {
        if {[info exists taken([$candidate getName])]} {
            continue
        }
        set d [distance [center $candidate] $target]
        if {$best eq "" || $d < $best_distance} {
            set best $candidate
            set best_distance $d
        }
    }
    if {$best eq ""} {
        fail "no free spare of kind $kind is left for gate $name"
    }
    set chosen($name) $best
    set taken([$best getName]) $name
}

foreach gate $eco_gates {
    puts "eco: [lindex $gate 0] on [$chosen([lindex $gate 0]) getName]"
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

# Slews, loads and fanouts on the flow's own extraction, which read them
# within about 1% of sign-off's on the 1.3 layout. No cell can be added,
# so a broken limit is mended in the gate list.
foreach {side corner} [list max $slow_corner min $fast_corner] {
    extract_parasitics -ext_model_file $::env(RC_RULES_[string toupper $side])
    set spef [file join $results eco_$corner.spef]
    write_spef $spef
    read_spef -corner $corner $spef
    read_spef -corner shift_$corner $spef
}
lift_test_ports
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports eco_limits.txt]
hold_test_ports
puts "eco: $limit_violations slew, capacitance and fanout violations"
if {$limit_violations > 0} {
    fail "limits broken after the patch, see [file join $reports eco_limits.txt]"
}

# The used spares and the tie nets that they left keep dont_touch, like the
# free ones.
foreach gate $eco_gates {
    set inst $chosen([lindex $gate 0])
    set_dont_touch [get_cells [$inst getName]]
    regexp {^(spare_g\d+)_} [$inst getName] -> group
    set_dont_touch [get_nets ${group}_high]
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
