# Floorplan and scan targets of mstb

source [file join [file dirname [info script]] .. flow settings.tcl]

set report_name check_floorplan
source [file join [file dirname [info script]] layout_common.tcl]

# CHECK_DB names the database and CHECK_STAGE says which it is: "start" is
# the design after the scan swap and before placement, which holds the
# utilization that the floorplan starts from, "placed" holds the rest, and
# "routed" is a final layout, held to the same rules.
# Anything that can't be read is a failure, never a pass.
if {![info exists ::env(CHECK_DB)] || ![info exists ::env(CHECK_STAGE)]
    || $::env(CHECK_STAGE) ni {start placed routed}} {
    puts "FAIL arguments: set CHECK_DB, and CHECK_STAGE to start, placed or routed"
    incr failed
    finish
}
if {[catch {
    read_views
    read_db $::env(CHECK_DB)
} message]} {
    puts "FAIL read: $message"
    incr failed
    finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set figure [utilization $block]
if {$figure eq ""} {
    verdict 0 utilization "no free rows"
    finish
}
if {$::env(CHECK_STAGE) eq "start"} {
    verdict [expr {abs($figure - 100.0 * $target_utilization) <= 1.5}] utilization \
        [format "%.1f%% at the floorplan, target %.0f%% +- 1.5" $figure [expr {100.0 * $target_utilization}]]
    finish
}
puts [format "INFO utilization %.1f%% after placement and repair" $figure]
set spares [find_spares $block]

# SRAMs
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams $inst
    }
}
verdict [expr {[llength $srams] == 8}] srams "[llength $srams] of 8 found"
if {[llength $srams] == 0} {
    finish
}

# rows: north above the middle of the SRAM array, bank 0 west of it
set low inf
set high -inf
set west inf
set east -inf
foreach inst $srams {
    set box [$inst getBBox]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
}
set middle_y [expr {($low + $high) / 2}]
set middle_x [expr {($west + $east) / 2}]

# the face of the instance that a pin touches
proc face {inst pin} {
    set box [$inst getBBox]
    set shape [[$inst findITerm $pin] getBBox]
    set gaps [list \
        S [expr {[$shape yMin] - [$box yMin]}] N [expr {[$box yMax] - [$shape yMax]}] \
        W [expr {[$shape xMin] - [$box xMin]}] E [expr {[$box xMax] - [$shape xMax]}]]
    return [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
}

# north row R270; south row its mirror north to south, MXR90
foreach inst $srams {
    set box [$inst getBBox]
    set row [expr {[$box yMin] > $middle_y ? "north" : "south"}]
    set want [expr {$row eq "north" ? "R270" : "MXR90"}]
    set orient [$inst getOrient]
    set inward [expr {$row eq "north" ? "S" : "N"}]
    set outward [expr {$row eq "north" ? "N" : "S"}]
    set faces {}
    foreach pin {din0[0] dout1[0] addr1[2] csb1 addr0[8] csb0} {
        lappend faces [face $inst $pin]
    }
    verdict [expr {$orient eq $want && $faces eq [list W E $inward $inward $outward $outward]}] orientation \
        "[$inst getName] $row row $orient, faces of din0 dout1 addr1 csb1 addr0 csb0 $faces"
    if {[regexp {u_sram_b(\d)_c\d$} [$inst getName] -> bank]} {
        set side [expr {[$box xMax] <= $middle_x ? 0 : 1}]
        verdict [expr {$side == $bank}] bank "[$inst getName] stands in the [expr {$side ? "east" : "west"}] half"
    }
}

# macros inside the core, apart from each other
set core [$block getCoreArea]
foreach inst $srams {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
        && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set apart 1
    foreach other $srams {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            set apart 0
        }
    }
    verdict [expr {$inside && $apart}] macro "[$inst getName] inside the core and apart"
}

# keep-outs: a hard halo round each SRAM
set halo [expr {round($sram_halo * [$tech getDbUnitsPerMicron])}]
foreach inst $srams {
    set box [$inst getBBox]
    set covered 0
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        if {![$blockage isSoft]
            && [$bbox xMin] <= max([$box xMin] - $halo, [$core xMin])
            && [$bbox yMin] <= max([$box yMin] - $halo, [$core yMin])
            && [$bbox xMax] >= min([$box xMax] + $halo, [$core xMax])
            && [$bbox yMax] >= min([$box yMax] + $halo, [$core yMax])} {
            set covered 1
        }
    }
    verdict $covered halo "[$inst getName] has a hard halo of $sram_halo um"
}

# corridors: each gap between neighbouring SRAMs lies under a soft blockage
proc covered_by_soft {x1 y1 x2 y2} {
    set need [expr {double($x2 - $x1) * ($y2 - $y1)}]
    set best 0.0
    foreach blockage [$::block getBlockages] {
        if {![$blockage isSoft]} {
            continue
        }
        set bbox [$blockage getBBox]
        set dx [expr {min($x2, [$bbox xMax]) - max($x1, [$bbox xMin])}]
        set dy [expr {min($y2, [$bbox yMax]) - max($y1, [$bbox yMin])}]
        if {$dx > 0 && $dy > 0} {
            set best [expr {max($best, $dx * double($dy) / $need)}]
        }
    }
    return [expr {$best >= 0.95}]
}
foreach inst $srams {
    set box [$inst getBBox]
    set right {}
    set above {}
    foreach other $srams {
        set other_box [$other getBBox]
        if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
            if {$right eq {} || [$other_box xMin] < [[$right getBBox] xMin]} {
                set right $other
            }
        }
        if {[$other_box yMin] >= [$box yMax] && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]} {
            if {$above eq {} || [$other_box yMin] < [[$above getBBox] yMin]} {
                set above $other
            }
        }
    }
    if {$right ne {}} {
        set other_box [$right getBBox]
        verdict [covered_by_soft [$box xMax] [$box yMin] [$other_box xMin] [$box yMax]] corridor \
            "between [$inst getName] and [$right getName]"
    }
    if {$above ne {}} {
        set other_box [$above getBBox]
        verdict [covered_by_soft [$box xMin] [$box yMax] [$box xMax] [$other_box yMin]] corridor \
            "between [$inst getName] and [$above getName]"
    }
}

# pin sides
set die [$block getDieArea]
proc edge_of {bterm} {
    set box [$bterm getBBox]
    set die $::die
    set gaps [list \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
    return [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
}
set pin_rules {
    {lane\d_.*|rx_clk\d|rx_rst\d_n} west
    {port\d_.*} east
    {apb_.*|pclk|presetn|core_clk|core_rst_n|osd_in\[\d+\]} north
    {osd_out\[\d+\]} south
    {scan_(in|out)\[[4-7]\]} west
    {scan_(in|out)\[[0-3]\]|scan_en|test_mode} south
    {scan_(in|out)\[8\]} north
}
array set misplaced {}
array set counted {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {pattern wanted} $pin_rules {
        if {[regexp "^($pattern)\$" $name]} {
            set side $wanted
            break
        }
    }
    if {$side eq ""} {
        lappend misplaced(unruled) $name
        continue
    }
    incr counted($side)
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [edge_of $bterm] ne $side} {
        lappend misplaced($side) $name
    }
}
foreach side {west east north south} {
    set wrong [expr {[info exists misplaced($side)] ? $misplaced($side) : {}}]
    verdict [expr {[llength $wrong] == 0}] pins \
        "$counted($side) on the $side edge[expr {[llength $wrong] ? ", off it: [lrange $wrong 0 4]" : ""}]"
}
verdict [expr {![info exists misplaced(unruled)]}] pins "every port has a side"

# scan chains, traced from scan_in through buffers to scan_out
proc is_scan_flop {inst} {
    return [regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]
}
proc passes_through {inst} {
    return [regexp {__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [[$inst getMaster] getName]]
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}
# scan inputs and ports reached from a net through buffers and inverters
proc reached {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || $net in $seen} {
            continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            lappend found port:[$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            } elseif {[passes_through $inst]} {
                lappend nets [output_of $inst]
            }
        }
    }
    return $found
}
proc clock_root {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK_N]
    }
    set net [$pin getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set on_chain {}
set core_lengths {}
foreach {index clock} $scan_clocks {
    set in_term [$block findBTerm scan_in\[$index\]]
    if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
        verdict 0 scan "chain $index has no scan_in"
        continue
    }
    set net [$in_term getNet]
    set flops {}
    set ends ""
    set fault ""
    while {1} {
        set next [reached $net]
        set scan_inputs [lsearch -all -inline -not -glob $next port:*]
        if {[llength $scan_inputs] > 1} {
            set fault "forks after [llength $flops] flops"
            break
        }
        if {[llength $scan_inputs] == 0} {
            set ends [lsearch -all -inline -glob $next port:*]
            break
        }
        set inst [lindex $scan_inputs 0]
        if {$inst in $flops} {
            set fault "loops"
            break
        }
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {$fault eq "" && "port:scan_out\[$index\]" ni $ends} {
        set fault "ends at [expr {$ends eq "" ? "nothing" : $ends}]"
    }
    set roots {}
    foreach inst $flops {
        lappend roots [clock_root $inst]
    }
    set roots [lsort -unique $roots]
    set last [lindex $flops end]
    set synchronizer [expr {$last ne ""
        && [regexp {(^|\.)meta_q(\[\d+\])*(\$|$)} [string map {\\ {}} [$last getName]]]}]
    verdict [expr {$fault eq "" && [llength $flops] > 0}] scan \
        "chain $index: [llength $flops] flops from scan_in to scan_out[expr {$fault ne "" ? ", $fault" : ""}]"
    verdict [expr {$roots eq [list $clock]}] scan "chain $index on $roots, planned $clock"
    verdict [expr {!$synchronizer}] scan "chain $index ends on [expr {$last eq "" ? "nothing" : [$last getName]}]"
    lappend on_chain {*}$flops
    if {$clock eq "core_clk"} {
        lappend core_lengths [llength $flops]
    }
}

# Spare flops are scan flops by master but stay off the chains, and the
# spare rules below judge them.
set all_scan 0
set spare_flops 0
set plain 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[is_spare $inst]} {
        incr spare_flops [is_scan_flop $inst]
    } elseif {[is_scan_flop $inst]} {
        incr all_scan
    } elseif {[regexp {^sky130_fd_sc_hd__e?df} $name]} {
        incr plain
    }
}
set chained 0
foreach inst [lsort -unique $on_chain] {
    if {![is_spare $inst]} {
        incr chained
    }
}
verdict [expr {$plain == 0}] scan "$plain flops without scan"
verdict [expr {$chained == $all_scan}] scan \
    "$chained of $all_scan scan flops on a chain, besides $spare_flops spare flops"
if {[llength $core_lengths] == 4} {
    set shortest [tcl::mathfunc::min {*}$core_lengths]
    set longest [tcl::mathfunc::max {*}$core_lengths]
    verdict [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] scan "core_clk chains of $core_lengths flops"
} else {
    verdict 0 scan "[llength $core_lengths] core_clk chains, planned 4"
}

# scan_en: a buffer tree to the enable of every scan flop
set enables 0
set widest 0
set nets [list [[$block findBTerm scan_en] getNet]]
set seen {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || $net in $seen} {
        continue
    }
    lappend seen $net
    set widest [expr {max($widest, [llength [$net getITerms]])}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCE" && [is_scan_flop $inst] && ![is_spare $inst]} {
            incr enables
        } elseif {[$iterm isInputSignal] && [passes_through $inst]} {
            lappend nets [output_of $inst]
        }
    }
}
set scan_enable_nets $seen
set scan_flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![is_spare $inst]} {
        incr scan_flops
    }
}
verdict [expr {$enables == $scan_flops}] scan_en \
    "reaches the enable of $enables of $scan_flops scan flops, besides $spare_flops spare flops"
verdict [expr {$widest <= $max_fanout + 1}] scan_en "largest net of its tree has $widest pins, limit $max_fanout loads"

# the clock gates' test enable nets, to the same budget
set widest_gate_enable 0
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
        set net [[$inst findITerm SCE] getNet]
        if {$net ne "NULL"} {
            set widest_gate_enable [expr {max($widest_gate_enable, [llength [$net getITerms]] + [llength [$net getBTerms]])}]
        }
    }
}
verdict [expr {$widest_gate_enable <= $max_fanout + 1}] scan_en \
    "largest test enable net of the clock gates has $widest_gate_enable pins, limit $max_fanout loads"

# The clock gates' test enable is scan_en, which the core's gates combine
# with the core reset, so scan_en need only lie in its fan-in.
proc hears_scan_en {net} {
    set nets [list $net]
    set seen {}
    # a budget for the search, which the tree's repair buffers lengthen
    while {[llength $nets] && [llength $seen] < 4096} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || $net in $seen} {
            continue
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_en"} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || [is_scan_flop $inst] || [$inst findITerm GCLK] ne "NULL"} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return 0
}
set gates 0
set deaf {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    incr gates
    if {![hears_scan_en [[$inst findITerm SCE] getNet]]} {
        lappend deaf [$inst getName]
    }
}
verdict [expr {[llength $deaf] == 0}] scan_en \
    "test enable of [expr {$gates - [llength $deaf]}] of $gates clock gates follows scan_en[expr {[llength $deaf] ? ", not: [lrange $deaf 0 2]" : ""}]"

# spare cells: counts by kind, one tie cell a group
array set spare_count {}
array set group_ties {}
set planned_master [dict create]
foreach {kind master count} [spare_plan] {
    dict set planned_master $kind $master
}
set odd {}
foreach inst $spares {
    set kind $spare_kind($inst)
    set master [[$inst getMaster] getName]
    if {![dict exists $planned_master $kind] || [dict get $planned_master $kind] ne $master} {
        lappend odd "[$inst getName] ($master)"
        continue
    }
    incr spare_count($kind)
    if {$kind eq "tie"} {
        incr group_ties($spare_group($inst))
    }
}
foreach {kind master count} [spare_plan] {
    if {$kind eq "tie"} {
        continue
    }
    set found [expr {[info exists spare_count($kind)] ? $spare_count($kind) : 0}]
    set planned [expr {$spare_groups * $count}]
    verdict [expr {$found == $planned}] spares "$found $kind ($master), planned $planned"
}
verdict [expr {[llength $odd] == 0}] spares "[llength $odd] spares off the planned names and masters[listed $odd]"
set groups [lsort -unique [lmap inst $spares {set spare_group($inst)}]]
set single [llength [lmap group $groups {
    if {![info exists group_ties($group)] || $group_ties($group) != 1} continue
    set group
}]]
verdict [expr {[llength $groups] == $spare_groups && $single == $spare_groups}] spares \
    "$single of [llength $groups] groups with one tie cell, planned $spare_groups groups"

# Every group holds the planned cells, and every register has two of them
# within the reach, a group's distance being that of its farthest cell.
set incomplete [find_complete_groups $spares]
verdict [expr {[llength $groups] > 0 && [llength $incomplete] == 0}] spares \
    "[llength $incomplete] of [llength $groups] groups without exactly the planned cells[listed $incomplete]"
set dbu [$tech getDbUnitsPerMicron]
set registers 0
set short {}
set worst 0
set worst_at ""
array set second_of {}
foreach inst [$block getInsts] {
    if {![is_register $inst] || [is_spare $inst]} {
        continue
    }
    incr registers
    set second [second_group {*}[centre_of $inst]]
    set second_of($inst) $second
    if {$second > $worst} {
        set worst $second
        set worst_at [$inst getName]
    }
    if {$second > $spare_reach * $dbu} {
        lappend short [$inst getName]
    }
}
set worst_text [expr {$worst eq "inf" ? "none" : [format "%.1f um" [expr {$worst / $dbu}]]}]
verdict [expr {$registers > 0 && [llength $short] == 0}] spares [format \
    "%d of %d registers with fewer than two groups within %.1f um, worst second group %s (%s)%s" \
    [llength $short] $registers $spare_reach $worst_text $worst_at [listed $short]]

# the APB register block, found from the APB address ports
lassign [find_register_block $block] block_unit block_address
set block_registers 0
set block_short {}
set block_worst 0
set block_worst_at ""
foreach inst [array names second_of] {
    if {[unit_of [$inst getName]] ne $block_unit} {
        continue
    }
    incr block_registers
    if {$second_of($inst) > $block_worst} {
        set block_worst $second_of($inst)
        set block_worst_at [$inst getName]
    }
    if {$second_of($inst) > $spare_reach * $dbu} {
        lappend block_short [$inst getName]
    }
}
set address_worst 0
set address_short {}
foreach inst $block_address {
    set address_worst [expr {max($address_worst, $second_of($inst))}]
    if {$second_of($inst) > $spare_reach * $dbu} {
        lappend address_short [$inst getName]
    }
}
set block_short [concat $address_short [lmap name $block_short {
    if {$name in $address_short} continue
    set name
}]]
set block_text [expr {$block_worst eq "inf" ? "none" : [format "%.1f um" [expr {$block_worst / $dbu}]]}]
set address_text [expr {$address_worst eq "inf" ? "none" : [format "%.1f um" [expr {$address_worst / $dbu}]]}]
verdict [expr {[llength $block_address] > 0 && $block_registers > 0 && [llength $block_short] == 0}] spares [format \
    "register block %s: %d of %d registers with fewer than two groups within %.1f um, worst second group %s (%s), %s for its %d address registers%s" \
    $block_unit [llength $block_short] $block_registers $spare_reach $block_text $block_worst_at \
    $address_text [llength $block_address] [listed $block_short]]

# groups on the gcells with the most wire demand, for information
source [file join [file dirname [info script]] .. flow wire_demand.tcl]
set gcell [expr {round($spare_gcell * $dbu)}]
find_hot_gcells $block $gcell $spare_hot_share
array set hot_group {}
foreach inst $spares {
    set box [$inst getBBox]
    if {[touches_hot $block $gcell [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set hot_group($spare_group($inst)) 1
    }
}
set hot_groups [array size hot_group]
puts [format "INFO spares: %d of %d groups touch the %.0f%% of gcells with the most wire demand, not judged" \
    $hot_groups [llength $groups] [expr {100 * $spare_hot_share}]]

# Gate inputs hang on the high output of their own group's tie cell and
# flop inputs on the low one, which holds each flop in reset.
set loose {}
set inputs 0
foreach inst $spares {
    if {$spare_kind($inst) in {"" tie}} {
        continue
    }
    set tie [$block findInst spare_g$spare_group($inst)_tie]
    set wanted NULL
    if {$tie ne "NULL"} {
        set wanted [[$tie findITerm [expr {[is_register $inst] ? "LO" : "HI"}]] getNet]
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr inputs
        set net [$iterm getNet]
        if {$net eq "NULL" || $net ne $wanted} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
        }
    }
}
verdict [expr {$inputs > 0 && [llength $loose] == 0}] spares \
    "[llength $loose] of $inputs spare inputs off the tie net of their group[listed $loose]"

set stray {}
set tie_nets 0
foreach inst $spares {
    if {$spare_kind($inst) ne "tie"} {
        continue
    }
    foreach pin {HI LO} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            lappend stray "[$inst getName]/$pin open"
            continue
        }
        incr tie_nets
        foreach bterm [$net getBTerms] {
            lappend stray "[$net getName] reaches port [$bterm getName]"
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst && [[$iterm getMTerm] getName] eq $pin} {
                continue
            }
            if {![is_spare $load] || $spare_kind($load) eq "tie" || ![$iterm isInputSignal]
                || $spare_group($load) ne $spare_group($inst)} {
                lappend stray "[$net getName] reaches [$load getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
verdict [expr {$tie_nets > 0 && [llength $stray] == 0}] spares \
    "$tie_nets tie nets, [llength $stray] reaching beyond the spares of their group[listed $stray]"

# spare outputs open
set outputs 0
set driving {}
foreach inst $spares {
    if {$spare_kind($inst) in {"" tie}} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend driving "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        }
    }
}
verdict [expr {$outputs > 0 && [llength $driving] == 0}] spares \
    "[llength $driving] of $outputs spare outputs connected[listed $driving]"

# Clock nets are those of the clock ports and of the buffers, inverters
# and clock gates below them, and every net at a clock pin of a register.
array set clock_net {}
set nets {}
foreach {index clock} $scan_clocks {
    set bterm [$block findBTerm $clock]
    if {$bterm ne "NULL"} {
        lappend nets [$bterm getNet]
    }
}
while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [info exists clock_net($net)]} {
        continue
    }
    set clock_net($net) 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "A" && [passes_through $inst] && ![is_spare $inst]} {
            lappend nets [output_of $inst]
        } elseif {$pin eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
            lappend nets [[$inst findITerm GCLK] getNet]
        }
    }
}
foreach inst [$block getInsts] {
    if {[is_register $inst] && ![is_spare $inst]} {
        set clock_net([[clock_pin_of $inst] getNet]) 1
    }
}
unset -nocomplain clock_net(NULL)
set clocked {}
foreach inst $spares {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [info exists clock_net([$iterm getNet])]} {
            lappend clocked "[$inst getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
        }
    }
}
verdict [expr {[array size clock_net] > 0 && [llength $clocked] == 0}] spares \
    "[llength $clocked] spare pins on a clock net, of [array size clock_net] clock nets[listed $clocked]"

# off the scan chains and the scan_en tree
array set enable_net {}
foreach net $scan_enable_nets {
    set enable_net($net) 1
}
array set chained_flop {}
foreach inst $on_chain {
    set chained_flop($inst) 1
}
set scanned {}
foreach inst $spares {
    if {[info exists chained_flop($inst)]} {
        lappend scanned "[$inst getName] on a chain"
    }
    foreach iterm [$inst getITerms] {
        if {[info exists enable_net([$iterm getNet])]} {
            lappend scanned "[$inst getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
        }
    }
}
verdict [expr {[llength $scanned] == 0}] spares \
    "[llength $scanned] spare pins on a scan chain or the scan_en tree[listed $scanned]"

# fixed placement and dont_touch
set loose_placed {}
set touchable {}
set spare_gates 0
foreach inst $spares {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose_placed "[$inst getName] [$inst getPlacementStatus]"
    }
    if {![is_register $inst]} {
        incr spare_gates
        if {![$inst isDoNotTouch]} {
            lappend touchable [$inst getName]
        }
    }
}
verdict [expr {[llength $spares] > 0 && [llength $loose_placed] == 0}] spares \
    "[llength $loose_placed] of [llength $spares] spares not FIRM or LOCKED[listed $loose_placed]"
foreach group $groups {
    foreach name [list spare_g${group}_high spare_g${group}_low] {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![$net isDoNotTouch]} {
            lappend touchable $name
        }
    }
}
verdict [expr {$spare_gates > 0 && [llength $touchable] == 0}] spares \
    "[llength $touchable] of $spare_gates spare gates and tie cells and [expr {2 * [llength $groups]}] tie nets without dont_touch[listed $touchable]"

# routing layers: signals met1 to met4, power met4 and met5 over met1 rails
verdict [expr {$signal_layers eq "met1-met4"}] layers "signal layers in the settings $signal_layers"
set top [$block getMaxRoutingLayer]
set top_name [expr {$top > 0 ? [[$tech findRoutingLayer $top] getName] : "unset"}]
verdict [expr {$top_name eq "met4"}] layers "highest signal layer in the design $top_name"
array set supply_layers {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} {
                set supply_layers([[$sbox getTechLayer] getName]) 1
            }
        }
    }
}
set supply [lsort [array names supply_layers]]
verdict [expr {$supply eq {met1 met4 met5}}] layers "supply wires on $supply (rails on met1, straps on met4 and met5)"
set pin_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pin_layers [[$box getTechLayer] getName]
        }
    }
}
set pin_layers [lsort -unique $pin_layers]
verdict [expr {[llength [lsearch -all -inline -not -regexp $pin_layers {^met[1-4]$}]] == 0}] layers "signal pins on $pin_layers"

finish
