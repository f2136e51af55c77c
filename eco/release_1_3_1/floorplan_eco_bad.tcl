# Damaged copies of an ECO's database and spare lists that the spare checks must catch

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_views
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set out_dir [file dirname $::env(CASE_OUTPUT)]

# the ECO's lists as they are
set file [open $::env(SPARE_ECO_GATES)]
set gate_text [read $file]
close $file
eval $gate_text
set file [open $::env(SPARE_ECO_USED)]
set used_lines [split [string trimright [read $file]] \n]
close $file
array set spare_of {}
foreach line [lrange $used_lines 1 end] {
    lassign [regexp -all -inline {\S+} $line] gate kind spare
    set spare_of($gate) [$block findInst $spare]
}
if {[llength $eco_gates] < 7 || [array size spare_of] != [llength $eco_gates]} {
    puts stderr "case: the cases need a used-spare list of seven gates or more, one line each"
    exit 1
}
array set producer {}
foreach gate $eco_gates {
    set producer([lindex $gate 3]) [lindex $gate 0]
}

proc used {inst} {
    foreach name [array names ::spare_of] {
        if {$::spare_of($name) eq $inst} {
            return 1
        }
    }
    return 0
}
proc free_spare {kind} {
    foreach inst [$::block getInsts] {
        if {[regexp "^spare_g\\d+_${kind}_\\d+\$" [$inst getName]] && ![used $inst]} {
            return $inst
        }
    }
    puts stderr "case: no free $kind spare"
    exit 1
}

# dont_touch is lifted for each change and set again
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_kept
    }
    if {$net ne "NULL"} {
        set net_kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        $iterm connect $net
        $net setDoNotTouch $net_kept
    }
    $inst setDoNotTouch $kept
}

# Database faults, judged with the list as it is.
# A free nand2 and xor2 joined to the fix without a line in the list: the
# nand2 reads a signal of the fix and the xor2's output.
set first [lindex $eco_gates 0]
set signal_net NULL
foreach {pin signal} [lindex $first 2] {
    if {$signal ne "high" && $signal_net eq "NULL"} {
        set signal_net [[$spare_of([lindex $first 0]) findITerm $pin] getNet]
    }
}
set nand [free_spare nand2]
set xor [free_spare xor2]
set stray [odb::dbNet_create $block eco_case_stray]
rewire [$nand findITerm A] $signal_net
rewire [$nand findITerm B] $stray
rewire [$xor findITerm X] $stray
puts "case: [$nand getName] and [$xor getName] joined without a line in the list"

# a used spare's input that the fix leaves tied, opened
set opened 0
foreach gate $eco_gates {
    lassign $gate name kind inputs
    set inst $spare_of($name)
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {!$opened && [$iterm isInputSignal] && $net ne "NULL" && [string match spare_g*_high [$net getName]]} {
            rewire $iterm NULL
            puts "case: $name [[$iterm getMTerm] getName] taken off [$net getName]"
            set opened 1
        }
    }
}
if {!$opened} {
    puts stderr "case: no used spare has a tied input"
    exit 1
}

# two inputs that read gates of the fix, swapped
set swapped 0
foreach gate $eco_gates {
    lassign $gate name kind inputs
    set read {}
    foreach {pin signal} $inputs {
        if {[info exists producer($signal)]} {
            lappend read $pin
        }
    }
    if {[llength $read] >= 2} {
        lassign $read pin_a pin_b
        set inst $spare_of($name)
        set net_a [[$inst findITerm $pin_a] getNet]
        set net_b [[$inst findITerm $pin_b] getNet]
        rewire [$inst findITerm $pin_a] $net_b
        rewire [$inst findITerm $pin_b] $net_a
        puts "case: $name $pin_a and $pin_b swapped"
        set swapped 1
        break
    }
}
if {!$swapped} {
    puts stderr "case: no gate reads two others"
    exit 1
}

# the last gate's loads taken off its output
set last [lindex $eco_gates end 0]
foreach iterm [$spare_of($last) getITerms] {
    if {[$iterm isOutputSignal]} {
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} {
                rewire $load NULL
            }
        }
    }
}
puts "case: $last drives nothing"
write_db $::env(CASE_OUTPUT)

# List faults, judged on the database as it is. Gate i of the list gets
# fault i, and a spare put in a line brings its own place.
proc place_of {inst} {
    set box [$inst getBBox]
    return [list [format %.2f [microns [expr {([$box xMin] + [$box xMax]) / 2}]]] \
        [format %.2f [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]]
}
set bad [list [lindex $used_lines 0]]
set index 0
foreach line [lrange $used_lines 1 end] {
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields gate kind spare x y
    set rest [lrange $fields 5 end]
    switch $index {
        1 {
            set inst [free_spare $kind]
            set spare [$inst getName]
            lassign [place_of $inst] x y
        }
        2 {
            set inst [free_spare [expr {$kind eq "buf" ? "nand2" : "buf"}]]
            set spare [$inst getName]
            lassign [place_of $inst] x y
        }
        3 {
            set spare ""
        }
        4 {
            set spare spare_g99_${kind}_0
        }
        5 {
            set kind [expr {$kind eq "xor2" ? "nand2" : "xor2"}]
        }
        6 {
            set x [format %.2f [expr {$x + 5.0}]]
        }
    }
    lappend bad [join [list $gate $kind {*}$spare $x $y {*}$rest] " "]
    incr index
}
lappend bad "unknown_gate inv spare_g00_inv_0 1.00 1.00"
set file [open [file join $out_dir eco_spares_bad.txt] w]
puts $file [join $bad \n]
close $file

# a gate list that is no Tcl, and one with a gate of two fields
set file [open [file join $out_dir gates_unreadable.tcl] w]
puts $file [string range [string trimright $gate_text] 0 end-1]
close $file
set file [open [file join $out_dir gates_short.tcl] w]
puts $file $gate_text
puts $file "lappend eco_gates {lone_gate inv}"
close $file
