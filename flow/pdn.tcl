source flow/config.tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The TopMetal1 straps are the block's supply pins, where the chip's TopMetal2 grid will land. VDD and VSS alternate
# half a pitch apart, and the pattern is centred on the core so that no strap overhangs the ends of the rails.
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]
set pattern_width [expr {$pin_strap_pitch / 2 + $pin_strap_width}]
set strap_pairs [expr {int(floor(($core_width - $pattern_width) / $pin_strap_pitch)) + 1}]
set pin_strap_offset [format %.2f [expr {($core_width - ($strap_pairs - 1) * $pin_strap_pitch - $pattern_width) / 2}]]
define_pdn_grid -name core -voltage_domains CORE -pins $pin_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $pin_strap_layer -width $pin_strap_width -pitch $pin_strap_pitch \
    -spacing [expr {$pin_strap_pitch / 2 - $pin_strap_width}] -offset $pin_strap_offset
add_pdn_connect -grid core -layers [list Metal1 $pin_strap_layer]

# MACRO GRIDS
# Each memory's supplies are upright Metal4 bars: VSS! runs the full height, while most VDD! bars cover only the band
# at the pin edge and VDDARRAY! the rest, at heights that follow the orientation. The Metal5 straps are set where all
# bars of a pin overlap, as the placed shapes show it, so every bar is crossed whatever the orientation.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    set macro_bottom [expr {double([$box yMin]) / $dbu}]
    define_pdn_grid -macro -name $name -instances $name -voltage_domains CORE -grid_over_boundary
    set power_straps {}
    foreach pin {VDD! VDDARRAY!} {
        set bottom -1e9
        set top 1e9
        foreach shape [[$inst findITerm $pin] getGeometries] {
            set rect [lindex $shape 1]
            set bottom [expr {max($bottom, double([$rect yMin]) / $dbu)}]
            set top [expr {min($top, double([$rect yMax]) / $dbu)}]
        }
        set found 0
        for {set y [expr {$bottom + $macro_strap_pitch / 4}]} {$y + $strap_width <= $top - $strap_spacing} {set y [expr {$y + $macro_strap_pitch}]} {
            lappend power_straps $y
            incr found
        }
        if {!$found} {
            error "$name: no room for a strap over $pin"
        }
    }
    set power_straps [lsort -real $power_straps]
    set ground_straps {}
    foreach lower [lrange $power_straps 0 end-1] upper [lrange $power_straps 1 end] {
        if {$upper - $lower >= 2 * ($strap_width + $strap_spacing)} {
            lappend ground_straps [expr {($lower + $upper) / 2}]
        }
    }
    foreach net {VDD VSS} straps [list $power_straps $ground_straps] {
        foreach y $straps {
            set offset [format %.2f [expr {round(($y - $macro_bottom) / $track_pitch_y) * $track_pitch_y}]]
            add_pdn_stripe -grid $name -layer $strap_layer -width $strap_width -offset $offset \
                -pitch $macro_strap_pitch -number_of_straps 1 -nets $net
        }
    }
    add_pdn_connect -grid $name -layers [list Metal4 $strap_layer]
    add_pdn_connect -grid $name -layers [list $strap_layer $pin_strap_layer]
}

pdngen
write_db $build/pdn.odb
