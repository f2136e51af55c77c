# Run-time copies of the SRAM views: tclsh flow/sram_views.tcl LEF LIB OUTDIR

lassign $argv lef_in lib_in out_dir
file mkdir $out_dir

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# LEF: antenna gate area on every input pin
# The kit's LEF states no antenna values, so the router's antenna repair
# would never see the long nets into the macro.
set lef_out {}
set inputs 0
foreach line [split [slurp $lef_in] \n] {
    lappend lef_out $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        lappend lef_out "      ANTENNAGATEAREA 0.06 ;"
        incr inputs
    }
}
if {$inputs == 0} {
    puts stderr "sram_views: no input pins found in $lef_in"
    exit 1
}
spill [file join $out_dir [file tail $lef_in]] [join $lef_out \n]

# Liberty: drop the 0.04 ns transition limit on address and mask buses
# No cell meets that limit at the slow corner, and repair_design stops on it.
# The SDC sets a realistic max transition on these pins instead.
set lib_out {}
set bus {}
set dropped 0
foreach line [split [slurp $lib_in] \n] {
    if {[regexp {^\s*bus\s*\(\s*(\w+)\s*\)} $line -> name]} {
        set bus $name
    }
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]
        && [regexp {^(addr0|addr1|wmask0)$} $bus]} {
        incr dropped
        continue
    }
    lappend lib_out $line
}
if {$dropped != 3} {
    puts stderr "sram_views: expected 3 address and mask limits in $lib_in, found $dropped"
    exit 1
}
spill [file join $out_dir [file tail $lib_in]] [join $lib_out \n]

puts "sram_views: $inputs input pins given an antenna area, $dropped transition limits dropped"
