# Hand-off views of the routed block, one kind of view a session

source [file join [file dirname [info script]] settings.tcl]

set view $::env(VIEW)
set database $::env(VIEW_DB)

proc read_block {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    read_lef $::env(SRAM_LEF)
    read_db $::database
}

proc read_routed_constraints {sdc} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# The SRAM has only its typical view, so it stands in at every corner, as in the flow.
proc read_corner {} {
    read_liberty $::env(VIEW_CELL_LIB)
    read_liberty $::env(SRAM_LIB)
    read_block
    read_routed_constraints $::env(VIEW_SDC)
}

# the library takes the file's name, such as mstb_shift_ff_n40C_1v95
proc write_model {} {
    set library [file rootname [file tail $::env(VIEW_LIBERTY)]]
    write_timing_model -library_name $library -cell_name $::design $::env(VIEW_LIBERTY)
}

switch $view {
    abstract {
        read_block
        write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    }
    # a timing model on the sign-off run's parasitics of one corner
    model {
        read_corner
        read_spef $::env(VIEW_SPEF)
        write_model
    }
    constraints {
        # Both corners are loaded, so that each port budget names the register
        # nearest the mean clock arrival at ss and at ff alike.
        define_corners $slow_corner $fast_corner
        read_liberty -corner $slow_corner $::env(LIB_SLOW)
        read_liberty -corner $fast_corner $::env(LIB_FAST)
        foreach corner [list $slow_corner $fast_corner] {
            read_liberty -corner $corner $::env(SRAM_LIB)
        }
        read_block
        read_spef -corner $slow_corner $::env(VIEW_SPEF_SLOW)
        read_spef -corner $fast_corner $::env(VIEW_SPEF_FAST)
        read_routed_constraints $::env(VIEW_SDC)
        write_sdc $::env(VIEW_SDC_OUT)

        # write_sdc names the slow library in every set_driving_cell, which a
        # session at another corner does not load, so that name is dropped.
        set channel [open $::env(VIEW_SDC_OUT) r]
        set text [read $channel]
        close $channel
        set channel [open $::env(VIEW_SDC_OUT) w]
        puts -nonewline $channel [regsub -all { -library \S+} $text {}]
        close $channel
    }
    default {
        fail "unknown view $view"
    }
}
