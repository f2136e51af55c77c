# Flow settings for mstb, by stage

# every stage
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set site_name unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
# The NPC shapes of these cells leave a notch under 0.27 um (npc.2) beside
# some neighbours, on either side once the placer mirrors a cell. Each
# keeps a free site on both sides at every legalization.
set npc_padding {
    sky130_fd_sc_hd__conb_1 {-left 1 -right 1}
    sky130_fd_sc_hd__and2_0 {-left 1 -right 1}
}
set signal_layers met1-met4
set clock_layers met3-met4
set power_nets {VDD VSS}
set_thread_count $::env(NUM_CORES)

# floorplan
set target_utilization 0.46
set aspect_ratio 1.3
set core_margin 10.0
set sram_halo 8.0
# share of the tracks that the channel and the corridors between SRAM
# columns fill
set channel_track_use 0.70
set column_track_use 0.70
# The bank corridor's OSD bits run straight between mirrored pins, so it
# fills 76% of its tracks, and its 15.6 um go to the side strips
# (floorplan document, The east strip).
set bank_track_use 0.76
set sram_top_pitch 6.9
set sram_top_offset 0.8
set north_strip_share 0.5
# The side strips share the width by the nets across their fullest cuts:
# 344 to 372 in the west strip against 506 to 634 in the east one on
# release 1.3's layout and the 1.4 code's seeds 1 and 2.
set west_strip_share 0.39
set tap_distance 14
set lane_pin_share [expr {2.0 / 3}]
set pin_layers_horizontal met3
set pin_layers_vertical {met2 met4}
# Release 1.2 keeps the die, core and pins of releases 1.0 and 1.1.
set footprint signoff/mstb_footprint.def

# global route, also used to size the corridors
array set layer_adjustment {met1 0.45 met2 0.35 met3 0.10 met4 0.10}

# power grid
set rail_width 0.48
set strap_width 1.6
set strap_spacing 1.8
# The via stacks under a met4 strap block half the met3 tracks of its gcell
# column at every rail, which overflowed the north and south strips at
# each strap. The rails carry so little current (0.03% drop at 54.28 um)
# that the strips take a pair every 162.84 um, and each corridor its own.
set met4_pitch 162.84
set met5_pitch 54.4

# scan
set scan_clocks {
    0 core_clk
    1 core_clk
    2 core_clk
    3 core_clk
    4 rx_clk0
    5 rx_clk1
    6 rx_clk2
    7 rx_clk3
    8 pclk
}
set scan_band 40.0

# placement
set place_density 0.50
# tracks left by the layer adjustments over all tracks, met1 to met4
set routability_target 0.67
# Making room for wires, the placer raised its density target to 0.79 and
# packed the lane entries and port registers by their pins above 100% of
# a 20 um square. Held to 0.65, global route after the tree overflowed
# less on each of three seeds.
set routability_max_density 0.65
# Release 1.5 is placed on seed 7, of seeds 1 to 7 the one whose global
# route after the tree came nearest the overflow aim (run 27; Terceira-MSTB
# floorplan, Placer seeds). Up to release 1.3 the seed decided whether the
# tree met its insertion limit.
set place_seed 7
if {[info exists ::env(PLACE_SEED)] && $::env(PLACE_SEED) ne ""} {
    set place_seed $::env(PLACE_SEED)
}
# South row density for the global placement: first and last SRAM column
# under which the row is held, and the highest share of cells there. Held
# to 0.35 under columns 0 and 1, the row's excess went but the write side
# moved up the west strip, which overflowed instead, and the core_clk tree
# came to 3.75 to 4.03 ns (floorplan document, The south row); none is
# held.
set row_density {}
# Read data capture registers beside their SRAM pins (pin) or, for the
# SRAMs west of the east strip, at the channel's edge (channel). Read-ahead
# registers left to the placer (none), placed beside the read faces of the
# SRAM row that their lane reads (row), or in a block centred on the port
# data pins (ports). Each raised the east strip's excess in the trials of
# release 1.4 (floorplan document, The east strip), so neither is used.
set read_capture pin
set reader_place none
set ocv_derate 0.05
set max_fanout 24

# spare cells
# A fix that reads a register hangs new wire on the register's output. A
# drive-1 register at 0.40 ns of slew (the heaviest 5% lie above) takes
# 140 um more routed wire before it breaks 0.75 ns at ss, and a wire in
# rows and columns runs up to 1.4 times the straight line, so every
# register must have two groups within 100 um (Terceira-MSTB floorplan,
# Spare cells). Group middles are chosen within spare_radius, which leaves
# 14 um for the group's own width and for legalization. Placer seeds 1 to
# 4 needed 296 to 318 groups.
set spare_reach 100.0
set spare_radius 86.0
set spare_groups 340
set spare_group_width 14.0
# Horizontal and vertical wire demand from the nets' boxes marks the south
# row under bank 0 and the east strip's middle at placement. Groups keep a
# gcell away from the 5% of gcells with the most demand in either
# direction, unless a register finds no two groups elsewhere.
set spare_gcell 6.9
set spare_hot_share 0.05
set spare_fix_gates 30
set spare_fix_flops 4
# The flop comes first, so that the group packs into three rows of 14 um
# with the tie cell beside it.
set spare_cells {
    sky130_fd_sc_hd__sdfrtp_1 1
    sky130_fd_sc_hd__nand2_2 1
    sky130_fd_sc_hd__nor2_2 1
    sky130_fd_sc_hd__inv_2 1
    sky130_fd_sc_hd__buf_2 1
    sky130_fd_sc_hd__mux2_2 1
    sky130_fd_sc_hd__a21oi_2 1
    sky130_fd_sc_hd__o21ai_2 1
    sky130_fd_sc_hd__xor2_2 1
}

# clock trees
# Sign-off holds registers on port paths within 300 ps of the mean clock
# arrival, so the whole tree stays within that.
set tree_skew 0.15
set clock_ndr half
# Left to itself the tree builder built some trees of buffers alone, 17
# levels and 5 ns deep at the slow corner. Inverters and clock buffers
# without the smallest one gave 2.9 to 3.6 ns on the same placements.
set clock_cells {
    sky130_fd_sc_hd__inv_2 sky130_fd_sc_hd__inv_4 sky130_fd_sc_hd__inv_8
    sky130_fd_sc_hd__inv_12 sky130_fd_sc_hd__inv_16
    sky130_fd_sc_hd__clkinv_2 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8
    sky130_fd_sc_hd__clkinv_16
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16
}
# core_clk trunk: name, x and y in um, and the node that drives it. The
# nodes that drive no other node are the taps, and every core_clk sink
# hangs on the tap nearest to it (Terceira-MSTB floorplan, Clock trees).
set trunk_clock core_clk
set trunk_cell sky130_fd_sc_hd__clkinv_16
set trunk_spacing *2
set trunk_nodes {
    {pin 1300 1800 port}
    {arm_west 1140 930 pin}
    {arm_east 1180 930 pin}
    {arm_north 1160 950 pin}
    {arm_south 1160 910 pin}
    {to_west_low 330 900 arm_west}
    {to_west_mid 330 920 arm_west}
    {to_west_high 330 940 arm_west}
    {to_channel_west 700 925 arm_west}
    {to_east_1 2050 890 arm_east}
    {to_east_2 2050 910 arm_east}
    {to_east_3 2050 930 arm_east}
    {to_east_4 2050 950 arm_east}
    {to_channel_east 1620 925 arm_east}
    {to_north_1 1120 1500 arm_north}
    {to_north_2 1140 1500 arm_north}
    {to_north_3 1180 1500 arm_north}
    {to_north_4 1200 1500 arm_north}
    {to_corridor_north 1160 1320 arm_north}
    {to_south_1 1120 350 arm_south}
    {to_south_2 1140 350 arm_south}
    {to_south_3 1180 350 arm_south}
    {to_south_4 1200 350 arm_south}
    {to_corridor_south 1160 530 arm_south}
    {west_low 90 300 to_west_low}
    {west_mid 90 800 to_west_mid}
    {west_high 90 1400 to_west_high}
    {channel_west 618 922 to_channel_west}
    {east_1 2270 230 to_east_1}
    {east_2 2270 690 to_east_2}
    {east_3 2270 1150 to_east_3}
    {east_4 2270 1610 to_east_4}
    {channel_east 1700 922 to_channel_east}
    {north_1 350 1755 to_north_1}
    {north_2 900 1755 to_north_2}
    {north_3 1450 1755 to_north_3}
    {north_4 2050 1755 to_north_4}
    {corridor_north 1160 1250 to_corridor_north}
    {south_1 350 90 to_south_1}
    {south_2 900 90 to_south_2}
    {south_3 1450 90 to_south_3}
    {south_4 2050 90 to_south_4}
    {corridor_south 1160 600 to_corridor_south}
}
# Delay cells that even out the taps, with the delay that each adds ahead
# of a tap inverter at ss (ns): its own and the slower edge that it gives
# the inverter, from the slow Liberty at 0.25 ns in and 45 fF out
set trunk_delay_cells {
    0.28 sky130_fd_sc_hd__clkbuf_16
    0.33 sky130_fd_sc_hd__clkbuf_8
    0.44 sky130_fd_sc_hd__clkbuf_4
    0.55 sky130_fd_sc_hd__clkbuf_2
    0.66 sky130_fd_sc_hd__clkdlybuf4s18_2
    0.84 sky130_fd_sc_hd__clkdlybuf4s25_2
    1.26 sky130_fd_sc_hd__clkdlybuf4s50_2
}
set trunk_balance_step 0.10
# core_clk insertion at ss, the latest register on the sign-off
# extraction (Terceira-MSTB floorplan, Clock trees), in ns
set core_insertion_band {3.40 3.50}
# The tree stage aims its estimate at the middle of the band less what
# routing added to the trunk's estimate (0.13 ns on a trial of release 1.4,
# 0.14 ns on run 26), and fails 0.1 ns or more off that aim, or above 0.44
# ns of skew (the 0.6 ns limit less run 23's growth of 0.16 ns).
set trunk_routing_growth 0.14
set trunk_aim_tolerance 0.10
set trunk_skew_limit 0.44
# The routed repairs trim the root delay when the latest register lies
# further than this from the middle of the band.
set root_trim_tolerance 0.025
# Root delay cells: the one between the clock pin and the trunk is timed
# in place as each of these, with the trunk's first inverter as each of
# the sizes below, and the pair nearest the aim is kept. The first
# inverter's size and the plain buffers fill the gaps between the clock
# buffers. With clock cells alone, a routed trial of release 1.6 had no
# pair within the slew limit between 3.406 and 3.547 ns, and with the
# plain cells the pairs near the band lay at most 0.04 ns apart.
set trunk_first_cells {
    sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__inv_16
}
# A pair is kept only where the slews into the first inverter and into the
# trunk's arms stay within the constraints' 0.75 ns less the 10% that the
# repairs keep in hand, since both cells and the arms are dont-touch and no
# repair can mend them. On that trial an inv_12 first inverter put 0.756 ns
# on the arms, a clkinv_8 0.758 ns and an inv_16 0.655 ns.
set root_slew_limit 0.675
# delay that the smallest root delay cell adds at ss (clkbuf_16, run 27)
set root_delay_least 0.18
set root_delay_cells {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_8
    sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_2
    sky130_fd_sc_hd__bufbuf_16 sky130_fd_sc_hd__bufbuf_8
    sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s15_1
    sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s18_1
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s50_1
}
set trunk_balance_rounds 8
# A clkinv_8 tap adds about 0.09 ns, a clkinv_4 about 0.33, too coarse a
# step between the delay cells.
set trunk_tap_cells {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8}
set trunk_weaker_tap 0.09
set gate_master_pattern sky130_fd_sc_hd__sdlclkp_*
# The gate wrapper instantiates the smallest gate, which synthesis keeps.
# Drive 2 before the tree took the builder's latency on the 1.3 placement
# from 3.13-3.31 to 2.88-3.05 ns (on another placer seed 3.26-3.48 ns).
set gate_cell sky130_fd_sc_hd__sdlclkp_2
# Clock gates split before the tree (flow/gate_split.tcl): none, column,
# span or feed. The sixteen write staging entries each clocked 128
# registers along the south row from one gate, and their branches took 46
# of the 479 nets across the row (Terceira-MSTB floorplan, The south row).
# Split by span, each share within 300 um, they took 16, and the excess
# after the tree fell on each of four placer seeds (by 706, 2,236, 320
# and 1,167 tracks). Splitting by SRAM column doubled the branches where
# two columns' shares lie side by side, and splitting only the gates that
# feed SRAM columns left the read side's deep branches to the builder.
set gate_split span
# Each gate moves before the tree to the mean of its registers, or to the
# register nearest their median (mean or median).
set gate_place mean
# A register's SRAM column is found through at most this many further
# registers: a write staging register feeds the bank's request register,
# which feeds the SRAM wrapper's input register.
set gate_column_stages 2
set gate_span 300
set gate_share_min 8

set sram_stub_cell sky130_fd_sc_hd__buf_2
set gray_bits 5
set gray_leaf_cell sky130_fd_sc_hd__clkbuf_4
set gray_groups {
    write_launch {gen_lane\[(\d)\]\.u_lane_rx\.wr_gray_q\[\d\].*}
    write_sync {u_deskew\.gen_lane\[(\d)\]\.u_sync_wr_gray\.meta_q\[\d\].*}
    read_launch {u_deskew\.gen_lane\[(\d)\]\.rd_gray_q\[\d\].*}
    read_sync {gen_lane\[(\d)\]\.u_lane_rx\.u_sync_rd_gray\.meta_q\[\d\].*}
}

# timing repair after the tree
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
# Setup is repaired to 2.3 ns of slack, not to zero: the release aims at
# +2.0 ns in func at ss after sign-off extraction, and a repair to zero
# left +1.61 ns on a long demapper path between flops 0.59 ns apart on the
# tree (release 1.2, first build).
set setup_margin 2.3
set hold_margin 0.1

# global route, antennas and detailed route
set diode_master sky130_fd_sc_hd__diode_2
set antenna_margin 30
set bottom_signal_layer met1
set top_signal_layer met4

# routed repairs
# Hold at ff is held to +0.060 ns at sign-off; the repairs aim above it
# for the wires that they add.
set eco_hold_margin 0.08
# Routing took the worst setup at ss from +2.45 ns on the global routes to
# +1.86 ns on the reset tree's recovery paths (release 1.3, first build),
# below the +2.0 ns that the release aims at, so the routed repairs also
# repair setup, with margin for the wires that they add.
set eco_setup_margin 2.1

# fill
set fill_masters {
    sky130_fd_sc_hd__fill_1
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_8
}

proc read_views {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(SRAM_LEF)
    read_liberty $::env(LIB_SLOW)
    read_liberty $::env(SRAM_LIB)
}

# A constraint that matches nothing ends the run, so no stage carries a
# silent constraint fault into the next one.
proc read_constraints {} {
    utl::teeStringBegin
    read_sdc $::env(SDC_FILE)
    set log [utl::teeStringEnd]
    if {[regexp -line {^\[WARNING STA-\d+\] .*(not found|does nothing).*$} $log line]} {
        fail "constraint matches nothing: $line"
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# Endpoints without a constraint end the run too.
proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
    set log [utl::teeStringEnd]
    if {[regexp -line {^Warning: There (is|are) \d+ (unconstrained endpoints?|.*loops?|.*clocks?).*$} $log line]} {
        fail $line
    }
}

proc load_stage {name} {
    read_views
    read_db [file join $::results $name.odb]
    read_constraints
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Both corners, for the stages from the clock tree on. A folder of SPEF
# files, one a corner, is read before the constraints, as sign-off reads
# them, so that the port budgets count from the same mean clock arrivals.
proc load_corner_stage {name {spef_dir ""}} {
    define_corners $::slow_corner $::fast_corner
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(SRAM_LEF)
    read_liberty -corner $::slow_corner $::env(LIB_SLOW)
    read_liberty -corner $::fast_corner $::env(LIB_FAST)
    foreach corner [list $::slow_corner $::fast_corner] {
        read_liberty -corner $corner $::env(SRAM_LIB)
    }
    read_db [file join $::results $name.odb]
    read_corner_parasitics $spef_dir {}
    set_mode func
    read_constraints
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
        read_shift_mode $spef_dir
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Shift is timed beside func once the tree stands, so that hold repair
# also sees the scan inputs and the chains between the flops.
proc read_shift_mode {{spef_dir ""}} {
    set_mode shift
    define_scene shift_$::slow_corner -mode shift -liberty [list $::env(LIB_SLOW) $::env(SRAM_LIB)]
    define_scene shift_$::fast_corner -mode shift -liberty [list $::env(LIB_FAST) $::env(SRAM_LIB)]
    read_corner_parasitics $spef_dir shift_
    set sdc $::env(SDC_FILE)
    set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
    read_constraints
    set ::env(SDC_FILE) $sdc
    set_propagated_clock [all_clocks]
    set_mode func
    set ::shift_mode_read 1
}

proc read_corner_parasitics {spef_dir prefix} {
    if {$spef_dir eq ""} {
        return
    }
    foreach corner [list $::slow_corner $::fast_corner] {
        set spef [file join $spef_dir $corner.spef]
        if {![file exists $spef]} {
            fail "no parasitics at $spef"
        }
        read_spef -corner $prefix$corner $spef
    }
}

# The test ports are held by case analysis in both modes, which leaves
# their nets untimed and their fanout trees unrepaired. Repairs of their
# trees lift the hold in every mode read, and put it back as the SDCs have
# it.
proc lift_test_ports {} {
    if {![info exists ::shift_mode_read]} {
        unset_case_analysis [get_ports {scan_en test_mode}]
        return
    }
    foreach mode {func shift} {
        set_mode $mode
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    set_mode func
}

proc hold_test_ports {} {
    if {![info exists ::shift_mode_read]} {
        set_case_analysis 0 [get_ports {scan_en test_mode}]
        return
    }
    foreach {mode value} {func 0 shift 1} {
        set_mode $mode
        set_case_analysis $value [get_ports {scan_en test_mode}]
    }
    set_mode func
}

# Root delay
# worst slew into the loads of the root delay and the first inverter
proc root_pair_slew {root first} {
    set worst 0.0
    foreach {inst output} [list $root X $first Y] {
        foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
    }
    return $worst
}

# Times the root delay cell as each master of the list, with the trunk's
# first inverter as each of its sizes, and keeps the pair whose latest
# register, as the measure command gives it, comes nearest to the aim
# among those within the slew limit. Returns the two masters kept and the
# latest arrival.
proc trim_root_delay {root first aim measure} {
    foreach cell [list $root $first] {
        $cell setDoNotTouch 0
    }
    set best ""
    set best_error inf
    foreach first_master $::trunk_first_cells {
        $first swapMaster [[ord::get_db] findMaster $first_master]
        foreach master $::root_delay_cells {
            $root swapMaster [[ord::get_db] findMaster $master]
            set latest [{*}$measure]
            set slew [root_pair_slew $root $first]
            puts [format "root delay %-34s first %-28s latest register %.3f ns, slew %.3f ns" \
                $master $first_master $latest $slew]
            if {$slew > $::root_slew_limit} {
                continue
            }
            if {abs($latest - $aim) < $best_error} {
                set best_error [expr {abs($latest - $aim)}]
                set best [list $master $first_master $latest]
            }
        }
    }
    if {$best eq ""} {
        fail "no root delay pair keeps the trunk's first slews within $::root_slew_limit ns"
    }
    $root swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    $first swapMaster [[ord::get_db] findMaster [lindex $best 1]]

    # both may move where their new size needs room
    foreach cell [list $root $first] {
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
    }
    return $best
}

# Repairs can move a load of an input port ahead of its port buffer (the
# reset's two synchronizer flops in one trial of release 1.4), which leaves
# the port driving logic unbuffered. Such loads get a buffer of their own.
proc keep_port_buffers {} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
            continue
        }
        set loose {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![regexp {__(clk)?(buf|inv|dly|bufbuf|bufinv)} [[$inst getMaster] getName]]} {
                lappend loose [get_pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]]
            }
        }
        if {[llength $loose] > 0} {
            set name port_buffer_[string map {[ _ ] _} [$bterm getName]]
            insert_buffer -buffer_cell $::port_buffer_cell -load_pins $loose -buffer_name $name -net_name $name
            puts "[$bterm getName]: [llength $loose] loads behind a buffer of their own"
        }
    }
}
set port_buffer_cell sky130_fd_sc_hd__buf_2

# Estimates by the kit's extraction rules, max or min RC. Placement
# estimates until global routes exist.
set estimate_from placement
proc use_rc_rules {side} {
    set_extraction_rules_file -flow $::env(RC_RULES_[string toupper $side])
    estimate_parasitics -$::estimate_from
}

# worst slack per group: setup at the slow corner under max RC, hold at
# the fast one under min RC
proc report_slack {name} {
    set report [open [file join $::reports ${name}_timing.txt] w]
    puts $report [format "%-6s %-14s %-14s %10s" check corner group "WNS (ns)"]
    set scenes [list max max $::slow_corner min min $::fast_corner]
    if {"shift_$::fast_corner" in [lmap scene [sta::scenes] {$scene name}]} {
        lappend scenes min min shift_$::fast_corner
    }
    foreach {side delay corner} $scenes {
        use_rc_rules $side
        set check [expr {$delay eq "max" ? "setup" : "hold"}]
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack -corner $corner] {
            set line [format "%-6s %-14s %-14s %10.3f" $check $corner [$path path_group] [expr {[$path slack] * 1e9}]]
            puts $report $line
            puts "$name: $line"
        }
        set tns [total_negative_slack -$delay -corner $corner]
        puts $report [format "%-6s %-14s %-14s %10.3f" $check $corner TNS $tns]
        puts "$name: $check TNS $tns"
    }
    close $report
    report_checks -path_delay max -corner $::slow_corner -group_path_count 3 -fields {slew cap fanout} \
        -digits 3 > [file join $::reports ${name}_paths.txt]
    use_rc_rules min
    report_checks -path_delay min -corner $::fast_corner -group_path_count 3 -digits 3 \
        >> [file join $::reports ${name}_paths.txt]
}

proc pad_npc_cells {} {
    foreach {master sides} $::npc_padding {
        set_placement_padding -masters $master {*}$sides
    }
}

# detailed route on the signal layers; returns the router's violation count
proc route_in_detail {drc_report} {
    utl::teeStringBegin
    detailed_route -bottom_routing_layer $::bottom_signal_layer -top_routing_layer $::top_signal_layer \
        -output_drc $drc_report -verbose 1
    set log [utl::teeStringEnd]
    set violations ""
    foreach line [split $log \n] {
        regexp {Number of violations = (\d+)} $line -> violations
    }
    if {$violations eq ""} {
        fail "no violation count in the router's log"
    }
    return $violations
}

proc check_legal {} {
    utl::teeStringBegin
    check_placement -verbose
    set log [utl::teeStringEnd]
    if {[regexp {ERROR|violat} $log]} {
        fail "placement is not legal"
    }
}

proc save_stage {name} {
    write_db [file join $::results $name.odb]
}

proc fail {message} {
    puts stderr "FLOW ERROR: $message"
    exit 1
}

proc microns {value} {
    return [expr {double($value) / [ord::microns_to_dbu 1]}]
}

proc dbu {value} {
    return [ord::microns_to_dbu $value]
}
