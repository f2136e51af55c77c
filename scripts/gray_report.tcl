# Gray pointer crossings of mstb at one corner: clock arrivals, data delay and spread per bus

set report_name gray_report
source [file join [file dirname [info script]] layout_common.tcl]

set spread_limit 1.0
set delay_limit 6.0
set least_buses 8
set bus_width 5

open_layout
puts "INFO gray: $CORNER, $layout_source"
set block [ord::get_db_block]
set buses [find_gray_buses $block]

set full 0
foreach key $buses {
    if {[llength $gray_bits($key)] == $bus_width} {
        incr full
    }
}
verdict [expr {$full >= $least_buses}] gray \
    "$CORNER: $full buses of $bus_width bits found, at least $least_buses expected"

# per bit: launch clock, data from the launch clock pin to the first stage, capture clock
set table [open [file join $out_dir gray_$CORNER.txt] w]
puts $table "Gray pointer buses at $CORNER"
puts $table "$layout_source"
puts $table "late arrivals with the constraints' derates, in ns; skew = launch + data - capture"
foreach key $buses {
    lassign $key launch_name capture_name
    puts $table ""
    puts $table "$launch_name -> $capture_name"
    puts $table [format "  %3s %8s %8s %8s %8s %8s" bit launch data arrival capture skew]
    set terms {}
    set longest 0.0
    set broken ""
    foreach bit $gray_bits($key) {
        lassign $bit index launch capture
        set launch_clock [get_pins -quiet "[$launch getName]/CLK"]
        set capture_clock [get_pins -quiet "[$capture getName]/CLK"]
        set capture_data [get_pins -quiet "[$capture getName]/D"]
        if {[llength $launch_clock] != 1 || [llength $capture_clock] != 1 || [llength $capture_data] != 1} {
            set broken "bit $index is not in the timer"
            break
        }
        set path [lindex [find_timing_paths -from $launch_clock -to $capture_data -path_delay max] 0]
        set launch_arrival [clock_arrival $launch_clock]
        set capture_arrival [clock_arrival $capture_clock]
        if {$path eq "" || $launch_arrival eq "" || $capture_arrival eq ""} {
            set broken "bit $index has no timed path or clock arrival"
            break
        }
        set data [expr {1e9 * ([$path data_arrival_time] - [$path source_clk_latency])}]
        set term [expr {$launch_arrival + $data - $capture_arrival}]
        lappend terms $term
        set longest [expr {max($longest, $data)}]
        puts $table [format "  %3d %8.3f %8.3f %8.3f %8.3f %8.3f" $index $launch_arrival $data \
            [expr {$launch_arrival + $data}] $capture_arrival $term]
    }
    if {$broken ne ""} {
        puts $table "  $broken"
        verdict 0 gray "$CORNER $launch_name: $broken"
        continue
    }
    set spread [expr {[tcl::mathfunc::max {*}$terms] - [tcl::mathfunc::min {*}$terms]}]
    puts $table [format "  spread %.3f (limit %.1f), longest data %.3f (limit %.1f)" \
        $spread $spread_limit $longest $delay_limit]
    verdict [expr {$spread <= $spread_limit && $longest <= $delay_limit}] gray \
        [format "%s %s: %d bits, spread %.3f ns, longest data %.3f ns" $CORNER $launch_name \
            [llength $terms] $spread $longest]
}
close $table

finish
