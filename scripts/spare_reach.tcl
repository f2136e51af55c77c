# Delay at ss of each spare kind driving the wire of its reach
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

create_clock -name clock -period [expr {1000.0 / 82.5}] [get_ports sdfrtp_1_CLK]
set_input_transition $input_slew [all_inputs]
set_input_delay 0 -clock clock [delete_from_list [all_inputs] [get_ports sdfrtp_1_CLK]]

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
