# Loading and netlist tracing shared by the project's own layout reports

set passed 0
set failed 0

proc verdict {ok item detail} {
    if {$ok} {
        puts "PASS $item: $detail"
        incr ::passed
    } else {
        puts "FAIL $item: $detail"
        incr ::failed
    }
}

proc finish {} {
    puts "$::report_name: $::passed passed, $::failed failed"
    exit [expr {$::failed > 0 || $::passed == 0}]
}

# A report that can't be made fails.
proc fail_run {message} {
    verdict 0 run $message
    finish
}

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail_run "$name is not set"
        }
    }
}

proc require_file {path} {
    if {![file readable $path]} {
        fail_run "missing file $path"
    }
}

# LAYOUT_DB is a database or a DEF, and LAYOUT_STAGE says what it holds:
# placed (no clock tree), tree (clock tree built, not routed) or routed.
# With CORNER set, the timer is loaded at that corner too: CORNER_LIB is its
# cell library, and a routed design takes the SPEF of that corner from the
# sign-off command's extraction, or is extracted here with RC_RULES where
# there is none.
proc open_layout {} {
    require_env {LAYOUT_DB LAYOUT_STAGE OUT_DIR TECH_LEF SC_LEF SRAM_LEF}
    set database $::env(LAYOUT_DB)
    set stage $::env(LAYOUT_STAGE)
    if {$stage ni {placed tree routed}} {
        fail_run "LAYOUT_STAGE is $stage, not placed, tree or routed"
    }
    foreach path [list $::env(TECH_LEF) $::env(SC_LEF) $::env(SRAM_LEF) $database] {
        require_file $path
    }
    file mkdir $::env(OUT_DIR)
    set ::out_dir $::env(OUT_DIR)
    set ::stage $stage

    if {[catch {
        read_lef $::env(TECH_LEF)
        read_lef $::env(SC_LEF)
        read_lef $::env(SRAM_LEF)
        if {[file extension $database] eq ".def"} {
            read_def $database
        } else {
            read_db $database
        }
    } message]} {
        fail_run "reading $database: $message"
    }
    set ::layout_source "$stage design ([file tail $database])"
    if {![info exists ::env(CORNER)] || $::env(CORNER) eq ""} {
        return
    }

    # timer at one corner
    require_env {CORNER CORNER_LIB SRAM_LIB SDC_FILE PLATFORM_DIR}
    set ::CORNER $::env(CORNER)
    foreach path [list $::env(CORNER_LIB) $::env(SRAM_LIB) $::env(SDC_FILE)] {
        require_file $path
    }
    if {[catch {
        read_liberty $::env(CORNER_LIB)
        read_liberty $::env(SRAM_LIB)
        if {$stage ne "placed"} {
            set ::clock_tree_built 1
        }
        read_sdc $::env(SDC_FILE)
        source $::env(PLATFORM_DIR)/setRC.tcl
    } message]} {
        fail_run "loading the timer: $message"
    }
    switch $stage {
        placed {
            estimate_parasitics -placement
            append ::layout_source ", estimated parasitics, clocks ideal since no tree is built yet"
        }
        tree {
            set_propagated_clock [all_clocks]
            estimate_parasitics -placement
            append ::layout_source ", estimated parasitics, clocks propagated"
        }
        routed {
            set_propagated_clock [all_clocks]
            if {[info exists ::env(SPEF)] && [file readable $::env(SPEF)]} {
                set spef $::env(SPEF)
                set origin "the sign-off command's extraction"
            } else {
                require_env RC_RULES
                require_file $::env(RC_RULES)
                set spef [file join $::out_dir mstb_$::CORNER.spef]
                set origin "an extraction here with [file tail $::env(RC_RULES)]"
                if {[catch {
                    extract_parasitics -ext_model_file $::env(RC_RULES)
                    write_spef $spef
                } message]} {
                    fail_run "extraction: $message"
                }
            }
            if {[catch {read_spef $spef} message]} {
                fail_run "reading $spef: $message"
            }
            append ::layout_source ", parasitics from [file tail $spef] ($origin), clocks propagated"
        }
    }
}

proc is_register {inst} {
    set master [$inst getMaster]
    if {[$master findMTerm D] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
        return 0
    }
    return [expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm CLK_N] ne "NULL"}]
}

proc is_buffer {inst} {
    return [regexp {__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} [[$inst getMaster] getName]]
}

proc clock_pin_of {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK_N]
    }
    return $pin
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the clock port that reaches a register, through buffers, inverters and gates
proc clock_root {inst} {
    set net [[clock_pin_of $inst] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set through [[$driver getInst] findITerm CLK]
        if {$through eq "NULL"} {
            set through [[$driver getInst] findITerm A]
        }
        if {$through eq "NULL"} {
            return ""
        }
        set net [$through getNet]
    }
    return ""
}

# the register whose Q drives a net through buffers alone, or ""
proc register_behind {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_register $inst] && [[$driver getMTerm] getName] eq "Q"} {
            return $inst
        }
        if {![is_buffer $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# inputs that a net reaches through buffers
proc loads_behind {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return $loads
}

# register names without the synthesis suffix, and their bit
proc bus_name {name} {
    regsub {\$.*$} [string map {\\ {}} $name] {} name
    regsub {\[\d+\]$} $name {} name
    return $name
}

proc bit_index {name} {
    regsub {\$.*$} [string map {\\ {}} $name] {} name
    if {[regexp {\[(\d+)\]$} $name -> index]} {
        return $index
    }
    return 0
}

# latest rising arrival of the clock at a register's clock pin, in ns
proc clock_arrival {pin} {
    set edge [expr {[string match */CLK_N [get_full_name $pin]] ? "fall" : "rise"}]
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    return [expr {1e9 * [$path arrival]}]
}

# Gray buses by structure: a first synchronizer stage is a register whose D
# is driven, through buffers only, by a register of another clock, and whose
# Q drives the D of a second register of its own clock. The first stages of
# one launch register and one synchronizer form a bus of two bits or more.
# Fills gray_bits(launch capture) with {bit launch capture} per bit.
proc find_gray_buses {block} {
    array set clock_of {}
    set registers {}
    foreach inst [$block getInsts] {
        if {[is_register $inst]} {
            set root [clock_root $inst]
            if {$root ne ""} {
                set clock_of($inst) $root
                lappend registers $inst
            }
        }
    }
    if {[llength $registers] == 0} {
        fail_run "no clocked register found"
    }

    array set bits {}
    foreach capture $registers {
        set data [$capture findITerm D]
        if {[$data getNet] eq "NULL"} {
            continue
        }
        set launch [register_behind [$data getNet]]
        if {$launch eq "" || ![info exists clock_of($launch)] || $clock_of($launch) eq $clock_of($capture)} {
            continue
        }
        set second 0
        foreach load [loads_behind [[$capture findITerm Q] getNet]] {
            set inst [$load getInst]
            if {[[$load getMTerm] getName] eq "D" && [info exists clock_of($inst)]
                && $clock_of($inst) eq $clock_of($capture)} {
                set second 1
            }
        }
        if {$second} {
            lappend bits([list [bus_name [$launch getName]] [bus_name [$capture getName]]]) \
                [list [bit_index [$capture getName]] $launch $capture]
        }
    }

    array unset ::gray_bits
    foreach key [array names bits] {
        if {[llength $bits($key)] > 1} {
            set ::gray_bits($key) [lsort -integer -index 0 $bits($key)]
        }
    }
    return [lsort [array names ::gray_bits]]
}

source [file join [file dirname [info script]] .. flow placeable_area.tcl]

# Spare cells are known by their names: spare_gNN_tie and
# spare_gNN_<kind>_<i>, where the kind is the master without its library
# prefix and drive (nand2 for sky130_fd_sc_hd__nand2_2). Fills spare_group
# and spare_kind for each spare instance, and returns them all. A name
# that follows neither pattern gets the kind "".
proc spare_kind_of_master {master} {
    return [regsub {^sky130_fd_sc_hd__(.*)_\d+$} $master {\1}]
}

proc find_spares {block} {
    array unset ::spare_group
    array unset ::spare_kind
    set spares {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        lappend spares $inst
        set ::spare_group($inst) ""
        set ::spare_kind($inst) ""
        if {[regexp {^spare_g(\d+)_tie$} $name -> group]} {
            set ::spare_group($inst) $group
            set ::spare_kind($inst) tie
        } elseif {[regexp {^spare_g(\d+)_([a-z0-9]+)_\d+$} $name -> group kind]} {
            set ::spare_group($inst) $group
            set ::spare_kind($inst) $kind
        }
    }
    return $spares
}

proc is_spare {inst} {
    return [info exists ::spare_kind($inst)]
}

# kind, master and cells a group of each, tie cell first
proc spare_plan {} {
    set plan [list tie $::tie_master 1]
    foreach {master count} $::spare_cells {
        lappend plan [spare_kind_of_master $master] $master $count
    }
    return $plan
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centres of the spares of each planned kind, tie cells apart, into the
# global array points (spare_points unless named). A spare whose master
# is not the planned one counts for no kind.
proc collect_spare_points {spares {points spare_points}} {
    upvar #0 $points found
    array unset found
    foreach {kind master count} [spare_plan] {
        if {$kind ne "tie"} {
            set found($kind) {}
        }
    }
    foreach inst $spares {
        set kind $::spare_kind($inst)
        if {[info exists found($kind)]
            && [spare_kind_of_master [[$inst getMaster] getName]] eq $kind} {
            lappend found($kind) {*}[centre_of $inst]
        }
    }
}

# distance from a point to the nearest spare of each kind, in database
# units, inf for a kind without spares
proc spare_distances {x y {points spare_points}} {
    upvar #0 $points found
    set distances [dict create]
    foreach kind [array names found] {
        set nearest inf
        foreach {px py} $found($kind) {
            set squared [expr {($px - $x) * ($px - $x) + ($py - $y) * ($py - $y)}]
            if {$squared < $nearest} {
                set nearest $squared
            }
        }
        dict set distances $kind [expr {sqrt($nearest)}]
    }
    return $distances
}

# A register's distance is the largest, over the kinds, of the straight
# line from its centre to the centre of the nearest spare of that kind.
# Returns the distance in database units and the kind that sets it.
proc spare_distance {x y {points spare_points}} {
    set worst -1
    set worst_kind ""
    dict for {kind distance} [spare_distances $x $y $points] {
        if {$distance > $worst} {
            set worst $distance
            set worst_kind $kind
        }
    }
    return [list $worst $worst_kind]
}

# first four items of a list of faults, for a verdict line
proc listed {items} {
    return [expr {[llength $items] ? ": [join [lrange $items 0 3] {, }][expr {[llength $items] > 4 ? ", ..." : ""}]" : ""}]
}

# Gate inputs hang on the high output of their own group's tie cell and
# flop inputs on the low one, which holds each flop in reset.
proc spare_tie_net {block inst} {
    set tie [$block findInst spare_g$::spare_group($inst)_tie]
    if {$tie eq "NULL"} {
        return NULL
    }
    return [[$tie findITerm [expr {[is_register $inst] ? "LO" : "HI"}]] getNet]
}

# Free spares: every input on the tie net of the group, every output open.
# Each returns the number of pins looked at and the faults.
proc spare_inputs_off_tie {block spares} {
    set loose {}
    set inputs 0
    foreach inst $spares {
        if {$::spare_kind($inst) in {"" tie}} {
            continue
        }
        set wanted [spare_tie_net $block $inst]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr inputs
            set net [$iterm getNet]
            if {$net eq "NULL" || $net ne $wanted} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
            }
        }
    }
    return [list $inputs $loose]
}

proc spare_outputs_driving {spares} {
    set outputs 0
    set driving {}
    foreach inst $spares {
        if {$::spare_kind($inst) in {"" tie}} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            incr outputs
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend driving "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
            }
        }
    }
    return [list $outputs $driving]
}

# Spares used by a metal-only ECO. SPARE_ECO_GATES names its gate list, a
# Tcl file that sets eco_gates to {name kind {pin signal ...} output near}
# for each gate, where the signal "high" leaves a pin on the group's high
# net and near lists what the gate was placed by.
# SPARE_ECO_USED names the list of the spares that it took: a header line,
# then "gate kind spare x_um y_um joins..." for each gate. Without them
# every spare is free.
proc eco_spares_given {} {
    set given 0
    foreach name {SPARE_ECO_GATES SPARE_ECO_USED} {
        incr given [expr {[info exists ::env($name)] && $::env($name) ne ""}]
    }
    if {$given == 1} {
        fail_run "SPARE_ECO_GATES and SPARE_ECO_USED must be set together"
    }
    return [expr {$given == 2}]
}

proc read_text {path what} {
    if {[catch {
        set file [open $path]
        set text [read $file]
        close $file
    } message]} {
        fail_run "cannot read the $what: $message"
    }
    return $text
}

# Fills eco_gate(name) with {kind inputs output}, and eco_gate_order with
# the names in the order of the list. The file runs in a safe interpreter,
# so it can set variables but reach nothing else.
proc read_eco_gates {path} {
    set text [read_text $path "gate list"]
    set reader [interp create -safe]
    if {[catch {$reader eval $text; $reader eval {set eco_gates}} gates] || [catch {llength $gates}]} {
        fail_run "gate list $path sets no list eco_gates: $gates"
    }
    interp delete $reader

    set kinds {}
    foreach {kind master count} [spare_plan] {
        if {$kind ne "tie"} {
            lappend kinds $kind
        }
    }
    array unset ::eco_gate
    set ::eco_gate_order {}
    set number 0
    foreach gate $gates {
        incr number
        set fault ""
        if {[catch {llength $gate} size] || $size != 5} {
            set fault "not {name kind inputs output near}"
        } else {
            lassign $gate name kind inputs output
            if {![regexp {^\w+$} $name] || ![regexp {^\w+$} $output]} {
                set fault "name or output is no plain word"
            } elseif {$kind ni $kinds} {
                set fault "$kind is no spare kind"
            } elseif {[catch {llength $inputs} size] || $size == 0 || $size % 2} {
                set fault "inputs are not pin and signal pairs"
            } elseif {[info exists ::eco_gate($name)]} {
                set fault "gate $name is listed twice"
            }
        }
        if {$fault ne ""} {
            verdict 0 eco_spares "gate $number of [file tail $path] unparsed, $fault: $gate"
            continue
        }
        set ::eco_gate($name) [list $kind $inputs $output]
        lappend ::eco_gate_order $name
    }
    if {[llength $::eco_gate_order] == 0} {
        fail_run "no gate in the gate list $path"
    }
}

# Fills eco_used with {gate kind spare x y line} for each line of the list.
proc read_eco_used {path} {
    set text [read_text $path "used-spare list"]
    set ::eco_used {}
    set number 0
    set header 0
    set number_pattern {-?[0-9]+(?:\.[0-9]+)?}
    foreach line [split $text \n] {
        incr number
        if {[string trim $line] eq ""} {
            continue
        }
        if {!$header} {
            set header 1
            if {![regexp {^gate\s+kind\s+spare\s} $line]} {
                verdict 0 eco_spares "[file tail $path] line $number is no header (gate kind spare ...): $line"
            }
            continue
        }
        if {![regexp "^(\\w+)\\s+(\[a-z0-9\]+)\\s+(spare_g\\d+_\[a-z0-9\]+_\\d+)\\s+($number_pattern)\\s+($number_pattern)(\\s|\$)" \
            $line -> gate kind spare x y]} {
            verdict 0 eco_spares "[file tail $path] line $number unparsed: [string trim $line]"
            continue
        }
        lappend ::eco_used [list $gate $kind $spare $x $y $number]
    }
    if {!$header} {
        verdict 0 eco_spares "[file tail $path] is empty"
    }
}

# a net that a fix can read: a signal with a driver other than a tie cell
proc is_fix_net {net} {
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    set driver [driver_of $net]
    return [expr {$driver ne "NULL" && [[$driver getMTerm] getName] ni {HI LO}}]
}

proc net_name {net} {
    return [expr {$net eq "NULL" ? "nothing" : [string map {\\ {}} [$net getName]]}]
}

proc kind_counts {counts} {
    return [join [lmap {kind count} [lsort -stride 2 -index 0 $counts] {list $kind $count}] {, }]
}

# Judges the spares of the used-spare list against the gate list and the
# database, and fills spare_used(inst) with the gate of each spare found.
# The caller judges every other spare as free.
proc judge_eco_spares {block} {
    array unset ::spare_used
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

    # the list against the gate list
    set faults {}
    array set line_of {}
    array set taken {}
    foreach entry $::eco_used {
        lassign $entry gate kind spare x y number
        if {![info exists ::eco_gate($gate)]} {
            lappend faults "line $number names no gate of the gate list ($gate)"
        } elseif {[info exists line_of($gate)]} {
            lappend faults "line $number lists $gate again"
        } elseif {[info exists taken($spare)]} {
            lappend faults "line $number lists $spare again"
        } else {
            if {$kind ne [lindex $::eco_gate($gate) 0]} {
                lappend faults "line $number gives $gate as $kind, the gate list as [lindex $::eco_gate($gate) 0]"
            }
            set line_of($gate) $entry
            set taken($spare) $gate
        }
    }
    foreach gate $::eco_gate_order {
        if {![info exists line_of($gate)]} {
            lappend faults "$gate has no spare"
        }
    }
    verdict [expr {[llength $faults] == 0}] eco_spares \
        "[array size line_of] of [llength $::eco_gate_order] gates of the gate list on a spare of the used-spare list[listed $faults]"

    # listed spares in the database, and the nets that their outputs drive
    array set spare_of {}
    array set output_net {}
    array set producer {}
    foreach gate $::eco_gate_order {
        if {![info exists line_of($gate)]} {
            continue
        }
        set name [lindex $line_of($gate) 2]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            verdict 0 eco_spares "$gate: the listed spare $name is not in the database"
            continue
        }
        set spare_of($gate) $inst
        set ::spare_used($inst) $gate
        set output [lindex $::eco_gate($gate) 2]
        set producer($output) $gate
        set output_net($output) NULL
        set output_pin($gate) output
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output_net($output) [$iterm getNet]
                set output_pin($gate) [[$iterm getMTerm] getName]
            }
        }
    }

    # each used spare: its kind, place and pins
    array set signal_net {}
    set used_kinds [dict create]
    foreach gate $::eco_gate_order {
        if {![info exists spare_of($gate)]} {
            continue
        }
        set inst $spare_of($gate)
        lassign $::eco_gate($gate) kind inputs output
        lassign $line_of($gate) gate listed_kind name x y
        set master [[$inst getMaster] getName]
        dict incr used_kinds [spare_kind_of_master $master]
        set faults {}
        set pins {}
        lassign [centre_of $inst] centre_x centre_y
        if {abs($centre_x / double($dbu) - $x) > 0.01 || abs($centre_y / double($dbu) - $y) > 0.01} {
            lappend faults [format "listed at (%s, %s) um, placed at (%.2f, %.2f)" $x $y \
                [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
        }
        if {[spare_kind_of_master $master] ne $kind || $::spare_kind($inst) ne $kind} {
            lappend faults "is a $master, where the gate list has $kind"
            verdict 0 eco_spares "$gate on $name[listed $faults]"
            continue
        }

        # listed inputs on the fix's nets, the rest on the tie net
        set tie_net [spare_tie_net $block $inst]
        set wired [dict create]
        foreach {pin signal} $inputs {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
                lappend faults "no input $pin"
            } elseif {$signal ne "high"} {
                dict set wired $pin $signal
            }
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            lappend pins "$pin [net_name $net]"
            if {![dict exists $wired $pin]} {
                if {$net eq "NULL" || $net ne $tie_net} {
                    lappend faults "$pin on [net_name $net], not on the tie net [net_name $tie_net]"
                }
                continue
            }
            set signal [dict get $wired $pin]
            if {$net eq $tie_net || ![is_fix_net $net]} {
                lappend faults "$pin on [net_name $net], no signal net"
            } elseif {[info exists producer($signal)]} {
                if {$net ne $output_net($signal)} {
                    lappend faults "$pin on [net_name $net], not on the output of $producer($signal)"
                }
            } elseif {[info exists signal_net($signal)] && $signal_net($signal) ne $net} {
                lappend faults "$pin on [net_name $net], $signal on [net_name $signal_net($signal)] elsewhere"
            } else {
                set signal_net($signal) $net
            }
        }

        # output to at least one load
        set net $output_net($output)
        set loads 0
        if {$net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1}]
            foreach bterm [$net getBTerms] {
                incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
            }
        }
        if {$net eq "NULL"} {
            lappend faults "$output_pin($gate) open"
        } elseif {$loads < 1} {
            lappend faults "$output_pin($gate) on [net_name $net] drives no load"
        }
        lappend pins "$output_pin($gate) [net_name $net] ($loads [expr {$loads == 1 ? "load" : "loads"}])"
        verdict [expr {[llength $faults] == 0}] eco_spares \
            "$gate on $name[expr {[llength $faults] ? [listed $faults] : ", [join $pins {, }]"}]"
    }

    set wanted [dict create]
    foreach gate $::eco_gate_order {
        dict incr wanted [lindex $::eco_gate($gate) 0]
    }
    verdict [expr {[lsort -stride 2 -index 0 $used_kinds] eq [lsort -stride 2 -index 0 $wanted]}] eco_spares \
        "spares used by kind [kind_counts $used_kinds], the gate list has [kind_counts $wanted]"
}
