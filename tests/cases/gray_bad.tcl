# A layout whose bit 2 of the lane 1 write pointer launches from the east edge

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_views
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

set moved NULL
foreach inst [$block getInsts] {
    if {[string match {gen_lane?1?.u_lane_rx.wr_gray_q?2?$*} [string map {\\ {}} [$inst getName]]]} {
        set moved $inst
    }
}
if {$moved eq "NULL"} {
    puts stderr "no launch flop for bit 2 of the lane 1 write pointer"
    exit 1
}

set core [$block getCoreArea]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {[$core xMax] - [[$moved getMaster] getWidth]}] $y
puts "gray_bad: [$moved getName] moved [expr {([$core xMax] - $x) / 1000}] um east"

write_db $::env(CASE_OUTPUT)
