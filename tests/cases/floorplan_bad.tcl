# A placed design with one fault of each kind that check_floorplan must catch

source [file join [file dirname [info script]] .. .. flow settings.tcl]
set report_name floorplan_bad
source [file join [file dirname [info script]] .. .. scripts layout_common.tcl]

read_views
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# an SRAM of the south row turned back to R90
foreach inst [$block getInsts] {
    if {[string match "*u_sram_b1_c3" [$inst getName]]} {
        set sram $inst
    }
}
$sram setPlacementStatus PLACED
$sram setOrient R90
$sram setPlacementStatus FIRM

# a lane pin moved to the east edge
set bpin [lindex [[$block findBTerm lane0_data\[0\]] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set height [$box getDY]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 1000}] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]

# the widest corridor loses its soft blockage
set widest {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && ($widest eq {} || [[$blockage getBBox] dx] > [[$widest getBBox] dx])} {
        set widest $blockage
    }
}
odb::dbBlockage_destroy $widest

# the scan input that a net reaches, through repair buffers
proc scan_load {net} {
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            return $iterm
        }
        if {$pin eq "A" && [[$iterm getInst] findITerm X] ne "NULL"} {
            set found [scan_load [[[$iterm getInst] findITerm X] getNet]]
            if {$found ne "NULL"} {
                return $found
            }
        }
    }
    return NULL
}

# a core_clk chain cut after its first flop
set first [[scan_load [[$block findBTerm scan_in\[0\]] getNet]] getInst]
[scan_load [[$first findITerm Q] getNet]] disconnect

# a lane chain rewired to end on a synchronizer's first stage: the flop
# leaves its place, its successor takes its input, and it follows the last
set moved NULL
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match {gen_lane\[1\]*meta_q*} $name] && [$inst findITerm SCD] ne "NULL"
        && [scan_load [[$inst findITerm Q] getNet]] ne "NULL"} {
        set moved $inst
        break
    }
}
set out_net [[$block findBTerm scan_out\[5\]] getNet]
set out_buffer NULL
foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set out_buffer [[$iterm getInst] findITerm A]
    }
}
set before [[$moved findITerm SCD] getNet]
set successor [scan_load [[$moved findITerm Q] getNet]]
set end_net [$out_buffer getNet]
$successor disconnect
$successor connect $before
[$moved findITerm SCD] disconnect
[$moved findITerm SCD] connect $end_net
$out_buffer disconnect
$out_buffer connect [[$moved findITerm Q] getNet]

# thirty clock gates' test enables moved onto the net of one, as copies of
# a gate that share their original's net would be
set gates {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
        lappend gates $inst
    }
}
set shared [[[lindex $gates 0] findITerm SCE] getNet]
foreach inst [lrange $gates 1 30] {
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $shared
}

# Spare faults. dont_touch guards the spares and their tie nets against
# rewiring, so each is lifted for the change and set again.
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    if {$net ne "NULL"} {
        set net_kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_kept
    }
    $inst setDoNotTouch $kept
}

# a spare gate with an open input
rewire [[$block findInst spare_g003_nand2_0] findITerm B] NULL

# a spare flop clocked from the clock net of the register nearest to it
set spare_flop [$block findInst spare_g005_sdfrtp_0]
lassign [$spare_flop getLocation] x y
set nearest NULL
set best inf
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [$inst findITerm D] eq "NULL"
        || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] rx ry
    set distance [expr {hypot($rx - $x, $ry - $y)}]
    if {$distance < $best} {
        set best $distance
        set nearest $inst
    }
}
rewire [$spare_flop findITerm CLK] [[$nearest findITerm CLK] getNet]

# a spare left unfixed, and one without dont_touch
[$block findInst spare_g007_xor2_0] setPlacementStatus PLACED
[$block findInst spare_g009_mux2_0] setDoNotTouch 0

# one inverter removed, a buffer resized and a tie cell removed
foreach name {spare_g011_inv_0 spare_g017_tie} {
    set inst [$block findInst $name]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        rewire $iterm NULL
    }
    odb::dbInst_destroy $inst
}
set buffer [$block findInst spare_g013_buf_0]
$buffer setDoNotTouch 0
$buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
$buffer setDoNotTouch 1

# a spare input on the tie net of another group, a spare output driving a
# register's data net, and a spare flop's scan enable on scan_en
rewire [[$block findInst spare_g021_inv_0] findITerm A] [$block findNet spare_g019_high]
foreach inst [$block getInsts] {
    if {[$inst findITerm D] ne "NULL" && [[$inst findITerm D] getNet] ne "NULL"
        && ![string match spare_* [$inst getName]]} {
        rewire [[$block findInst spare_g023_nand2_0] findITerm Y] [[$inst findITerm D] getNet]
        break
    }
}
rewire [[$block findInst spare_g025_sdfrtp_0] findITerm SCE] [[$block findBTerm scan_en] getNet]

# an APB register moved to the point of the core farthest from any spare
set spare_points {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spare_points {*}[$inst getLocation]
    }
}
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set step [expr {20 * $dbu}]
set far_point {}
set far_distance 0
for {set x [$core xMin]} {$x < [$core xMax]} {incr x $step} {
    for {set y [$core yMin]} {$y < [$core yMax]} {incr y $step} {
        set nearest_spare inf
        foreach {px py} $spare_points {
            set nearest_spare [expr {min($nearest_spare, hypot($px - $x, $py - $y))}]
        }
        if {$nearest_spare > $far_distance} {
            set far_distance $nearest_spare
            set far_point [list $x $y]
        }
    }
}
foreach inst [$block getInsts] {
    if {[string match u_apb_bridge.* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
        $inst setLocation {*}$far_point
        puts "case: [$inst getName] moved [format %.0f [expr {$far_distance / $dbu}]] um from the nearest spare"
        break
    }
}

# An address register of the register block moved to a point that has one
# complete group within the reach and no second, judged as the check
# judges it, nearest to where the register stood.
find_spares $block
find_complete_groups [lmap inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set inst
}]
lassign [find_register_block $block] unit address
set moved [lindex $address 0]
lassign [centre_of $moved] x0 y0
set reach [expr {$spare_reach * $dbu}]
set margin [expr {5 * $dbu}]
set one_group {}
for {set ring 1} {$ring <= 100 && $one_group eq {}} {incr ring} {
    set steps [expr {8 * $ring}]
    for {set i 0} {$i < $steps && $one_group eq {}} {incr i} {
        set angle [expr {6.283185307 * $i / $steps}]
        set x [expr {round($x0 + $ring * 10 * $dbu * cos($angle))}]
        set y [expr {round($y0 + $ring * 10 * $dbu * sin($angle))}]
        set distances [group_distances $x $y]
        if {[lindex $distances 0] < $reach - $margin && [lindex $distances 1] > $reach + $margin} {
            set one_group [list $x $y]
        }
    }
}
if {$one_group eq {}} {
    puts stderr "case: no point with one group within reach near [$moved getName]"
    exit 1
}
set box [$moved getBBox]
$moved setLocation [expr {[lindex $one_group 0] - [$box getDX] / 2}] [expr {[lindex $one_group 1] - [$box getDY] / 2}]
puts "case: [$moved getName] of $unit moved to one group within [format %.0f $spare_reach] um"

write_db $::env(CASE_OUTPUT)
