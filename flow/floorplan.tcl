# Floorplan of mstb

source [file join [file dirname [info script]] settings.tcl]

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_constraints
check_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]

# cell area, flops counted as their scan twins
set cell_area 0.0
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
        continue
    }
    set name [$master getName]
    if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_\d+)$} $name -> flop]} {
        set twin [$db findMaster sky130_fd_sc_hd__s$flop]
        if {$twin eq "NULL"} {
            fail "flop $name has no scan twin"
        }
        set master $twin
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {[llength $srams] != 8} {
    fail "expected 8 SRAMs, found [llength $srams]"
}
puts [format "floorplan: %.0f um2 of standard cells with scan flops, 8 SRAMs" $cell_area]

# SRAM pin faces from the LEF
# A face is the edge that a pin's shape touches, in the master's own frame.
set sram [$db findMaster $sram_master]
set master_width [microns [$sram getWidth]]
set master_height [microns [$sram getHeight]]
array set master_face {}
foreach mterm [$sram getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [[lindex [$mterm getMPins] 0] getBBox]
    set distances [list \
        S [microns [$box yMin]] \
        N [expr {$master_height - [microns [$box yMax]]}] \
        W [microns [$box xMin]] \
        E [expr {$master_width - [microns [$box xMax]]}]]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    set master_face([$mterm getName]) $nearest
}

# where each master face points after each orientation
array set turned {
    R0    {N N S S E E W W}
    R90   {N W W S S E E N}
    R180  {N S S N E W W E}
    R270  {N E E S S W W N}
    MX    {N S S N E E W W}
    MY    {N N S S E W W E}
    MXR90 {N E S W E N W S}
    MYR90 {N W S E E S W N}
}

proc face_of {pin orient} {
    array set map $::turned($orient)
    return $map($::master_face($pin))
}

# Write data face west and read data face east in both rows. The read
# address faces the row channel, the write address the outer strip.
proc pick_orientation {row} {
    set inward [expr {$row eq "north" ? "S" : "N"}]
    set outward [expr {$row eq "north" ? "N" : "S"}]
    set found {}
    foreach orient {R0 R90 R180 R270 MX MY MXR90 MYR90} {
        if {[face_of din0\[0\] $orient] eq "W"
            && [face_of dout1\[0\] $orient] eq "E"
            && [face_of addr1\[2\] $orient] eq $inward
            && [face_of addr0\[8\] $orient] eq $outward} {
            lappend found $orient
        }
    }
    if {[llength $found] != 1} {
        fail "no single orientation puts the $row row's pins on their faces: $found"
    }
    return [lindex $found 0]
}
set north_orient [pick_orientation north]
set south_orient [pick_orientation south]
puts "floorplan: north row $north_orient, south row $south_orient"

# a quarter turn swaps width and height
set sram_width $master_height
set sram_height $master_width

# SRAM slots by name: bank 0 west, bank 1 east, columns 0 and 1 north
array set slot {}
foreach inst $srams {
    if {![regexp {u_sram_b(\d)_c(\d)$} [$inst getName] -> bank column]} {
        fail "SRAM [$inst getName] has no bank and column in its name"
    }
    set row [expr {$column < 2 ? "north" : "south"}]
    set slot($bank,$column) $inst
    set position($inst) [list [expr {2 * $bank + $column % 2}] $row]
}

# nets on one face of an SRAM
proc face_nets {inst face} {
    set orient [expr {[lindex $::position($inst) 1] eq "north" ? $::north_orient : $::south_orient}]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[face_of [[$iterm getMTerm] getName] $orient] eq $face} {
            lappend nets [$net getName]
        }
    }
    return [lsort -unique $nets]
}

proc count_nets {insts face} {
    set nets {}
    foreach inst $insts {
        lappend nets {*}[face_nets $inst $face]
    }
    return [llength [lsort -unique $nets]]
}

# usable tracks per micron across a corridor
proc tracks_per_micron {direction} {
    set total 0.0
    foreach layer [$::tech getLayers] {
        set name [$layer getName]
        if {[$layer getType] ne "ROUTING" || ![info exists ::layer_adjustment($name)]} {
            continue
        }
        if {[$layer getDirection] ne $direction} {
            continue
        }
        set pitch [microns [$layer getPitch]]
        set total [expr {$total + (1.0 - $::layer_adjustment($name)) / $pitch}]
    }
    return $total
}
set vertical_tracks [tracks_per_micron VERTICAL]
set horizontal_tracks [tracks_per_micron HORIZONTAL]

# Each vertical corridor carries one met4 strap pair of the power grid.
set met4_track [microns [[$tech findLayer met4] getPitch]]
set pair_tracks [expr {2 * ceil(($strap_width + $met4_track) / $met4_track)}]

# corridor demand
set osd_bits [llength [get_ports osd_in*]]
proc column_insts {column} {
    set insts {}
    foreach inst $::srams {
        if {[lindex $::position($inst) 0] == $column} {
            lappend insts $inst
        }
    }
    return $insts
}
proc pair_nets {west_column east_column} {
    set most 0
    foreach row {north south} {
        set insts {}
        foreach inst [concat [column_insts $west_column] [column_insts $east_column]] {
            if {[lindex $::position($inst) 1] eq $row} {
                lappend insts $inst
            }
        }
        set west_inst [lindex $insts 0]
        set east_inst [lindex $insts 1]
        set count [expr {[llength [face_nets $west_inst E]] + [llength [face_nets $east_inst W]]}]
        set most [expr {max($most, $count)}]
    }
    return $most
}
set side_nets [expr {max([pair_nets 0 1], [pair_nets 2 3])}]
set bank_nets [expr {$osd_bits + [pair_nets 1 2]}]

# Bank 1 write data of the north row run through the north strip, so the
# channel carries the south row's, all bank 0 read data and the channel faces.
set bank0 [concat [column_insts 0] [column_insts 1]]
set bank1_south {}
foreach inst [concat [column_insts 2] [column_insts 3]] {
    if {[lindex $position($inst) 1] eq "south"} {
        lappend bank1_south $inst
    }
}
set north_row {}
set south_row {}
foreach inst $srams {
    lappend [lindex $position($inst) 1]_row $inst
}
set channel_write [count_nets $bank1_south W]
set channel_read [count_nets $bank0 E]
set channel_faces [expr {[count_nets $north_row S] + [count_nets $south_row N]}]
set channel_nets [expr {$channel_write + $channel_read + $channel_faces}]

set site NULL
foreach lib [$db getLibs] {
    set found [$lib findSite $site_name]
    if {$found ne "NULL"} {
        set site $found
    }
}
if {$site eq "NULL"} {
    fail "site $site_name not found"
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
set side_width [snap_up [expr {($side_nets / $column_track_use + $pair_tracks) / $vertical_tracks}] $site_width]
set bank_width [snap_up [expr {($bank_nets / $bank_track_use + $pair_tracks) / $vertical_tracks}] $site_width]
set channel_height [snap_up [expr {$channel_nets / ($channel_track_use * $horizontal_tracks)}] $sram_top_pitch]
puts [format "floorplan: usable tracks per um %.2f vertical, %.2f horizontal" $vertical_tracks $horizontal_tracks]
puts [format "floorplan: column corridors %d nets (read face %d, write face %d), %.2f um" \
    $side_nets [llength [face_nets $slot(0,0) E]] [llength [face_nets $slot(0,1) W]] $side_width]
puts [format "floorplan: bank corridor %d nets (%d OSD bits), %.2f um" $bank_nets $osd_bits $bank_width]
puts [format "floorplan: row channel %d nets (write %d, read %d, channel faces %d), %.2f um" \
    $channel_nets $channel_write $channel_read $channel_faces $channel_height]

# die from the utilization target
# Taps stand one per 2 x distance along every row, in the corridors too,
# though the corridors are no part of the placeable area.
set tap [$db findMaster $tap_master]
set tap_share [expr {[microns [$tap getWidth]] / (2.0 * $tap_distance)}]
set array_width [expr {4 * $sram_width + 2 * $side_width + $bank_width}]
set array_height [expr {2 * $sram_height + $channel_height}]
set corridor_rows [expr {(2 * $side_width + $bank_width - 6 * $sram_halo) * 2 * $sram_height \
    + $array_width * ($channel_height - 2 * $sram_halo)}]
set placeable [expr {($cell_area + $tap_share * $corridor_rows) / ($target_utilization - $tap_share)}]
set margin_x [snap_up $core_margin $site_width]
set margin_y [snap_up $core_margin $row_height]
set outer_halo [expr {2 * $sram_halo * ($array_width + $array_height)}]
set total [expr {$placeable + $array_width * $array_height + $outer_halo}]
set linear [expr {2.0 * $aspect_ratio * $margin_y + 2.0 * $margin_x}]
set die_height [expr {($linear + sqrt($linear ** 2 - 4.0 * $aspect_ratio \
    * (4.0 * $margin_x * $margin_y - $total))) / (2.0 * $aspect_ratio)}]
set core_width [snap_up [expr {$aspect_ratio * $die_height - 2 * $margin_x}] $site_width]
set core_height [snap_up [expr {$die_height - 2 * $margin_y}] $row_height]

# A later release keeps the footprint of the one that the hub was built
# with: die, core and pins come from its footprint file instead.
proc read_footprint {path} {
    if {[catch {open $path} handle]} {
        fail "cannot read the footprint $path"
    }
    set text [read $handle]
    close $handle
    if {![regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $text -> x1 y1 x2 y2]} {
        fail "no die area in $path"
    }
    set rows [regexp -all -inline -line {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;$} $text]
    if {[llength $rows] == 0} {
        fail "no rows in $path"
    }
    set core [list inf inf -inf -inf]
    foreach {line x y count step} $rows {
        lassign $core cx1 cy1 cx2 cy2
        set core [list [expr {min($cx1, $x)}] [expr {min($cy1, $y)}] \
            [expr {max($cx2, $x + $count * $step)}] [expr {max($cy2, $y)}]]
    }
    set pins [regexp -all -inline -line \
        {^    - (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\n      \+ PORT\n        \+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\n        \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} $text]
    return [list [list $x1 $y1 $x2 $y2] $core $pins]
}
if {$footprint ne ""} {
    lassign [read_footprint $footprint] footprint_die footprint_core footprint_pins
    set margin_x [microns [lindex $footprint_core 0]]
    set margin_y [microns [lindex $footprint_core 1]]
    set core_width [expr {[microns [lindex $footprint_core 2]] - $margin_x}]
    set core_height [expr {[microns [lindex $footprint_core 3]] + $row_height - $margin_y}]
    if {abs([microns [lindex $footprint_die 2]] - $core_width - 2 * $margin_x) > 0.001
        || abs([microns [lindex $footprint_die 3]] - $core_height - 2 * $margin_y) > 0.001} {
        fail "the footprint's core is not centred in its die"
    }
    puts "floorplan: die, core and [expr {[llength $footprint_pins] / 9}] pins from $footprint"
}
set strip_width [expr {$core_width - $array_width}]
set strip_height [expr {$core_height - $array_height}]
if {$strip_width < 0 || $strip_height < 0} {
    fail "the SRAM array does not fit the core"
}

# The side strips share the width by the nets that run along them, and
# north and south halve the height. No strip is narrower than two taps'
# reach, because rows that short get no taps.
set narrowest [expr {2.0 * $tap_distance + $sram_halo}]
set west_strip [snap_up [expr {max($narrowest, $strip_width * $west_strip_share)}] $site_width]
set east_strip [expr {$strip_width - $west_strip}]
set south_strip [expr {max($narrowest, $strip_height * (1.0 - $north_strip_share))}]

# SRAM tops 0.8 um above a multiple of 6.9 um; 683.1 um is 99 x 6.9 um, so
# both rows line up once the south row does.
set south_y [expr {$margin_y + $south_strip}]
set south_top [expr {$south_y + $sram_height}]
set shift [expr {fmod($south_top - $sram_top_offset, $sram_top_pitch)}]
if {$shift > 0 && $south_strip - $shift >= $narrowest} {
    set south_y [expr {$south_y - $shift}]
} elseif {$shift > 0} {
    set south_y [expr {$south_y + $sram_top_pitch - $shift}]
}
set south_strip [expr {$south_y - $margin_y}]
set north_strip [expr {$strip_height - $south_strip}]
set array_x [expr {$margin_x + $west_strip}]
set array_y $south_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: strips west %.2f east %.2f south %.2f north %.2f um" \
    $west_strip $east_strip $south_strip $north_strip]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site $site_name
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM array, each column on the site grid
set column_x {}
set x $array_x
foreach gap [list $side_width $bank_width $side_width 0] {
    lappend column_x $x
    set x [expr {$margin_x + [snap_up [expr {$x + $sram_width + $gap - $margin_x}] $site_width]}]
}
set row_y [dict create south $array_y north [expr {$array_y + $sram_height + $channel_height}]]
foreach inst $srams {
    lassign $position($inst) column row
    set orient [expr {$row eq "north" ? $north_orient : $south_orient}]
    $inst setOrient $orient
    $inst setLocation [dbu [lindex $column_x $column]] [dbu [dict get $row_y $row]]
    $inst setPlacementStatus FIRM
}

# keep-outs: a hard halo round each SRAM
foreach inst $srams {
    set box [$inst getBBox]
    set halo [dbu $sram_halo]
    set blockage [odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [dbu $margin_x])}] \
        [expr {max([$box yMin] - $halo, [dbu $margin_y])}] \
        [expr {min([$box xMax] + $halo, [dbu [expr {$margin_x + $core_width}]])}] \
        [expr {min([$box yMax] + $halo, [dbu [expr {$margin_y + $core_height}]])}]]
}

# Corridors and the row channel get soft blockages: the global placer keeps
# logic out, while pre-placed wrapper and OSD registers and repair buffers
# may stand there.
set array_top [expr {$array_y + $array_height}]
set corridors {}
foreach column {0 1 2} {
    set x1 [expr {[lindex $column_x $column] + $sram_width}]
    set x2 [lindex $column_x [expr {$column + 1}]]
    lappend corridors [list $x1 $array_y $x2 $array_top]
}
set channel_y1 [expr {$array_y + $sram_height}]
set channel_y2 [expr {$channel_y1 + $channel_height}]
lappend corridors [list $array_x $channel_y1 [expr {$array_x + $array_width}] $channel_y2]
foreach box $corridors {
    lassign $box x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    $blockage setSoft
}

# macro legality
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
foreach inst $srams {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "[$inst getName] is off the manufacturing grid"
    }
    foreach other $srams {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "[$inst getName] overlaps [$other getName]"
        }
    }
}

# taps, with rows cut at the halos
tapcell -distance $tap_distance -tapcell_master $tap_master \
    -halo_width_x $sram_halo -halo_width_y $sram_halo

# pins by side
proc ports_like {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[regexp "^($pattern)\$" [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}
proc bus_order {base width} {
    set names {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "$base\[$bit\]"
    }
    return $names
}
set bank_x1 [expr {[lindex $column_x 1] + $sram_width}]
set bank_x2 [lindex $column_x 2]

if {$footprint ne ""} {
    foreach {line name layer_name x1 y1 x2 y2 x y} $footprint_pins {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail "footprint pin $name is no port of the design"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer_name] \
            [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus FIRM
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            fail "port [$bterm getName] has no pin in the footprint"
        }
    }
} else {
    # Lane pins lane by lane over the upper two thirds of the west edge, lane 0
    # at the top. The front end then stands by the registers in the north
    # strip, and the write side below it by the south row's write faces.
    proc place_in_order {names low high} {
        set x [microns [[$::block getDieArea] xMin]]
        set step [expr {($high - $low) / [llength $names]}]
        set y [expr {$high - $step / 2}]
        foreach name $names {
            place_pin -pin_name $name -layer $::pin_layers_horizontal -location [list $x $y] \
                -force_to_die_boundary
            set y [expr {$y - $step}]
        }
    }
    set names {}
    foreach lane {0 1 2 3} {
        for {set symbol 0} {$symbol < 4} {incr symbol} {
            for {set bit [expr {8 * $symbol}]} {$bit < 8 * $symbol + 8} {incr bit} {
                lappend names "lane${lane}_data\[$bit\]"
            }
            lappend names "lane${lane}_k\[$symbol\]"
            if {$symbol == 1} {
                lappend names lane${lane}_valid rx_clk$lane rx_rst${lane}_n
            }
        }
        lappend names "scan_in\[[expr {4 + $lane}]\]" "scan_out\[[expr {4 + $lane}]\]"
    }
    set west_ports [ports_like {lane\d_.*|rx_clk\d|rx_rst\d_n|scan_(in|out)\[[4-7]\]}]
    if {[llength $names] != [llength $west_ports]} {
        fail "[llength $west_ports] west pins, [llength $names] placed by lane"
    }
    set core_top [expr {$margin_y + $core_height}]
    place_in_order $names [expr {$core_top - $core_height * $lane_pin_share}] $core_top
    set_io_pin_constraint -region right:* -pin_names [ports_like {port\d_.*}]
    set_io_pin_constraint -region top:* \
        -pin_names [ports_like {apb_.*|pclk|presetn|core_clk|core_rst_n|scan_(in|out)\[8\]}]
    set_io_pin_constraint -region bottom:* -pin_names [ports_like {test_mode|scan_en|scan_(in|out)\[[0-3]\]}]
    # Each osd_out bit mirrors its osd_in bit, so the pass-through runs
    # straight down the bank corridor.
    set_io_pin_constraint -region top:$bank_x1-$bank_x2 -pin_names [bus_order osd_in $osd_bits]
    set mirrored {}
    foreach in_pin [bus_order osd_in $osd_bits] out_pin [bus_order osd_out $osd_bits] {
        lappend mirrored $in_pin $out_pin
    }
    set_io_pin_constraint -mirrored_pins $mirrored
    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
}

# utilization as the plan defines it
source [file join [file dirname [info script]] placeable_area.tcl]
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set tap_area [expr {$tap_area + [microns [[$inst getMaster] getWidth]] * $row_height}]
    }
}
set free_area [placeable_area $block]
puts [format "floorplan: utilization %.1f%% (%.0f um2 of cells with scan flops and %.0f um2 of taps over %.0f um2)" \
    [expr {100.0 * ($cell_area + $tap_area) / $free_area}] $cell_area $tap_area $free_area]

save_stage floorplan
write_def [file join $results floorplan.def]
