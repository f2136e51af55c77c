# Congestion of the global route after the clock tree, by layer, region and net

set report_name congestion
source [file join [file dirname [info script]] layout_common.tcl]

require_env {CONGESTION_REPORT OVERFLOW_TABLE CONGESTION_OUT}
require_file $env(CONGESTION_REPORT)
require_file $env(OVERFLOW_TABLE)
open_layout
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc microns {value} {
    return [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

proc share {part whole} {
    return [format "%.1f%%" [expr {$whole ? 100.0 * $part / $whole : 0}]]
}

# per-layer table
set file [open $env(OVERFLOW_TABLE)]
set table_lines [split [string trimright [read $file]] \n]
close $file
if {![regexp {^layer\s+resource\s+demand\s+usage\s+max_h\s+max_v\s+overflow$} [lindex $table_lines 0]]} {
    fail_run "$env(OVERFLOW_TABLE) does not begin with the table's heading"
}
set layers {}
set table_total ""
foreach line [lrange $table_lines 1 end] {
    if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s+(\d+)\s+(\d+)$} $line \
            -> layer resource demand usage max_h max_v overflow]} {
        fail_run "unreadable line in $env(OVERFLOW_TABLE): '$line'"
    }
    if {$layer eq "total"} {
        set table_total $overflow
        continue
    }
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
        fail_run "$env(OVERFLOW_TABLE) names $layer, which is no routing layer"
    }
    set direction [string tolower [$tech_layer getDirection]]
    lappend layers [list $layer $direction $resource $demand $usage $overflow]
}
if {$table_total eq "" || [llength $layers] == 0} {
    fail_run "$env(OVERFLOW_TABLE) has no layers or no total row"
}
set layer_sum [tcl::mathop::+ {*}[lmap row $layers {lindex $row end}]]
if {$layer_sum != $table_total} {
    fail_run "the layers of $env(OVERFLOW_TABLE) add up to $layer_sum, its total is $table_total"
}

# overflowing gcells
# Each record of the router's report takes four lines: the direction, the
# nets through the gcell, its capacity and usage, and its box.
set file [open $env(CONGESTION_REPORT)]
set report_lines [split [string trimright [read $file] \n] \n]
close $file
if {[llength $report_lines] % 4 != 0 || [llength $report_lines] == 0} {
    fail_run "$env(CONGESTION_REPORT) has [llength $report_lines] lines, not whole records of four"
}
set gcells {}
set number {(-?[\d.]+)}
for {set i 0} {$i < [llength $report_lines]} {incr i 4} {
    lassign [lrange $report_lines $i [expr {$i + 3}]] type_line nets_line comment_line box_line
    set line_number [expr {$i + 1}]
    if {![regexp {^violation type: (Horizontal|Vertical) congestion$} $type_line -> direction]
            || ![regexp {^\tsrcs:((?: net:\S+)*)\s*$} $nets_line -> net_text]
            || ![regexp {^\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$} $comment_line \
                -> capacity usage congestion]
            || ![regexp "^\\tbbox = \\($number, $number\\) - \\($number, $number\\) on Layer -\$" $box_line \
                -> x1 y1 x2 y2]} {
        fail_run "unreadable record at line $line_number of $env(CONGESTION_REPORT)"
    }
    set nets {}
    foreach item [regexp -all -inline {\S+} $net_text] {
        lappend nets [string range $item 4 end]
    }
    lappend gcells [list [string tolower $direction] $capacity $usage $congestion $x1 $y1 $x2 $y2 $nets]
}

# regions around the SRAMs
source [file join [file dirname [info script]] .. flow regions.tcl]
if {[find_regions $block] == 0} {
    fail_run "no SRAM instances in $layout_source"
}
set regions [region_names]

# kind of each net
# Buffers and inverters are passed through to the loads behind them, so a
# chain end that the repairs split into several nets counts as scan on
# every piece. A net that feeds logic as well as a chain is scan_shared,
# which is the case of most flop outputs.
proc passes_through {inst} {
    return [regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} \
        [[$inst getMaster] getName]]
}

proc through_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# what a net reaches: {scan logic enable}, each 0 or 1
proc reaches {net} {
    set name [$net getName]
    if {[info exists ::reach($name)]} {
        return $::reach($name)
    }
    lassign {0 0 0} scan logic enable
    foreach bterm [$net getBTerms] {
        switch -glob [$bterm getName] {
            scan_in* - scan_out* { set scan 1 }
            scan_en - test_mode { set enable 1 }
            default { if {[$bterm getIoType] eq "OUTPUT"} { set logic 1 } }
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            set scan 1
        } elseif {$pin eq "SCE"} {
            set enable 1
        } elseif {[passes_through $inst] && [set output [through_output $inst]] ne "NULL"} {
            lassign [reaches $output] behind_scan behind_logic behind_enable
            set scan [expr {$scan || $behind_scan}]
            set logic [expr {$logic || $behind_logic}]
            set enable [expr {$enable || $behind_enable}]
        } else {
            set logic 1
        }
    }
    set ::reach($name) [list $scan $logic $enable]
    return $::reach($name)
}

proc net_kind {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return clock
    }
    lassign [reaches $net] scan logic enable
    if {$scan} {
        return [expr {$logic ? "scan_shared" : "scan"}]
    }
    return [expr {$enable ? "test_enable" : "signal"}]
}

proc net_facts {net} {
    set box [$net getTermBBox]
    set width [microns [expr {[$box xMax] - [$box xMin]}]]
    set height [microns [expr {[$box yMax] - [$box yMin]}]]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    return [list [net_kind $net] $pins $width $height]
}

# scan links
# A link runs from a flop output or scan_in port, through buffers and
# inverters, to the next SCD pin or a scan_out port. Its length is the
# Manhattan distance between the two ends.
proc point_of {object} {
    set box [$object getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc trace_link {net sink_name sink_point} {
    set nets {}
    set source ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lappend nets [$net getName]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set source [list port:[$bterm getName] [point_of $bterm]]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$source ne "" || $driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![passes_through $inst] || [$inst findITerm A] eq "NULL"} {
            set source [list [$inst getName] [point_of $inst]]
            break
        }
        set net [[$inst findITerm A] getNet]
    }
    if {$source eq ""} {
        return {}
    }
    lassign $source source_name source_point
    set length [expr {abs([lindex $source_point 0] - [lindex $sink_point 0]) \
        + abs([lindex $source_point 1] - [lindex $sink_point 1])}]
    return [list $length $source_name $sink_name $nets]
}

set links {}
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        lappend links [trace_link [$scan_input getNet] [$inst getName] [point_of $inst]]
    }
}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        lappend links [trace_link [$bterm getNet] port:[$bterm getName] [point_of $bterm]]
    }
}
set broken [llength [lsearch -all -exact $links {}]]
if {$broken} {
    fail_run "$broken scan inputs trace back to no flop or port"
}
set long_links {}
foreach link $links {
    if {[lindex $link 0] > 500.0} {
        lappend long_links $link
        foreach name [lindex $link 3] {
            set long_link_net($name) 1
        }
    }
}
set long_links [lsort -real -decreasing -index 0 $long_links]

# totals by region, direction and net
set kinds {scan scan_shared clock test_enable signal}
set shares {any_scan long_link}
set total 0
array set direction_total {horizontal 0 vertical 0}
array set direction_gcells {horizontal 0 vertical 0}
foreach region $regions {
    set region_total($region) 0
    set region_gcells($region) 0
    foreach direction {horizontal vertical} {
        set region_direction($region,$direction) 0
    }
}
foreach kind [concat $kinds $shares] {
    set kind_total($kind) 0
    set kind_gcells($kind) 0
    set kind_bound($kind) 0
}
set missing {}
set index 0
foreach gcell $gcells {
    lassign $gcell direction capacity usage congestion x1 y1 x2 y2 nets
    set unit [$block getDbUnitsPerMicron]
    set region [region_of [expr {round(($x1 + $x2) / 2 * $unit)}] [expr {round(($y1 + $y2) / 2 * $unit)}]]
    lappend gcell $region
    lset gcells $index $gcell
    incr index
    incr total $congestion
    incr direction_total($direction) $congestion
    incr direction_gcells($direction)
    incr region_total($region) $congestion
    incr region_gcells($region)
    incr region_direction($region,$direction) $congestion

    array unset present
    array unset crossing
    foreach name $nets {
        if {![info exists facts($name)]} {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                lappend missing $name
                continue
            }
            set facts($name) [net_facts $net]
            set net_gcells($name) 0
            set net_congestion($name) 0
        }
        incr net_gcells($name)
        incr net_congestion($name) $congestion
        set kind [lindex $facts($name) 0]
        set present($kind) 1
        incr crossing($kind)
        if {$kind in {scan scan_shared}} {
            set present(any_scan) 1
            incr crossing(any_scan)
        }
        if {[info exists long_link_net($name)]} {
            set present(long_link) 1
            incr crossing(long_link)
        }
    }
    foreach kind [array names present] {
        incr kind_total($kind) $congestion
        incr kind_gcells($kind)
        incr kind_bound($kind) [expr {min($congestion, $crossing($kind))}]
    }
}

# The report and the table must come from one route of this database.
if {[llength $missing]} {
    set missing [lsort -unique $missing]
    fail_run "[llength $missing] nets of $env(CONGESTION_REPORT) are not in $layout_source,\
        such as [lindex $missing 0]: the report belongs to another netlist"
}
if {$total != $table_total} {
    fail_run "the gcells of $env(CONGESTION_REPORT) overflow by $total tracks,\
        the table of $env(OVERFLOW_TABLE) by $table_total: they come from different routes"
}

# long scan chain nets
foreach kind {scan scan_shared} {
    set scan_nets($kind) 0
    set long_scan_nets($kind) 0
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    lassign [net_facts $net] kind pins width height
    if {$kind ni {scan scan_shared}} {
        continue
    }
    incr scan_nets($kind)
    if {$width + $height > 500.0} {
        incr long_scan_nets($kind)
    }
}

# report
set out {}
lappend out "Congestion of the global route after the clock tree"
lappend out "database: $layout_source"
lappend out "gcells: [file tail $env(CONGESTION_REPORT)], layers: [file tail $env(OVERFLOW_TABLE)]"
lappend out ""
lappend out [format "total overflow: %d tracks in %d gcells (%d horizontal, %d vertical)" \
    $total [llength $gcells] $direction_gcells(horizontal) $direction_gcells(vertical)]
lappend out ""

lappend out "By layer"
lappend out [format "%-8s %-10s %9s %9s %8s %9s %7s" layer direction resource demand usage overflow share]
foreach row $layers {
    lassign $row layer direction resource demand usage overflow
    lappend out [format "%-8s %-10s %9d %9d %7s%% %9d %7s" $layer $direction $resource $demand $usage \
        $overflow [share $overflow $table_total]]
}
foreach direction {horizontal vertical} {
    set layer_sum 0
    foreach row $layers {
        if {[lindex $row 1] eq $direction} {
            incr layer_sum [lindex $row 5]
        }
    }
    lappend out [format "%-8s %-10s %9s %9s %8s %9d %7s   (gcells of the report: %d)" all $direction "" "" "" \
        $layer_sum [share $layer_sum $table_total] $direction_total($direction)]
}
lappend out ""

lappend out "By region"
lappend out [format "%-12s %7s %9s %7s %11s %9s" region gcells overflow share horizontal vertical]
foreach region $regions {
    lappend out [format "%-12s %7d %9d %7s %11d %9d" $region $region_gcells($region) $region_total($region) \
        [share $region_total($region) $total] $region_direction($region,horizontal) $region_direction($region,vertical)]
}
lappend out [format "SRAM columns (um): %s" [join [lmap span $region_columns {format "%.1f-%.1f" [microns [lindex $span 0]] [microns [lindex $span 1]]}] ", "]]
lappend out [format "SRAM rows (um): %s" [join [lmap span $region_rows {format "%.1f-%.1f" [microns [lindex $span 0]] [microns [lindex $span 1]]}] ", "]]
lappend out ""

lappend out "Worst 10 gcells"
set worst [lsort -integer -decreasing -index 3 [lsort -integer -decreasing -index 2 $gcells]]
foreach gcell [lrange $worst 0 9] {
    lassign $gcell direction capacity usage congestion x1 y1 x2 y2 nets region
    foreach kind $kinds {
        set count($kind) 0
    }
    foreach name $nets {
        incr count([lindex $facts($name) 0])
    }
    lappend out [format "(%.1f, %.1f) %-10s %-12s capacity %2d usage %2d overflow %d, nets %d: scan %d,\
        scan_shared %d, clock %d, test_enable %d, signal %d" $x1 $y1 $direction $region $capacity $usage \
        $congestion [llength $nets] $count(scan) $count(scan_shared) $count(clock) $count(test_enable) $count(signal)]
    lappend out "    [join $nets { }]"
}
lappend out ""

lappend out "Nets through the most overflowing gcells"
lappend out [format "%-6s %9s %-12s %5s %17s %7s  %s" gcells overflow kind pins "box (um)" hpwl net]
set ranked {}
foreach name [array names net_gcells] {
    lappend ranked [list $name $net_gcells($name) $net_congestion($name)]
}
set ranked [lsort -integer -decreasing -index 1 [lsort -integer -decreasing -index 2 [lsort -index 0 $ranked]]]
foreach entry [lrange $ranked 0 14] {
    lassign $entry name gcell_count congestion
    lassign $facts($name) kind pins width height
    lappend out [format "%-6d %9d %-12s %5d %17s %7.0f  %s" $gcell_count $congestion $kind $pins \
        [format "%.0f x %.0f" $width $height] [expr {$width + $height}] $name]
}
lappend out ""

# Each gcell gives at most its own overflow to the bound.
lappend out "Overflow in gcells that carry a net of each kind"
lappend out [format "%-12s %7s %9s %7s %9s %7s" kind gcells overflow share bound share]
foreach kind [concat $kinds $shares] {
    lappend out [format "%-12s %7d %9d %7s %9d %7s" $kind $kind_gcells($kind) $kind_total($kind) \
        [share $kind_total($kind) $total] $kind_bound($kind) [share $kind_bound($kind) $total]]
}
lappend out "any_scan is scan or scan_shared, long_link a net of a scan link longer than 500 um. The bound"
lappend out "is the overflow that would go if those nets took no track in these gcells."
lappend out ""

lappend out "Scan chains"
lappend out [format "scan chain nets: %d scan and %d scan_shared, of which %d and %d are longer than 500 um (half perimeter)" \
    $scan_nets(scan) $scan_nets(scan_shared) $long_scan_nets(scan) $long_scan_nets(scan_shared)]
lappend out [format "links: %d, of which %d are longer than 500 um, and these are the longest" \
    [llength $links] [llength $long_links]]
foreach link [lrange $long_links 0 9] {
    lassign $link length source sink nets
    lappend out [format "%7.0f um  %s -> %s (%d nets)" $length $source $sink [llength $nets]]
}

set file [open $env(CONGESTION_OUT) w]
puts $file [join $out \n]
close $file
verdict 1 congestion "$total tracks of overflow in [llength $gcells] gcells, written to $env(CONGESTION_OUT)"
finish
