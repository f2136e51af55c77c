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

# Centres of the spares of each planned kind, tie cells apart. A spare
# whose master is not the planned one counts for no kind.
proc collect_spare_points {spares} {
    array unset ::spare_points
    foreach {kind master count} [spare_plan] {
        if {$kind ne "tie"} {
            set ::spare_points($kind) {}
        }
    }
    foreach inst $spares {
        set kind $::spare_kind($inst)
        if {[info exists ::spare_points($kind)]
            && [spare_kind_of_master [[$inst getMaster] getName]] eq $kind} {
            lappend ::spare_points($kind) {*}[centre_of $inst]
        }
    }
}

# A register's distance is the largest, over the kinds, of the straight
# line from its centre to the centre of the nearest spare of that kind.
# Returns the distance in database units and the kind that sets it.
proc spare_distance {x y} {
    set worst -1
    set worst_kind ""
    foreach kind [array names ::spare_points] {
        set nearest inf
        foreach {px py} $::spare_points($kind) {
            set squared [expr {($px - $x) * ($px - $x) + ($py - $y) * ($py - $y)}]
            if {$squared < $nearest} {
                set nearest $squared
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_kind $kind
        }
    }
    return [list [expr {sqrt($worst)}] $worst_kind]
}

# Groups that hold exactly the planned cells, each of its planned master,
# and their cells' centres in complete_places(group). Returns the groups
# that do not, with what they hold.
proc find_complete_groups {spares} {
    array unset ::complete_places
    array unset held
    array unset places
    foreach inst $spares {
        set group $::spare_group($inst)
        if {$group eq ""} {
            continue
        }
        lappend held($group) "$::spare_kind($inst) [[$inst getMaster] getName]"
        lappend places($group) {*}[centre_of $inst]
    }
    set planned {}
    foreach {kind master count} [spare_plan] {
        lappend planned {*}[lrepeat $count "$kind $master"]
    }
    set planned [lsort $planned]
    set incomplete {}
    foreach group [lsort [array names held]] {
        if {[lsort $held($group)] eq $planned} {
            set ::complete_places($group) $places($group)
        } else {
            lappend incomplete "g$group ([llength $held($group)] cells)"
        }
    }
    return $incomplete
}

# Distances in database units from a point to the complete groups, nearest
# first, a group's distance being that of its farthest cell. Groups are
# looked for within a ring of bins around the point, and everywhere when
# that ring holds fewer than two.
proc group_distances {x y} {
    if {![info exists ::group_bin]} {
        set ::group_bin [expr {100 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
        array unset ::groups_near
        foreach group [array names ::complete_places] {
            set xs [lmap {px py} $::complete_places($group) {set px}]
            set ys [lmap {px py} $::complete_places($group) {set py}]
            set mx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
            set my [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
            lappend ::groups_near([expr {$mx / $::group_bin}],[expr {$my / $::group_bin}]) $group
        }
    }
    set groups {}
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [expr {$x / $::group_bin + $dx}],[expr {$y / $::group_bin + $dy}]
            if {[info exists ::groups_near($key)]} {
                lappend groups {*}$::groups_near($key)
            }
        }
    }
    if {[llength $groups] < 2} {
        set groups [array names ::complete_places]
    }
    set distances {}
    foreach group $groups {
        set far 0
        foreach {px py} $::complete_places($group) {
            set far [expr {max($far, hypot($px - $x, $py - $y))}]
        }
        lappend distances $far
    }
    return [lsort -real $distances]
}

# A register's second-nearest complete group, in database units, or inf
proc second_group {x y} {
    set distances [group_distances $x $y]
    return [expr {[llength $distances] > 1 ? [lindex $distances 1] : "inf"}]
}

# A unit is the first level of a register's instance name, or the first
# two where the first is a generate block (gen_lane[0].u_lane_rx).
proc unit_of {name} {
    set levels [split [string map {\\ {}} $name] .]
    if {[llength $levels] == 1} {
        return (top)
    } elseif {[string match gen_* [lindex $levels 0]] && [llength $levels] > 2} {
        return [join [lrange $levels 0 1] .]
    }
    return [lindex $levels 0]
}

# registers whose data inputs the nets reach through logic, not through
# scan or clock pins
proc registers_reached {nets} {
    array set seen {}
    set found {}
    for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [info exists seen($net)]} {
                continue
            }
            set seen($net) 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_register $inst]} {
                    if {[[$iterm getMTerm] getName] eq "D" && ![is_spare $inst]} {
                        lappend found $inst
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

# The APB register block is the unit whose registers the APB address
# ports reach after three registers: the bridge's address register on
# pclk, its copy on core_clk and the block's own address register.
# Returns the unit and its address registers.
proc find_register_block {block} {
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[string match apb_addr* [$bterm getName]]} {
            lappend nets [$bterm getNet]
        }
    }
    # A register that holds its value reaches itself, so each stage keeps
    # only the registers that no earlier stage found.
    array set earlier {}
    set registers {}
    for {set stage 0} {$stage < 3} {incr stage} {
        set registers [lmap inst [registers_reached $nets] {
            if {[info exists earlier($inst)]} continue
            set inst
        }]
        foreach inst $registers {
            set earlier($inst) 1
        }
        set nets [lmap inst $registers {[$inst findITerm Q] getNet}]
    }
    array set count {}
    foreach inst $registers {
        incr count([unit_of [$inst getName]])
    }
    set unit ""
    foreach name [array names count] {
        if {$unit eq "" || $count($name) > $count($unit)} {
            set unit $name
        }
    }
    set address {}
    foreach inst $registers {
        if {[unit_of [$inst getName]] eq $unit} {
            lappend address $inst
        }
    }
    return [list $unit $address]
}

# first four items of a list of faults, for a verdict line
proc listed {items} {
    return [expr {[llength $items] ? ": [join [lrange $items 0 3] {, }][expr {[llength $items] > 4 ? ", ..." : ""}]" : ""}]
}
