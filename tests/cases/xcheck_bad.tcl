# A netlist whose port0_valid register has no reset and never loads

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_views
if {[file extension $::env(CASE_INPUT)] eq ".def"} {
    read_def $::env(CASE_INPUT)
} else {
    read_db $::env(CASE_INPUT)
}
set block [ord::get_db_block]
set db [ord::get_db]

# the register behind port0_valid, through its port buffers
set net [[$block findBTerm port0_valid] getNet]
set register NULL
for {set depth 0} {$depth < 8 && $register eq "NULL"} {incr depth} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            set register $inst
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
}
if {$register eq "NULL"} {
    puts stderr "no register drives port0_valid"
    exit 1
}

# the same register remade without its reset, holding its own output
set name [$register getName]
set connections {}
foreach pin {CLK SCD SCE Q} {
    lappend connections $pin [[$register findITerm $pin] getNet]
}
set location [$register getLocation]
odb::dbInst_destroy $register
set plain [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__sdfxtp_1] $name]
foreach {pin net} $connections {
    [$plain findITerm $pin] connect $net
}
[$plain findITerm D] connect [dict get $connections Q]
$plain setLocation {*}$location
$plain setPlacementStatus PLACED
puts "xcheck_bad: $name has lost its reset"

write_verilog -remove_cells [list $tap_master] $::env(CASE_OUTPUT)
