# Placement and scan stitching

source [file join [file dirname [info script]] settings.tcl]

load_stage scan
set block [ord::get_db_block]
set_timing_derate -late [expr {1.0 + $ocv_derate}]
set_timing_derate -early [expr {1.0 - $ocv_derate}]

proc is_flop {inst} {
    return [regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]
}

proc center_of {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# free sites, row by row
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getSite] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
array set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc is_free {y x1 x2} {
    if {![info exists ::taken($y)]} {
        return 1
    }
    foreach span $::taken($y) {
        if {$x1 < [lindex $span 1] && [lindex $span 0] < $x2} {
            return 0
        }
    }
    return 1
}

# Puts a cell on the free site nearest to a point, searching rows outward
# from the point's own, and marks the site taken.
proc place_near {inst x y} {
    set width [[$inst getMaster] getWidth]
    set nearby {}
    foreach row $::rows {
        set dy [expr {abs([lindex $row 0] - $y)}]
        if {$dy < [dbu 200]} {
            lappend nearby [list $dy {*}$row]
        }
    }
    set best {}
    set best_cost inf
    foreach row [lsort -integer -index 0 $nearby] {
        lassign $row dy row_y row_x1 row_x2 site orient
        if {$dy >= $best_cost} {
            break
        }
        set step [$site getWidth]
        set start [expr {$row_x1 + max(0, ($x - $width / 2 - $row_x1) / $step) * $step}]
        for {set reach 0} {$reach * $step + $dy < $best_cost && $reach < 400} {incr reach} {
            foreach candidate [list [expr {$start + $reach * $step}] [expr {$start - $reach * $step}]] {
                if {$candidate < $row_x1 || $candidate + $width > $row_x2} {
                    continue
                }
                if {[is_free $row_y $candidate [expr {$candidate + $width}]]} {
                    set cost [expr {$dy + abs($candidate + $width / 2 - $x)}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $candidate $row_y $orient]
                    }
                }
            }
        }
    }
    if {$best eq {}} {
        fail "no free site near [$inst getName]"
    }
    lassign $best x1 y1 orient
    $inst setOrient $orient
    $inst setLocation $x1 $y1
    $inst setPlacementStatus FIRM
    lappend ::taken($y1) [list $x1 [expr {$x1 + $width}]]
    lappend ::preplaced $inst
}

# SRAM rows and columns, and the channel between the rows
source [file join [file dirname [info script]] regions.tcl]
find_regions $block
set channel_low [lindex $region_rows 0 1]
set channel_high [lindex $region_rows end 0]
set east_column_edge [lindex $region_columns end 1]

# A read data capture register of an SRAM west of the east strip goes to
# the channel's edge below or above its pin when read_capture is channel,
# so that its data reach the read side along the channel.
proc capture_point {iterm x y} {
    if {$::read_capture ne "channel" || ![string match dout1* [[$iterm getMTerm] getName]]} {
        return [list $x $y]
    }
    if {[[[$iterm getInst] getBBox] xMax] >= $::east_column_edge} {
        return [list $x $y]
    }
    set edge [expr {$y < $::channel_low ? $::channel_low : $::channel_high}]
    return [list $x $edge]
}

# wrapper registers: each flop that drives pins of one SRAM alone, or that
# captures one read data pin, goes beside that pin
set preplaced {}
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} {
        continue
    }
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] eq "CLOCK"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set register [driver_of $net]
            set loads [expr {[llength [$net getITerms]] - 1}]
            if {$register eq "NULL" || $loads != 1} {
                continue
            }
        } else {
            set loads {}
            foreach load [$net getITerms] {
                if {$load ne $iterm} {
                    lappend loads $load
                }
            }
            if {[llength $loads] != 1} {
                continue
            }
            set register [lindex $loads 0]
        }
        set flop [$register getInst]
        if {![is_flop $flop] || [$flop getPlacementStatus] eq "FIRM"} {
            continue
        }
        place_near $flop {*}[capture_point $iterm {*}[center_of [$iterm getBBox]]]
    }
}
set wrapper_count [llength $preplaced]

# OSD stages: the first beside osd_in, the second beside osd_out
foreach bterm [$block getBTerms] {
    if {![regexp {^osd_(in|out)\[} [$bterm getName] -> side]} {
        continue
    }
    set net [$bterm getNet]
    set flop NULL
    if {$side eq "in"} {
        foreach load [$net getITerms] {
            if {[is_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"} {
                set flop [$load getInst]
            }
        }
    } else {
        set driver [driver_of $net]
        while {$driver ne "NULL" && ![is_flop [$driver getInst]]} {
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            set driver [driver_of [$input getNet]]
        }
        if {$driver ne "NULL" && [is_flop [$driver getInst]]} {
            set flop [$driver getInst]
        }
    }
    if {$flop ne "NULL" && [$flop getPlacementStatus] ne "FIRM"} {
        place_near $flop {*}[center_of [$bterm getBBox]]
    }
}
puts "place: $wrapper_count wrapper and [expr {[llength $preplaced] - $wrapper_count}] OSD registers placed by their pins"

# Partial blockages: the south row under the SRAM columns named in
# row_density is held to that share of cells, so that the clock tree and
# the repairs find room where the write side's wires run along it.
set row_blockages {}
foreach {first last density} $row_density {
    set core [$block getCoreArea]
    set x1 [lindex $::region_columns $first 0]
    set x2 [lindex $::region_columns $last 1]
    set y2 [lindex $::region_rows 0 0]
    lappend row_blockages [create_blockage -region [list [microns $x1] [microns [$core yMin]] \
        [microns $x2] [microns $y2]] -max_density [expr {round(100 * $density)}]]
    puts "place: south row from SRAM column $first to $last held to [expr {round(100 * $density)}]% of cells"
}

# Read-ahead registers placed by rule (reader_place), fixed for the global
# placement and legalized with the rest like the wrapper registers. The
# fourteen words of the two streams stand side by side across the east
# strip, one register of a bit and lane in each.
#  row:   bit k of lane c lies beside the dout1[k] pin of the lane's SRAMs,
#         lanes 0 and 1 by the north row, 2 and 3 by the south row, and
#         lanes 1 and 3 a row above 0 and 2.
#  ports: the four lanes of each bit lie in adjacent rows, bit by bit,
#         centred on the mean height of the port data pins, so that every
#         lane reaches every slot of both ports within the block.
set reader_count 0
if {$reader_place ne "none"} {
    array set face_y {}
    foreach sram [$block getInsts] {
        if {![regexp {u_sram_b1_c(\d)$} [$sram getName] -> lane]} {
            continue
        }
        foreach iterm [$sram getITerms] {
            if {[regexp {^dout1\[(\d+)\]$} [[$iterm getMTerm] getName] -> bit]} {
                set face_y($lane,$bit) [lindex [center_of [$iterm getBBox]] 1]
            }
        }
    }
    set port_ys {}
    foreach bterm [$block getBTerms] {
        if {[string match port*_data* [$bterm getName]]} {
            lappend port_ys [lindex [center_of [$bterm getBBox]] 1]
        }
    }
    if {[llength $port_ys] == 0} {
        fail "no port data pins"
    }
    set port_middle [expr {[tcl::mathop::+ {*}$port_ys] / [llength $port_ys]}]
    set flop_pitch [dbu 12.0]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    foreach inst [$block getInsts] {
        set name_text [string map {\\ {}} [$inst getName]]
        if {![regexp {^u_read_side\.u_reader\.gen_stream\[(\d+)\]\.(gen_ring\[(\d+)\]\.word_q|head([01])_q)\[(\d+)\]} \
                $name_text -> stream word ring head bit]} {
            continue
        }
        set index [expr {$ring ne "" ? $ring : 5 + $head}]
        set lane [expr {$bit / 32}]
        set lane_bit [expr {$bit % 32}]
        set x [expr {$east_column_edge + [dbu $sram_halo] + (7 * $stream + $index) * $flop_pitch + $flop_pitch / 2}]
        switch $reader_place {
            row {
                if {![info exists face_y($lane,$lane_bit)]} {
                    fail "no dout1 pin for lane $lane bit $lane_bit"
                }
                set y [expr {$face_y($lane,$lane_bit) + ($lane % 2) * $row_height}]
            }
            ports {
                set y [expr {round($port_middle + (4 * $lane_bit + $lane - 63.5) * $row_height)}]
            }
            default {
                fail "reader_place is $reader_place, not none, row or ports"
            }
        }
        place_near $inst $x $y
        incr reader_count
    }
    if {$reader_count == 0} {
        fail "no read-ahead register found"
    }
    puts "place: $reader_count read-ahead registers placed by rule ($reader_place)"
}

# global placement, and pins placed once the logic has a place unless the
# footprint fixes them
global_placement -skip_io -density $place_density
if {$footprint eq ""} {
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
}
# The placer judges congestion on all tracks, while the router keeps back
# the layer adjustments, so the placer aims at the share left to the router.
global_placement -timing_driven -density $place_density -random_seed $place_seed \
    -routability_target_rc_metric $routability_target -routability_max_density $routability_max_density
# The blockages guide the global placement alone: legalization would count
# the taps under them as faults.
foreach blockage $row_blockages {
    odb::dbBlockage_destroy $blockage
}

# scan chains by location
proc clock_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set through [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set input [$inst findITerm $through]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

array set domain {}
foreach inst [$block getInsts] {
    if {![is_flop $inst]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
    }
    set root [clock_root [$clock_pin getNet]]
    if {$root eq ""} {
        fail "clock of [$inst getName] leads to no clock port"
    }
    lappend domain($root) $inst
}

# Orders flops in a U from the edge of the chain's ports: out along the
# first half, back along the second, in bands that alternate direction.
proc u_order {flops edge} {
    set points {}
    foreach inst $flops {
        lassign [center_of [$inst getBBox]] x y
        switch $edge {
            south {set along $x; set away $y}
            north {set along $x; set away [expr {-$y}]}
            west {set along $y; set away $x}
            east {set along $y; set away [expr {-$x}]}
        }
        lappend points [list $inst $along $away]
    }
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set band [dbu $::scan_band]
    set order {}
    foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {1 -1} {
        set banded {}
        foreach point $part {
            lassign $point inst along away
            set level [expr {$direction * ($away / $band)}]
            set sweep [expr {($away / $band) % 2 ? -$along : $along}]
            lappend banded [list $inst $level $sweep]
        }
        foreach point [lsort -integer -index 1 [lsort -integer -index 2 $banded]] {
            lappend order [lindex $point 0]
        }
    }
    return $order
}

proc port_edge {name} {
    set box [[$::block findBTerm $name] getBBox]
    set die [$::block getDieArea]
    set gaps [list \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
    return [lindex [lsort -integer -stride 2 -index 1 $gaps] 0]
}

proc is_synchronizer_input {inst} {
    return [regexp {(^|\.)meta_q(\[\d+\])*(\$|$)} [string map {\\ {}} [$inst getName]]]
}

# falling-edge flops lead their chain, so every shift moves one bit
proc falling_first {flops} {
    set falling {}
    set rising {}
    foreach inst $flops {
        if {[$inst findITerm CLK_N] ne "NULL"} {
            lappend falling $inst
        } else {
            lappend rising $inst
        }
    }
    return [concat $falling $rising]
}

array set scan_order {}
set core_ports {}
foreach {index clock} $scan_clocks {
    if {$clock eq "core_clk"} {
        lappend core_ports $index
    } else {
        if {![info exists domain($clock)]} {
            fail "no flops on $clock for scan chain $index"
        }
        set scan_order($index) [u_order $domain($clock) [port_edge scan_in\[$index\]]]
    }
}
set core_flops {}
foreach inst $domain(core_clk) {
    lappend core_flops [list $inst [lindex [center_of [$inst getBBox]] 0]]
}
set core_flops [lsort -integer -index 1 $core_flops]
set share [expr {double([llength $core_flops]) / [llength $core_ports]}]
foreach index $core_ports slice {0 1 2 3} {
    set first [expr {round($slice * $share)}]
    set last [expr {round(($slice + 1) * $share) - 1}]
    set slice_flops {}
    foreach item [lrange $core_flops $first $last] {
        lappend slice_flops [lindex $item 0]
    }
    set scan_order($index) [u_order $slice_flops [port_edge scan_in\[$index\]]]
}
foreach root [array names domain] {
    if {$root ni $scan_clocks} {
        fail "flops on $root belong to no scan chain"
    }
}

# no chain may end on a synchronizer's first stage
foreach index [array names scan_order] {
    set flops [falling_first $scan_order($index)]
    set last [expr {[llength $flops] - 1}]
    set end $last
    while {$end >= 0 && [is_synchronizer_input [lindex $flops $end]]} {
        incr end -1
    }
    if {$end < 0} {
        fail "scan chain $index holds synchronizer inputs only"
    }
    if {$end != $last} {
        set flops [concat [lrange $flops 0 [expr {$end - 1}]] [lrange $flops [expr {$end + 1}] end] [list [lindex $flops $end]]]
    }
    set scan_order($index) $flops
}

# wiring: scan_in, SCD to Q along the chain, the last Q to scan_out's buffer
proc output_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$::block makeNewNetName]]
        $pin connect $net
    }
    return $net
}
set report [open [file join $reports scan_chains.txt] w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "last flop"]
foreach {index clock} $scan_clocks {
    set flops $scan_order($index)
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }
    set out_net [[$block findBTerm scan_out\[$index\]] getNet]
    set driver [driver_of $out_net]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $net
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] scan_out_buffer_$index]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out_net
        lassign [center_of [[lindex $flops end] getBBox]] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    puts $report [format "%-6d %-9s %7d  %s" $index $clock [llength $flops] [[lindex $flops end] getName]]
}
close $report
global_connect

# tie cells with constant outputs left unread are removed
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tie_master} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

# registers placed by their pins may now be legalized with the rest
foreach inst $preplaced {
    $inst setPlacementStatus PLACED
}

# repair: fanout trees (scan_en among them), slews and tie cells
set_max_fanout $max_fanout [current_design]
set tie_library [get_name [get_property [lindex [get_lib_cells $tie_master] 0] library]]
repair_tie_fanout -separation 5 $tie_library/$tie_master/LO
repair_tie_fanout -separation 5 $tie_library/$tie_master/HI
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# the test ports' trees, with margin for the slow corner's routed wires
lift_test_ports
repair_design -slew_margin 20 -cap_margin 10
hold_test_ports

pad_npc_cells
detailed_placement

# spares among the legal cells, then fixed
source [file join [file dirname [info script]] spares.tcl]
detailed_placement
foreach inst $spares {
    $inst setPlacementStatus FIRM
}
check_legal
lassign [spare_group_reach $block] second_group second_register hot_groups
puts [format "place: second-nearest spare group at most %.1f um from a register (%s), %d groups on hot gcells" \
    $second_group $second_register $hot_groups]

# timing at ss with 5% OCV, clocks ideal
estimate_parasitics -placement
check_constraints
set report [open [file join $reports place_timing.txt] w]
puts $report [format "%-14s %10s" group "WNS (ns)"]
foreach path [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] {
    set line [format "%-14s %10.3f" [$path path_group] [expr {[$path slack] * 1e9}]]
    puts $report $line
    puts "place: worst slack $line"
}
puts $report [format "%-14s %10.3f" "TNS" [total_negative_slack -max]]
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    > [file join $reports place_paths.txt]

# output slew of the drive-1 registers, from which the spare reach starts
set slews {}
foreach inst [$block getInsts] {
    if {[is_flop $inst] && [regexp {_1$} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        lappend slews [get_property [sta::find_pin [$inst getName]/Q] slew_max]
    }
}
set slews [lsort -real $slews]
puts [format "place: %d drive-1 register outputs at ss, slew median %.3f ns, 95%% below %.3f ns, worst %.3f ns" \
    [llength $slews] [lindex $slews [expr {[llength $slews] / 2}]] \
    [lindex $slews [expr {int(0.95 * [llength $slews])}]] [lindex $slews end]]
report_design_area

save_stage place
write_def [file join $results place.def]
write_verilog -remove_cells [list $tap_master] [file join $results place.v]
