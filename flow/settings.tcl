# Flow settings for mstb, by stage

# every stage
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set site_name unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
set signal_layers met1-met4
set clock_layers met3-met4
set power_nets {VDD VSS}
set_thread_count $::env(NUM_CORES)

# floorplan
set target_utilization 0.46
set aspect_ratio 1.3
set core_margin 10.0
set sram_halo 8.0
set corridor_track_use 0.70
set sram_top_pitch 6.9
set sram_top_offset 0.8
set north_strip_share 0.5
set tap_distance 14
set pin_layers_horizontal met3
set pin_layers_vertical {met2 met4}

# global route, also used to size the corridors
array set layer_adjustment {met1 0.45 met2 0.35 met3 0.10 met4 0.10}

# power grid
set rail_width 0.48
set strap_width 1.6
set strap_spacing 1.8
set met4_pitch 54.28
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
set ocv_derate 0.05
set max_fanout 24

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
