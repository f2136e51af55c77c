# Clock trees of mstb at one corner: skew and insertion per clock, local skew at the Gray pointers

set report_name clock_report
source [file join [file dirname [info script]] layout_common.tcl]

# skew and insertion limits in ns
array set limits {
    core_clk {0.6 3.5}
    rx_clk0 {0.5 3.0}
    rx_clk1 {0.5 3.0}
    rx_clk2 {0.5 3.0}
    rx_clk3 {0.5 3.0}
}
# core_clk insertion band at ss on the routed layout, matching the
# transmit blocks (Terceira-MSTB floorplan, Insertion band). The tree
# stage's estimate aims below it by the routing's growth.
array set bands {
    core_clk {3.40 3.50}
}
set band_corner ss_100C_1v60
set local_limit 0.1
set sram_clock_pins 16

open_layout
puts "INFO clock: $CORNER, $layout_source"
if {$stage eq "placed"} {
    fail_run "$CORNER: no clock tree in [file tail $::env(LAYOUT_DB)]"
}
set block [ord::get_db_block]
set table [open [file join $out_dir clock_$CORNER.txt] w]
puts $table "Clock trees at $CORNER"
puts $table "$layout_source"
puts $table "late arrivals with the constraints' derates, in ns"

# every register and macro clock pin of each clock
puts $table ""
puts $table [format "%-10s %6s %6s %9s %6s %9s %6s" clock sinks macros insertion limit skew limit]
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
foreach clock [lsort $clocks] {
    set arrivals {}
    set macros 0
    set unknown 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [clock_arrival $pin]
        if {$arrival eq ""} {
            incr unknown
            continue
        }
        lappend arrivals $arrival
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            incr macros
        }
    }
    if {[llength $arrivals] == 0 || $unknown > 0} {
        verdict 0 clock "$CORNER $clock: [llength $arrivals] sinks timed, $unknown without an arrival"
        continue
    }
    set insertion [tcl::mathfunc::max {*}$arrivals]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$arrivals]}]
    if {[info exists bands($clock)] && $CORNER eq $band_corner && $stage eq "routed"} {
        lassign $limits($clock) skew_limit
        lassign $bands($clock) low high
        puts $table [format "%-10s %6d %6d %9.3f %4.2f-%4.2f %9.3f %6.1f" $clock [llength $arrivals] $macros \
            $insertion $low $high $skew $skew_limit]
        verdict [expr {$skew <= $skew_limit && $insertion >= $low && $insertion <= $high}] clock \
            [format "%s %s: %d sinks, insertion %.3f ns (band %.2f to %.2f), skew %.3f ns (limit %.1f)" \
                $CORNER $clock [llength $arrivals] $insertion $low $high $skew $skew_limit]
    } elseif {[info exists limits($clock)]} {
        lassign $limits($clock) skew_limit insertion_limit
        puts $table [format "%-10s %6d %6d %9.3f %6.1f %9.3f %6.1f" $clock [llength $arrivals] $macros \
            $insertion $insertion_limit $skew $skew_limit]
        verdict [expr {$skew <= $skew_limit && $insertion <= $insertion_limit}] clock \
            [format "%s %s: %d sinks, insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" \
                $CORNER $clock [llength $arrivals] $insertion $insertion_limit $skew $skew_limit]
    } else {
        # The specification sets no tree target for this clock, so it is reported only.
        puts $table [format "%-10s %6d %6d %9.3f %6s %9.3f %6s" $clock [llength $arrivals] $macros \
            $insertion - $skew -]
        puts [format "INFO clock: %s %s: %d sinks, insertion %.3f ns, skew %.3f ns, no target" \
            $CORNER $clock [llength $arrivals] $insertion $skew]
    }
    if {$clock eq "core_clk"} {
        verdict [expr {$macros == $sram_clock_pins}] clock \
            "$CORNER core_clk reaches $macros SRAM clock pins, $sram_clock_pins expected"
    }
}

# local skew within each Gray pointer's launch flops and within its first stages
puts $table ""
puts $table [format "%-52s %7s %7s %6s" "Gray bus (launch flops, first stages)" launch first limit]
set buses [find_gray_buses $block]
verdict [expr {[llength $buses] > 0}] local "$CORNER: [llength $buses] Gray buses found"
foreach key $buses {
    set spreads {}
    foreach side {1 2} {
        set arrivals {}
        foreach bit $gray_bits($key) {
            set pin [get_pins -quiet "[[lindex $bit $side] getName]/CLK"]
            if {[llength $pin] == 1} {
                lappend arrivals [clock_arrival $pin]
            }
        }
        if {[llength $arrivals] != [llength $gray_bits($key)] || "" in $arrivals} {
            lappend spreads ""
        } else {
            lappend spreads [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        }
    }
    lassign $spreads launch_spread first_spread
    set name [lindex $key 0]
    if {"" in $spreads} {
        verdict 0 local "$CORNER $name: a clock pin without an arrival"
        continue
    }
    puts $table [format "%-52s %7.3f %7.3f %6.1f" $name $launch_spread $first_spread $local_limit]
    verdict [expr {$launch_spread <= $local_limit && $first_spread <= $local_limit}] local \
        [format "%s %s: launch flops %.3f ns, first stages %.3f ns (limit %.1f)" \
            $CORNER $name $launch_spread $first_spread $local_limit]
}
close $table

finish
