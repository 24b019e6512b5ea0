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
global_placement -density $place_density -routability_driven -timing_driven

# SCAN CHAINS
source flow/scan.tcl

# TIE CELLS
# Each tie cell is copied next to its loads, since one tie net across the core would be a long, slow net.
foreach tie [list $tie_low $tie_high] {
    set library [get_name [get_property [lindex [get_lib_cells [lindex $tie 0]] 0] library]]
    repair_tie_fanout -separation $tie_separation $library/[lindex $tie 0]/[lindex $tie 1]
}

# LEGALIZATION
# The ties and the timing-driven buffers land on the rows here, so that the checks after this stage see a legal
# placement.
detailed_placement

# SUPPLY PINS
# Cells added since the grid was built (ties, repair buffers) join the supply nets here.
global_connect

write_db $build/global.odb
