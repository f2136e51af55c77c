# A placed design with one fault of each kind that check_floorplan must catch

source [file join [file dirname [info script]] .. .. flow settings.tcl]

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

write_db $::env(CASE_OUTPUT)
