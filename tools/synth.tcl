# gatesyn script for mstb, run by tools/flow.mk

set_thread_count $::env(NUM_CORES)

# libraries: the slow corner first, since it sets the units
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)

# Scan twins are left to the scan step, which swaps every flop by odb.
# Enable flops are barred because their scan twin costs 0.4 ns at ss.
set_dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlclkp*
}

# registers as written, same polarity, only the instantiated clock gates
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# sources from the file list
set sources {}
set includes {}
set channel [open $::env(RTL_FILELIST) r]
foreach line [split [read $channel] \n] {
    set line [string trim [regsub {(//|#).*$} $line {}]]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^\+incdir\+(.+?)\+?$} $line -> folder]} {
        lappend includes $folder
    } else {
        lappend sources $line
    }
}
close $channel
set include_options {}
foreach folder $includes {
    lappend include_options -include $folder
}
read_rtl -top $::env(DESIGN_NAME) {*}$include_options $sources

# constraints
if {[info exists ::env(SDC_READ_DIR)]} {
    read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)
} else {
    read_sdc $::env(SDC_FILE)
}

synthesize -stages $::env(SYNTH_STAGES)

report_results > $::env(REPORTS_DIR)/synth_results.txt
report_cell_usage > $::env(REPORTS_DIR)/synth_cells.txt
report_estimate > $::env(REPORTS_DIR)/synth_estimate.txt
write_register_record $::env(REPORTS_DIR)/synth_registers.tsv
write_netlist $::env(SYNTH_NETLIST)
