# Scan chains of a routed database, traced from scan_in to scan_out

source [file join [file dirname [info script]] .. flow settings.tcl]

read_views
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Repeaters on a chain: buffers, delay cells, and inverters in pairs
proc repeater_output {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__(buf_|clkbuf_|bufbuf_|dlygate|dlymetal|clkdlybuf)} $master]} {
        return [list [[$inst findITerm X] getNet] 0]
    }
    if {[regexp {^sky130_fd_sc_hd__(inv_|clkinv_|bufinv_)} $master]} {
        return [list [[$inst findITerm Y] getNet] 1]
    }
    return {}
}

# The flop whose SCD the net reaches through repeaters, or the scan output
proc next_in_chain {net out_name} {
    set queue [list [list $net 0]]
    set found {}
    for {set index 0} {$index < [llength $queue]} {incr index} {
        lassign [lindex $queue $index] current parity
        foreach bterm [$current getBTerms] {
            if {[$bterm getName] eq $out_name && $parity == 0} {
                lappend found [list out $bterm]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                if {$parity == 0} {
                    lappend found [list flop $inst]
                }
                continue
            }
            set output [repeater_output $inst]
            if {$output ne {} && [lindex $output 0] ne "NULL"} {
                lappend queue [list [lindex $output 0] [expr {$parity ^ [lindex $output 1]}]]
            }
        }
    }
    if {[llength $found] != 1} {
        fail "the chain after [$net getName] reaches [llength $found] scan inputs or outputs"
    }
    return [lindex $found 0]
}

set report [open $::env(SCAN_REPORT) w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "last flop"]
foreach {index clock} $scan_clocks {
    set net [[$block findBTerm scan_in\[$index\]] getNet]
    set count 0
    set last ""
    while 1 {
        lassign [next_in_chain $net scan_out\[$index\]] kind object
        if {$kind eq "out"} {
            break
        }
        incr count
        set last [$object getName]
        set net [[$object findITerm Q] getNet]
        if {$count > 100000} {
            fail "scan chain $index does not end"
        }
    }
    puts $report [format "%-6s %-9s %7d  %s" $index $clock $count $last]
    puts "scan report: chain $index on $clock, $count flops"
}
close $report
