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

define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing $strap_spacing \
    -pitch $met4_pitch -offset [expr {$met4_pitch / 4}]

foreach strap $ring_straps {
    lassign $strap middle net
    add_pdn_stripe -grid core -layer met5 -width $strap_width -nets $net \
        -offset [expr {$middle - $core_y}] -pitch $met5_pitch -number_of_straps 1
}

# Regular VDD and VSS pairs fill the rest, skipping any pair that would
# crowd a ring strap. An offset places the middle of a strap.
set pair_height [expr {2 * $strap_width + $strap_spacing}]
set core_height [microns [$core dy]]
set run_start {}
set run_count 0
for {set offset [expr {$met5_pitch / 4}]} {$offset + $pair_height < $core_height} {set offset [expr {$offset + $met5_pitch}]} {
    set low [expr {$core_y + $offset - $strap_width - $strap_spacing}]
    set high [expr {$core_y + $offset + $pair_height + $strap_spacing}]
    set clear 1
    foreach strap $ring_straps {
        set middle [lindex $strap 0]
        if {$middle > $low && $middle < $high} {
            set clear 0
        }
    }
    if {$clear} {
        if {$run_count == 0} {
            set run_start $offset
        }
        incr run_count
    }
    if {(!$clear || $offset + $met5_pitch + $pair_height >= $core_height) && $run_count > 0} {
        add_pdn_stripe -grid core -layer met5 -width $strap_width -spacing $strap_spacing \
            -pitch $met5_pitch -offset $run_start -number_of_straps $run_count
        set run_count 0
    }
}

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
