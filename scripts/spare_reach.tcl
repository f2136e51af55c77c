# Delay at ss of each spare kind driving the wire of its reach, and the
# wire that a register output takes on before it breaks the slew limit
# Run by OpenROAD: openroad -no_init -exit scripts/spare_reach.tcl

source [file join [file dirname [info script]] .. flow settings.tcl]

set lengths {0 150 300}
set fanout 3
set input_slew 0.3

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_liberty $::env(LIB_SLOW)
set library [get_name [lindex [get_libs *] 0]]

# one instance of each kind, every input from a port of its own
set verilog [file join $::env(REPORTS_DIR) spare_reach.v]
set file [open $verilog w]
set ports {}
set body {}
set kinds {}
# the planned drive beside drive 1, to show what the drive buys
set masters {}
foreach {master count} $spare_cells {
    set weak [regsub {_\d+$} $master _1]
    if {$weak ne $master && [get_lib_cells -quiet $library/$weak] ne ""} {
        lappend masters $weak
    }
    lappend masters $master
}
foreach master $masters {
    set kind [regsub {^sky130_fd_sc_hd__(.*)$} $master {\1}]
    set connections {}
    foreach pin [get_lib_pins $library/$master/*] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            lappend ports "input ${kind}_$name"
            lappend connections ".$name\(${kind}_$name\)"
        } elseif {$direction eq "output"} {
            lappend ports "output ${kind}_out"
            lappend connections ".$name\(${kind}_out\)"
        }
    }
    lappend body "  $master u_$kind ([join $connections {, }]);"
    lappend kinds $kind $master
}

# the drive-1 scan flops that the design's registers become
set register_masters {
    sky130_fd_sc_hd__sdfxtp_1
    sky130_fd_sc_hd__sdfrtp_1
    sky130_fd_sc_hd__sdfstp_1
}
foreach master $register_masters {
    set kind [regsub {^sky130_fd_sc_hd__(.*)$} $master {register_\1}]
    set connections {}
    foreach pin [get_lib_pins $library/$master/*] {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {$direction eq "input"} {
            lappend ports "input ${kind}_$name"
            lappend connections ".$name\(${kind}_$name\)"
        } elseif {$direction eq "output"} {
            lappend ports "output ${kind}_$name"
            lappend connections ".$name\(${kind}_$name\)"
        }
    }
    lappend body "  $master u_$kind ([join $connections {, }]);"
}
puts $file "module spare_reach ([join [lmap port $ports {lindex $port 1}] {, }]);"
foreach port $ports {
    puts $file "  $port;"
}
puts $file [join $body \n]
puts $file "endmodule"
close $file
read_verilog $verilog
link_design spare_reach

# wire of the flow's routing estimate on met2, in pF and kohm per um
set capacitance 1.36233e-4
set resistance 8.929e-4
set load_pin_cap [get_property [get_lib_pins $library/sky130_fd_sc_hd__nand2_1/A] capacitance]

set clock_ports [get_ports {sdfrtp_1_CLK register_*_CLK}]
create_clock -name clock -period [expr {1000.0 / 82.5}] $clock_ports
set_input_transition $input_slew [all_inputs]
set_input_delay 0 -clock clock [delete_from_list [all_inputs] $clock_ports]

puts [format "%-8s %-26s %s" kind master [join [lmap length $lengths {format "%9s" "${length} um"}] ""]]
foreach {kind master} $kinds {
    set delays {}
    foreach length $lengths {
        set wire_cap [expr {$capacitance * $length}]
        set_load [expr {$wire_cap + $fanout * $load_pin_cap}] [get_ports ${kind}_out]
        set worst 0
        foreach path [find_timing_paths -to [get_ports ${kind}_out] -unconstrained -group_path_count 8 -path_delay max] {
            set worst [expr {max($worst, [$path data_arrival_time])}]
        }
        set elmore [expr {0.5 * $resistance * $length * ($wire_cap + 2 * $fanout * $load_pin_cap)}]
        lappend delays [format "%9.3f" [expr {$worst * 1e9 + $elmore}]]
    }
    puts [format "%-8s %-26s %s" $kind $master [join $delays ""]]
}

# register outputs with added wire
# A fix that reads a register of the base layers hangs a new leg on a net
# that the register already drives: one gate input and the added wire.
# Routed wire is weighed 15% above the flow's estimate, because run 21's
# address_q[8] (0.50 ns at placement) reached 1.316 ns with 355 um more,
# which the estimate alone puts at 1.23 ns. The rule starts from 0.40 ns,
# above which lie the heaviest 5% of the drive-1 register outputs.
set slew_limit 0.75
set base_slews {0.40 0.50}
set register_wire_scale 1.15
set added_lengths {0 50 100 150 200 300 355}
set new_load_cap $load_pin_cap

proc output_slew {kind load} {
    set_load $load [get_ports ${kind}_Q]
    return [get_property [get_pins u_$kind/Q] slew_max]
}

# the load, in pF, at which an output reaches a slew
proc load_for_slew {kind slew} {
    set low 0.0
    set high 0.5
    for {set i 0} {$i < 40} {incr i} {
        set middle [expr {($low + $high) / 2}]
        if {[output_slew $kind $middle] > $slew} {
            set high $middle
        } else {
            set low $middle
        }
    }
    return $low
}

puts ""
puts [format "%-10s %7s %7s %6s %s %9s" register "base ns" "base fF" "ns/pF" \
    [join [lmap length $added_lengths {format "%7s" "+${length}"}] ""] "limit um"]
foreach base_slew $base_slews {
    foreach master $register_masters {
        set kind [regsub {^sky130_fd_sc_hd__(.*)$} $master {register_\1}]
        set base [load_for_slew $kind $base_slew]
        set slope [expr {([output_slew $kind [expr {$base + 0.02}]] - [output_slew $kind $base]) / 0.02}]
        set slews {}
        foreach length $added_lengths {
            set wire [expr {$register_wire_scale * $capacitance * $length}]
            lappend slews [format "%7.3f" [output_slew $kind [expr {$base + $new_load_cap + $wire}]]]
        }
        set limit_load [load_for_slew $kind $slew_limit]
        set limit [expr {($limit_load - $base - $new_load_cap) / ($register_wire_scale * $capacitance)}]
        puts [format "%-10s %7.2f %7.1f %6.1f %s %9.0f" [regsub {^sky130_fd_sc_hd__} $master {}] $base_slew \
            [expr {$base * 1000}] $slope [join $slews ""] $limit]
    }
}
