# Clock gates split before the tree
#
# A write staging entry's gate clocks 128 registers that follow their bits
# to the SRAM columns, and one gate at the middle of them drove a branch
# over most of the south row and the west strip. The sixteen entries'
# branches then ran side by side under the south-west SRAMs. Sourced by
# the clock tree script before the gates move to the middle of their
# registers; gate_split chooses the rule:
#   none    no gate is split
#   column  each gate whose registers feed more than one SRAM column gets a
#           copy for each further column, found by query: the SRAM inputs
#           that a register's output reaches through logic and at most
#           gate_column_stages more registers
#   span    each gate whose registers spread over more than gate_span is
#           split by location, halving the longer side of each share until
#           it fits or holds gate_share_min registers or fewer
#   feed    the span rule, for the gates whose registers feed more than
#           one SRAM column alone
# Each copy takes the gate's inputs and clocks its share; registers that
# no rule assigns stay with the gate.

proc is_register_master {master} {
    return [regexp {^sky130_fd_sc_hd__(s?e?df|dl[xr]t)} [$master getName]]
}

# SRAMs whose inputs a net reaches through logic and at most $stages
# registers, by their D inputs; memoized by net and stages
proc sram_reach {net stages} {
    set key "[$net getId],$stages"
    if {[info exists ::sram_reach_memo($key)]} {
        return $::sram_reach_memo($key)
    }
    set ::sram_reach_memo($key) {}
    if {[$net getSigType] ne "SIGNAL"} {
        return {}
    }
    set reach {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend reach [$inst getName]
            continue
        }
        if {[string match $::gate_master_pattern [$master getName]]} {
            continue
        }
        set next $stages
        if {[is_register_master $master]} {
            if {$stages == 0 || [[$iterm getMTerm] getName] ne "D"} {
                continue
            }
            set next [expr {$stages - 1}]
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend reach {*}[sram_reach [$output getNet] $next]
            }
        }
    }
    set reach [lsort -unique $reach]
    set ::sram_reach_memo($key) $reach
    return $reach
}

proc register_columns {inst} {
    set reach {}
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend reach {*}[sram_reach [$output getNet] $::gate_column_stages]
        }
    }
    return [lsort -unique $reach]
}

# shares of a gate's registers by SRAM column; the first holds those that
# stay with the gate
proc column_shares {loads} {
    array set by_columns {}
    foreach iterm $loads {
        set inst [$iterm getInst]
        set columns {}
        if {[is_register_master [$inst getMaster]]} {
            set columns [register_columns $inst]
        }
        lappend by_columns($columns) $iterm
    }
    # Registers that feed every SRAM of a narrower share, such as a bank's
    # address registers, stay with the gate, as do those that feed none.
    set keys [lsort [array names by_columns]]
    set fed {}
    set staying {}
    foreach key $keys {
        set wider 0
        foreach other $keys {
            if {[llength $other] == 0 || [llength $other] >= [llength $key]} {
                continue
            }
            set inside 1
            foreach sram $other {
                if {$sram ni $key} {
                    set inside 0
                }
            }
            set wider [expr {$wider || $inside}]
        }
        if {[llength $key] && !$wider} {
            lappend fed $key
        } else {
            lappend staying {*}$by_columns($key)
        }
    }
    if {[llength $fed] < 2} {
        return [list $loads]
    }
    set shares [list [concat $staying $by_columns([lindex $fed 0])]]
    foreach key [lrange $fed 1 end] {
        lappend shares $by_columns($key)
    }
    return $shares
}

proc register_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# shares by location: the longer side is halved at the median until each
# share spans gate_span or holds gate_share_min registers or fewer
proc span_shares {loads} {
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [register_center $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= [dbu $::gate_span] || [llength $loads] <= $::gate_share_min} {
        return [list $loads]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $loads {
        lappend keyed [list [lindex [register_center $iterm] $axis] $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr {[llength $keyed] / 2}]
    set low [lmap pair [lrange $keyed 0 [expr {$half - 1}]] {lindex $pair 1}]
    set high [lmap pair [lrange $keyed $half end] {lindex $pair 1}]
    return [concat [span_shares $low] [span_shares $high]]
}

# shares by the trunk tap nearest each register, largest first
proc tap_shares {loads} {
    array set by_tap {}
    foreach iterm $loads {
        lappend by_tap([nearest_tap {*}[register_center $iterm]]) $iterm
    }
    set groups {}
    foreach tap [array names by_tap] {
        lappend groups $by_tap($tap)
    }
    return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
}

if {$gate_split ni {none column span feed}} {
    fail "gate_split is $gate_split, not none, column, span or feed"
}
set split_gates 0
set gate_copies 0
set split_report [open [file join $reports cts_gate_split.txt] w]
puts $split_report "clock gates split before the tree, rule $gate_split"
puts $split_report [format "%-64s %5s %8s  %s" "gate or copy" regs "span um" "SRAMs fed"]
foreach gate [expr {$gate_split eq "none" ? {} : [$block getInsts]}] {
    if {![string match $gate_master_pattern [[$gate getMaster] getName]]} {
        continue
    }
    set output [$gate findITerm GCLK]
    set gated [$output getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$gated getITerms] {
        if {$iterm ne $output} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        continue
    }
    # A core_clk gate whose registers lie in more than one tap's region is
    # first split at the border, so that each copy hangs on one tap.
    set groups [list $loads]
    if {[[[$gate findITerm CLK] getNet] getName] eq $trunk_clock} {
        set groups [tap_shares $loads]
    }
    set shares {}
    foreach group $groups {
        switch $gate_split {
            column {
                lappend shares {*}[column_shares $group]
            }
            span {
                lappend shares {*}[span_shares $group]
            }
            feed {
                lappend shares {*}[expr {[llength [column_shares $group]] > 1 ? [span_shares $group] : [list $group]}]
            }
        }
    }
    if {[llength $shares] < 2} {
        continue
    }
    incr split_gates
    set index 0
    foreach share $shares {
        set xs [lmap iterm $share {lindex [register_center $iterm] 0}]
        set ys [lmap iterm $share {lindex [register_center $iterm] 1}]
        set span [microns [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]]
        set columns [lsort -unique [concat {*}[lmap iterm $share {
            expr {[is_register_master [[$iterm getInst] getMaster]] ? [register_columns [$iterm getInst]] : {}}
        }]]]
        if {$index == 0} {
            puts $split_report [format "%-64s %5d %8.1f  %s" [$gate getName] [llength $share] $span $columns]
            incr index
            continue
        }
        set name "[$gate getName]_split$index"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach term {CLK GATE SCE} {
            [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_split$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach iterm $share {
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation {*}[$gate getLocation]
        $copy setPlacementStatus PLACED
        puts $split_report [format "%-64s %5d %8.1f  %s" $name [llength $share] $span $columns]
        incr gate_copies
        incr index
    }
}
close $split_report
puts "cts: $split_gates clock gates split by rule $gate_split into $gate_copies more copies"
