# What a side strip carries on the tree's database, against its tracks

set report_name strip_count
source [file join [file dirname [info script]] layout_common.tcl]
source [file join [file dirname [info script]] .. flow settings.tcl]

require_env {CONGESTION_REPORT STRIP_COUNT_OUT}
require_file $env(CONGESTION_REPORT)
open_layout
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc um {value} {
    return [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

# strip and passages
# The east strip runs from the east SRAM column's edge to the core's, and
# the west one from the core's edge to the west column, halos included.
# Wires from the rest of the array reach a strip through the channel
# between the SRAM rows or through the north and south strips.
source [file join [file dirname [info script]] .. flow regions.tcl]
if {[find_regions $block] == 0} {
    fail_run "no SRAM instances in $layout_source"
}
set side [expr {[info exists env(STRIP)] && $env(STRIP) ne "" ? $env(STRIP) : "east"}]
set core [$block getCoreArea]
switch $side {
    east {
        set strip_x1 [um [lindex $region_columns end 1]]
        set strip_x2 [um [$core xMax]]
    }
    west {
        set strip_x1 [um [$core xMin]]
        set strip_x2 [um [lindex $region_columns 0 0]]
    }
    default {
        fail_run "STRIP is $side, not east or west"
    }
}
set core_y1 [um [$core yMin]]
set core_y2 [um [$core yMax]]
set passages [list [list $core_y1 [um [lindex $region_rows 0 0]]]]
for {set i 1} {$i < [llength $region_rows]} {incr i} {
    lappend passages [list [um [lindex $region_rows [expr {$i - 1}] 1]] [um [lindex $region_rows $i 0]]]
}
lappend passages [list [um [lindex $region_rows end 1]] $core_y2]
set strip_width [expr {$strip_x2 - $strip_x1}]
if {$strip_width <= 0} {
    fail_run "no $side strip: it would run from $strip_x1 to $strip_x2 um"
}

# The die's edge beyond the core counts as the strip, for the pins there.
proc in_strip {x} {
    if {$::side eq "east"} {
        return [expr {$x >= $::strip_x1}]
    }
    return [expr {$x <= $::strip_x2}]
}

# cuts: the middle of each SRAM row and of the channel, and both ends of
# the edge's data pins (ports east, lanes west), unless STRIP_CUTS names them
set port_ys {}
foreach bterm [$block getBTerms] {
    if {[regexp {^port\d_} [$bterm getName]] && $side eq "east"
            || [regexp {^lane\d_} [$bterm getName]] && $side eq "west"} {
        set box [$bterm getBBox]
        lappend port_ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {[llength $port_ys] == 0} {
    fail_run "no data pins on the $side edge"
}
set port_ys [lsort -real $port_ys]
if {[info exists env(STRIP_CUTS)] && $env(STRIP_CUTS) ne ""} {
    set cuts [split $env(STRIP_CUTS) ,]
} else {
    set cuts {}
    foreach row $region_rows {
        lappend cuts [expr {round(([um [lindex $row 0]] + [um [lindex $row 1]]) / 2)}]
    }
    foreach passage [lrange $passages 1 end-1] {
        lappend cuts [expr {round(([lindex $passage 0] + [lindex $passage 1]) / 2)}]
    }
    lappend cuts [expr {round([lindex $port_ys 0])}] [expr {round([lindex $port_ys end])}]
    set cuts [lsort -real -unique $cuts]
}
foreach cut $cuts {
    if {![string is double -strict $cut] || $cut <= $core_y1 || $cut >= $core_y2} {
        fail_run "cut '$cut' does not lie inside the core ($core_y1 to $core_y2 um)"
    }
}

# vertical tracks across a cut, after the router's layer adjustments, less
# the tracks under power straps
set out {}
lappend out "What the $side strip carries"
lappend out "database: $layout_source"
lappend out [format "strip: x %.1f to %.1f um (%.1f um wide), y %.1f to %.1f um" \
    $strip_x1 $strip_x2 $strip_width $core_y1 $core_y2]
lappend out [format "data pins on the edge: %d, y %.1f to %.1f um" [llength $port_ys] [lindex $port_ys 0] [lindex $port_ys end]]
lappend out ""
lappend out "Vertical tracks across a horizontal cut"
lappend out [format "%-6s %7s %7s %10s %9s %7s" layer pitch tracks adjustment straps left]
set tracks 0.0
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "VERTICAL"
            || ![info exists layer_adjustment($name)]} {
        continue
    }
    set pitch [um [$layer getPitch]]
    set whole [expr {$strip_width / $pitch}]
    set strapped 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer || [$box isVia]} {
                    continue
                }
                if {[um [$box xMax]] <= $strip_x1 || [um [$box xMin]] >= $strip_x2} {
                    continue
                }
                if {[um [$box yMax]] - [um [$box yMin]] < $strip_width} {
                    continue
                }
                incr strapped [expr {int(ceil(([um [$box xMax]] - [um [$box xMin]] + $pitch) / $pitch))}]
            }
        }
    }
    set left [expr {($whole - $strapped) * (1.0 - $layer_adjustment($name))}]
    set tracks [expr {$tracks + $left}]
    lappend out [format "%-6s %7.2f %7.0f %10.2f %9d %7.0f" $name $pitch $whole $layer_adjustment($name) $strapped $left]
}
if {$tracks <= 0} {
    fail_run "no vertical routing layer with a layer adjustment"
}
lappend out [format "%-6s %7s %7s %10s %9s %7.0f" all "" "" "" "" $tracks]
lappend out ""

# groups of the cells at a net's ends
# Each register, SRAM and port is given the group of the logic that it
# belongs to. A capture register of the read data names its SRAM column
# (lane of the 128-bit word), which both banks share.
proc group_of_inst {inst} {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        return sram
    }
    if {[regexp {^u_stream_ram\.rd_data\[(\d+)\]} $name -> bit]} {
        return capture_c[expr {($bit % 128) / 32}]
    }
    switch -regexp -- $name {
        {^u_stream_ram\.(rd_addr_q|rd_en_q)} { return request }
        {^u_stream_ram\.} { return write }
        {^u_read_side\.u_reader\.gen_stream\[\d+\]\.(gen_ring|head[01]_q)} { return buffer }
        {^u_read_side\.u_reader\.} { return reader }
        {^u_read_side\.gen_port\[\d+\]\.u_repacker\.} { return repacker }
        {^u_read_side\.gen_stream\[\d+\]\.u_control_fifo\.} { return control_fifo }
        {^u_read_side\.gen_stream\[\d+\]\.} { return fill }
        {^u_read_side\.} { return read_control }
        {^u_write_side\.} { return write }
        {^(u_registers|u_apb_bridge)\.} { return registers }
        {^(gen_lane|u_deskew|u_descrambler|u_mtp_framer)} { return lanes }
    }
    return other
}

proc is_endpoint {inst} {
    return [expr {[is_register $inst] || [[$inst getMaster] isBlock]}]
}

proc is_gate {inst} {
    return [string match *sdlclkp* [[$inst getMaster] getName]]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend nets $net
        }
    }
    return $nets
}

# groups that a net's logic ends at, through combinational cells
proc ends_of {net} {
    if {[info exists ::ends($net)]} {
        return $::ends($net)
    }
    set ::ends($net) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [expr {[string match port* [$bterm getName]] ? "port" : "other_port"}]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_endpoint $inst]} {
            lappend found [group_of_inst $inst]
        } elseif {![is_gate $inst]} {
            foreach next [output_nets $inst] {
                lappend found {*}[ends_of $next]
            }
        }
    }
    set ::ends($net) [lsort -unique $found]
    return $::ends($net)
}

# groups that a net's logic starts from
proc starts_of {net} {
    if {[info exists ::starts($net)]} {
        return $::starts($net)
    }
    set ::starts($net) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend found [expr {[string match port* [$bterm getName]] ? "port" : "other_port"}]
        }
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[is_endpoint $inst]} {
            lappend found [group_of_inst $inst]
        } elseif {![is_gate $inst]} {
            foreach previous [input_nets $inst] {
                lappend found {*}[starts_of $previous]
            }
        }
    }
    set ::starts($net) [lsort -unique $found]
    return $::starts($net)
}

# A clock net is a gated branch when a gate drives it, through buffers
# and inverters.
proc clock_kind {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return "clock, core_clk above the gates"
        }
        set inst [$driver getInst]
        if {[is_gate $inst]} {
            return "clock, gated branches"
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return "clock, core_clk above the gates"
        }
        set net [$input getNet]
    }
    return "clock, core_clk above the gates"
}

proc net_kind {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return [clock_kind $net]
    }
    set pins {}
    foreach iterm [loads_behind $net] {
        lappend pins [[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        if {[regexp {^(scan_en|test_mode)$} [$bterm getName]]} {
            return "scan enable and test mode"
        }
    }
    if {"SCE" in $pins || "TE" in $pins} {
        return "scan enable and test mode"
    }
    if {[llength $pins] && [llength [lsearch -all -inline -not -exact $pins SCD]] == 0} {
        return "scan links"
    }
    set starts [starts_of $net]
    set ends [ends_of $net]
    set lanes [lsearch -all -inline -glob $starts capture_c*]
    if {[llength $lanes] && "buffer" in $ends} {
        return "read data, SRAM column [string range [lindex $lanes 0] end end]"
    }
    if {"sram" in $starts && [lsearch -glob $ends capture_c*] >= 0} {
        return "read data, SRAM pins to capture"
    }
    if {"buffer" in $starts && "repacker" in $ends} {
        return "slot data, buffers to repackers"
    }
    if {"buffer" in $starts && "buffer" in $ends} {
        return "read-ahead buffers, ring to heads"
    }
    if {"repacker" in $starts && "port" in $ends} {
        return "port data, repackers to ports"
    }
    if {"request" in $ends} {
        return "read requests"
    }
    set read_groups {^(reader|read_control|fill|control_fifo|buffer|repacker)$}
    if {"write" in $starts && [llength [lsearch -all -regexp $ends $read_groups]]} {
        return "write side to read side"
    }
    if {"registers" in $starts && [llength [lsearch -all -regexp $ends $read_groups]]} {
        return "register block to read side"
    }
    if {"control_fifo" in $starts || "control_fifo" in $ends} {
        return "control FIFOs"
    }
    if {"buffer" in $ends} {
        return "buffer loads and selects"
    }
    if {[llength [lsearch -all -regexp $starts {^(fill|read_control|reader)$}]]
            && ("repacker" in $ends || "port" in $ends)} {
        return "fill decisions to repackers"
    }
    if {"repacker" in $starts && ("repacker" in $ends || "port" in $ends)} {
        return "repackers, stage to stage"
    }
    if {[llength [lsearch -all -regexp [concat $starts $ends] {^(reader|read_control|fill|repacker|buffer|port)$}]]} {
        return "read side control, other"
    }
    if {"lanes" in $starts && "write" in $ends} {
        return "lanes to write side"
    }
    if {"lanes" in $starts || "lanes" in $ends} {
        return "lanes and deskew"
    }
    if {"write" in $starts || "write" in $ends} {
        return "write side"
    }
    return other
}

# A pin west of the strip reaches it through the nearest passage: the
# channel between the rows, or the north or south strip.
proc entry_y {x y} {
    if {[in_strip $x]} {
        return $y
    }
    set best $y
    set nearest inf
    foreach passage $::passages {
        lassign $passage low high
        if {$y >= $low && $y <= $high} {
            return $y
        }
        set distance [expr {min(abs($y - $low), abs($y - $high))}]
        if {$distance < $nearest} {
            set nearest $distance
            set best [expr {$y < $low ? $low : $high}]
        }
    }
    return $best
}

proc centre_um {box} {
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# nets across the cuts
set kinds {}
set repair_pattern {^(rebuffer|split|wire|max_length|load_slew|hold|input|output)\d+$}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set ys {}
    set inside 0
    foreach iterm [$net getITerms] {
        lassign [centre_um [$iterm getBBox]] x y
        if {[in_strip $x]} {
            set inside 1
        }
        lappend ys [entry_y $x $y]
    }
    foreach bterm [$net getBTerms] {
        lassign [centre_um [$bterm getBBox]] x y
        if {[in_strip $x]} {
            set inside 1
        }
        lappend ys [entry_y $x $y]
    }
    if {!$inside || [llength $ys] < 2} {
        continue
    }
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set kind ""
    foreach cut $cuts {
        if {$low < $cut && $cut < $high} {
            if {$kind eq ""} {
                set kind [net_kind $net]
                if {$kind ni $kinds} {
                    lappend kinds $kind
                }
                set driver [driver_of $net]
                set repaired [expr {$driver ne "NULL" && [regexp $repair_pattern [[$driver getInst] getName]]}]
            }
            incr crossing($cut,$kind)
            if {$repaired} {
                incr repaired_crossing($cut,$kind)
            }
        }
    }
}
if {[llength $kinds] == 0} {
    fail_run "no net crosses a cut of the strip"
}

set order {
    "read data, SRAM pins to capture"
    "read data, SRAM column 0" "read data, SRAM column 1" "read data, SRAM column 2" "read data, SRAM column 3"
    "read-ahead buffers, ring to heads" "slot data, buffers to repackers" "port data, repackers to ports"
    "buffer loads and selects" "fill decisions to repackers" "repackers, stage to stage" "control FIFOs" "read side control, other"
    "read requests" "write side to read side" "register block to read side"
    "lanes and deskew" "lanes to write side" "write side"
    "clock, core_clk above the gates" "clock, gated branches" "scan enable and test mode" "scan links" other
}
foreach kind $kinds {
    if {$kind ni $order} {
        lappend order $kind
    }
}
lappend out [format "Nets across horizontal cuts of the strip (driven by a repair buffer in brackets), against %.0f tracks" $tracks]
set heading [format "%-36s" kind]
foreach cut $cuts {
    append heading [format "%14s" "y = $cut"]
}
lappend out $heading
foreach cut $cuts {
    set all($cut) 0
    set all_repaired($cut) 0
}
foreach kind $order {
    if {$kind ni $kinds} {
        continue
    }
    set line [format "%-36s" $kind]
    foreach cut $cuts {
        set count [expr {[info exists crossing($cut,$kind)] ? $crossing($cut,$kind) : 0}]
        set repaired [expr {[info exists repaired_crossing($cut,$kind)] ? $repaired_crossing($cut,$kind) : 0}]
        incr all($cut) $count
        incr all_repaired($cut) $repaired
        append line [format "%14s" "$count ($repaired)"]
    }
    lappend out $line
}
set line [format "%-36s" all]
foreach cut $cuts {
    append line [format "%14s" "$all($cut) ($all_repaired($cut))"]
}
lappend out $line
set line [format "%-36s" "share of the tracks"]
foreach cut $cuts {
    append line [format "%14s" [format "%.0f%%" [expr {100.0 * $all($cut) / $tracks}]]]
}
lappend out $line
lappend out ""

# the router's excess in the strip, by band between the cuts
set file [open $env(CONGESTION_REPORT)]
set report_lines [split [string trimright [read $file] \n] \n]
close $file
if {[llength $report_lines] % 4 != 0 || [llength $report_lines] == 0} {
    fail_run "$env(CONGESTION_REPORT) has [llength $report_lines] lines, not whole records of four"
}
set bounds [concat $core_y1 $cuts $core_y2]
for {set i 0} {$i < [llength $bounds] - 1} {incr i} {
    set band_excess($i,vertical) 0
    set band_excess($i,horizontal) 0
}
set number {(-?[\d.]+)}
set strip_total 0
for {set i 0} {$i < [llength $report_lines]} {incr i 4} {
    lassign [lrange $report_lines $i [expr {$i + 3}]] type_line nets_line comment_line box_line
    if {![regexp {^violation type: (Horizontal|Vertical) congestion$} $type_line -> direction]
            || ![regexp {^\tsrcs:( net:\S+)*\s*$} $nets_line]
            || ![regexp {^\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$} $comment_line \
                -> capacity usage congestion]
            || ![regexp "^\\tbbox = \\($number, $number\\) - \\($number, $number\\) on Layer -\$" $box_line \
                -> x1 y1 x2 y2]} {
        fail_run "unreadable record at line [expr {$i + 1}] of $env(CONGESTION_REPORT)"
    }
    foreach item [regexp -all -inline {\S+} [string range $nets_line [string length "\tsrcs:"] end]] {
        if {[$block findNet [string range $item 4 end]] eq "NULL"} {
            fail_run "net [string range $item 4 end] of $env(CONGESTION_REPORT) is not in $layout_source:\
                the report belongs to another netlist"
        }
    }
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    if {![in_strip $x]} {
        continue
    }
    for {set band 0} {$band < [llength $bounds] - 1} {incr band} {
        if {$y >= [lindex $bounds $band] && $y < [lindex $bounds [expr {$band + 1}]]} {
            break
        }
    }
    incr band_excess($band,[string tolower $direction]) $congestion
    incr strip_total $congestion
}
lappend out "Router's excess in the strip, by band between the cuts (tracks)"
lappend out [format "%-22s %10s %10s" "band (um)" vertical horizontal]
for {set band [expr {[llength $bounds] - 2}]} {$band >= 0} {incr band -1} {
    lappend out [format "%-22s %10d %10d" \
        [format "%.0f to %.0f" [lindex $bounds $band] [lindex $bounds [expr {$band + 1}]]] \
        $band_excess($band,vertical) $band_excess($band,horizontal)]
}
lappend out "all: $strip_total"

set file [open $env(STRIP_COUNT_OUT) w]
puts $file [join $out \n]
close $file
puts [join $out \n]
verdict 1 count "[llength $cuts] cuts of the $side strip, $strip_total tracks of excess there, written to $env(STRIP_COUNT_OUT)"
finish
