# A netlist whose chain 5 skips its first flop, one shorter than the scan report says

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_views
if {[file extension $::env(CASE_INPUT)] eq ".def"} {
    read_def $::env(CASE_INPUT)
} else {
    read_db $::env(CASE_INPUT)
}
set block [ord::get_db_block]

# the scan input that a net reaches through buffers
proc scan_load {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            set output [[$iterm getInst] findITerm X]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend nets [$output getNet]
            }
        }
    }
    return NULL
}

set first [scan_load [[$block findBTerm scan_in\[5\]] getNet]]
if {$first eq "NULL"} {
    puts stderr "scan_bad: chain 5 has no first flop"
    exit 1
}
set second [scan_load [[[$first getInst] findITerm Q] getNet]]
if {$second eq "NULL"} {
    puts stderr "scan_bad: chain 5 has no second flop"
    exit 1
}
set chain_input [$first getNet]
$second disconnect
$second connect $chain_input
puts "scan_bad: [[$second getInst] getName] now takes scan_in\[5\] past [[$first getInst] getName]"

write_verilog -remove_cells [list $tap_master] $::env(CASE_OUTPUT)
