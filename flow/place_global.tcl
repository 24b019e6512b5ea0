source flow/config.tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)
read_db $build/pdn.odb
read_sdc constraints/func.sdc
source $rc_file
set block [ord::get_db_block]

# ROUTING RESOURCES
set_routing_layers -signal Metal2-$top_signal_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL PLACEMENT
# The detailed placer keeps every cell out of a partial blockage, so the lag-bank channel's blockage from the
# floorplan is taken out once global placement has spread the cells.
global_placement -density $place_density -routability_driven -timing_driven
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
        odb::dbBlockage_destroy $blockage
    }
}

# SCAN CHAINS
source flow/scan.tcl

# TIE CELLS
# Each tie cell is copied next to its loads, since one tie net across the core would be a long, slow net. The
# revision ties and the reserved STATUS bits' ties are kept as they are, one for each bit, so that a metal change can
# move a bit's net.
set kept_ties {u_regs.u_revision.u_bit_* u_regs.u_status_reserved.g_bit*}
foreach tie [$block getInsts] {
    foreach pattern $kept_ties {
        if {[string match $pattern [$tie getName]]} {
            $tie setDoNotTouch 1
        }
    }
}
foreach tie [list $tie_low $tie_high] {
    set library [get_name [get_property [lindex [get_lib_cells [lindex $tie 0]] 0] library]]
    repair_tie_fanout -separation $tie_separation $library/[lindex $tie 0]/[lindex $tie 1]
}

# SPARE CELLS
source flow/spares.tcl

# LEGALIZATION
# The ties, the spares and the timing-driven buffers land on the rows here, so that the checks after this stage see a
# legal placement. The spares are then fixed where they stand.
detailed_placement
foreach inst [$block getInsts] {
    foreach pattern $kept_ties {
        if {[string match $pattern [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}

# A revision spare is legalized apart from its tie, in one run 15.2 um away where the specification allows 15. Each
# one is set again beside its tie's legal place, and only the cells that it then overlaps move.
for {set bit 0} {$bit < 8} {incr bit} {
    set tie [$block findInst u_regs.u_revision.u_bit_$bit]
    set location [$tie getLocation]
    [$block findInst spare_revision_$bit] setLocation [expr {[lindex $location 0] + [[$tie getMaster] getWidth]}] \
        [lindex $location 1]
}
detailed_placement
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# SUPPLY PINS
# Cells added since the grid was built (ties, repair buffers) join the supply nets here.
global_connect

write_db $build/global.odb
