# Power grid

source [file join [file dirname [info script]] settings.tcl]

load_stage floorplan
set block [ord::get_db_block]

# supply nets
foreach {net type} {VDD POWER VSS GROUND} {
    if {[$block findNet $net] eq "NULL"} {
        set supply [odb::dbNet_create $block $net]
        $supply setSpecial
        $supply setSigType $type
    }
}
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The quarter turn lays each SRAM's met4 ring sides along x, two per net and
# 1.74 um wide. We put a met5 strap on each, found from the ring's shapes
# in the LEF.
set core [$block getCoreArea]
set core_y [microns [$core yMin]]
set ring_straps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $sram_master} {
        continue
    }
    # A quarter turn maps the master's x to the die's y, counted from the
    # bottom (R90, MXR90) or from the top (R270, MYR90) of the instance.
    set orient [$inst getOrient]
    if {$orient ni {R90 R270 MXR90 MYR90}} {
        fail "[$inst getName] is not turned a quarter ($orient)"
    }
    set bottom [[$inst getBBox] yMin]
    set width [$master getWidth]
    foreach {pin net} {vccd1 VDD vssd1 VSS} {
        foreach mpin [[$master findMTerm $pin] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "met4" || [$shape getDX] > [$shape getDY]} {
                    continue
                }
                set middle [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
                if {$orient in {R270 MYR90}} {
                    set middle [expr {$width - $middle}]
                }
                lappend ring_straps [list [format %.3f [microns [expr {$bottom + $middle}]]] $net]
            }
        }
    }
}
set ring_straps [lsort -unique -real -index 0 $ring_straps]
puts "pdn: [llength $ring_straps] met5 straps over SRAM rings"

# Lays VDD and VSS pairs at a regular pitch along one axis of the core,
# leaving out every pair that would overlap a keep-out span. An offset
# places the middle of a strap.
proc add_regular_pairs {layer pitch origin extent keepouts} {
    set pair_height [expr {2 * $::strap_width + $::strap_spacing}]
    set run_start {}
    set run_count 0
    for {set offset [expr {$pitch / 4}]} {$offset + $pair_height < $extent} {set offset [expr {$offset + $pitch}]} {
        set low [expr {$origin + $offset - $::strap_width - $::strap_spacing}]
        set high [expr {$origin + $offset + $pair_height + $::strap_spacing}]
        set clear 1
        foreach span $keepouts {
            if {[lindex $span 0] < $high && [lindex $span 1] > $low} {
                set clear 0
            }
        }
        if {$clear} {
            if {$run_count == 0} {
                set run_start $offset
            }
            incr run_count
        }
        if {(!$clear || $offset + $pitch + $pair_height >= $extent) && $run_count > 0} {
            add_pdn_stripe -grid core -layer $layer -width $::strap_width -spacing $::strap_spacing \
                -pitch $pitch -offset $run_start -number_of_straps $run_count
            set run_count 0
        }
    }
}

define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins

# met4: one pair in the middle of each corridor between SRAM columns, and
# sparse pairs over the strips
set core_x [microns [$core xMin]]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        set box [$inst getBBox]
        lappend columns [list [expr {[microns [$box xMin]] - $sram_halo}] [expr {[microns [$box xMax]] + $sram_halo}]]
    }
}
set columns [lsort -real -index 0 [lsort -unique $columns]]
set corridors {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    if {[lindex $right 0] > [lindex $left 1]} {
        lappend corridors [list [lindex $left 1] [lindex $right 0]]
    }
}
foreach corridor $corridors {
    set middle [expr {([lindex $corridor 0] + [lindex $corridor 1]) / 2.0}]
    set offset [expr {$middle - ($strap_width + $strap_spacing) / 2.0 - $core_x}]
    add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing $strap_spacing \
        -pitch $met4_pitch -offset $offset -number_of_straps 1
}
puts "pdn: [llength $corridors] met4 pairs in corridors"
add_regular_pairs met4 $met4_pitch $core_x [microns [$core dx]] $corridors

# met5: a strap on each SRAM ring side, and regular pairs clear of them
foreach strap $ring_straps {
    lassign $strap middle net
    add_pdn_stripe -grid core -layer met5 -width $strap_width -nets $net \
        -offset [expr {$middle - $core_y}] -pitch $met5_pitch -number_of_straps 1
}
set ring_spans {}
foreach strap $ring_straps {
    lappend ring_spans [list [lindex $strap 0] [lindex $strap 0]]
}
add_regular_pairs met5 $met5_pitch $core_y [microns [$core dy]] $ring_spans

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings join the met5 straps that lie on them
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $sram_halo $sram_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# every supply pin on its net and on the grid
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net $power_nets {
    if {[catch {check_power_grid -net $net} message]} {
        fail "power grid $net: $message"
    }
}

save_stage pdn
