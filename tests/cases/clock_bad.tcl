# A clock tree with delay cells before one SRAM clock pin and one Gray first stage

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_views
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]

# Puts a chain of delay cells between a clock pin and its net.
proc delay_pin {iterm count} {
    set net [$iterm getNet]
    $iterm disconnect
    lassign [[$iterm getInst] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set cell [odb::dbInst_create $::block $::delay_master "clock_bad_delay_[incr ::made]"]
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $::block "clock_bad_net_$::made"]
        [$cell findITerm X] connect $net
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    $iterm connect $net
}
set made 0

foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match *u_sram_b1_c3 $name]} {
        delay_pin [$inst findITerm clk1] 8
        puts "clock_bad: 8 delay cells before $name/clk1"
    } elseif {[string match {u_deskew.gen_lane?2?.u_sync_wr_gray.meta_q?3?$*} $name]} {
        delay_pin [$inst findITerm CLK] 2
        puts "clock_bad: 2 delay cells before $name/CLK"
    }
}
if {$made != 10} {
    puts stderr "clock_bad: the SRAM or the first stage was not found"
    exit 1
}

write_db $::env(CASE_OUTPUT)
