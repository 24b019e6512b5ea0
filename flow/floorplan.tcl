source flow/config.tcl
source flow/libraries.tcl
set build $::env(BUILD_DIR)

# NETLIST
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $build/synth.v
link_design $design
read_sdc constraints/func.sdc
source $rc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SYNTHESIS BUFFERS
# ABC's buffer trees are taken out before the cells are counted, and repair_design rebuilds what the placed nets need.
remove_buffers

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set site_width [expr {double([$found getWidth]) / $dbu}]
        set row_height [expr {double([$found getHeight]) / $dbu}]
    }
}
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $cell_area $macro_area \
    [expr {100 * ($cell_area + $macro_area) / ($core_right - $core_left) / ($core_top - $core_bottom)}]]

# TRACKS
# The cells' pins lie on a 0.48 um grid across and a 0.42 um grid upwards, which the platform's tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# MACROS
# Each memory faces its pins to the core: R0 on the north edge, MX on the south edge. The long lag bank stands on
# the short one in R0, so both banks face one channel that holds their read registers and the adder.
set macro_width 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set memory([lindex [split [$inst getName] .] end-1]) [$inst getName]
        set macro_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set macro_height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    }
}
set centre [expr {$core_left + $core_width / 2}]
set west_x [expr {$core_left + floor(($centre - $centre_gap / 2 - $macro_width - $core_left) / $site_width) * $site_width}]
set east_x [expr {$core_left + ceil(($centre + $centre_gap / 2 - $core_left) / $site_width) * $site_width}]
set north_y [expr {$core_bottom + floor(($core_height - $macro_height) / $row_height) * $row_height}]
set south_y $core_bottom
set stacked_y [expr {$core_bottom + ceil(($macro_height + $stack_channel) / $row_height) * $row_height}]
set plan [list \
    u_prev_a    $west_x $north_y R0 \
    u_prev_b    $west_x $south_y MX \
    u_acc_power $east_x $north_y R0 \
    u_acc_short $east_x $south_y MX \
    u_acc_long  $east_x $stacked_y R0]
# Above K = 4 the third buffer memory stands on u_prev_b as the long lag bank does on the short one.
if {[info exists memory(u_prev_c)]} {
    lappend plan u_prev_c $west_x $stacked_y R0
}
if {$stacked_y + $macro_height + 2 * $macro_halo > $north_y || $west_x - $macro_halo < $core_left} {
    error "the core ([format %.1f $core_width] x [format %.1f $core_height] um) cannot hold the macro plan"
}
foreach {name x y orientation} $plan {
    place_macro -macro_name $memory($name) -location [list $x $y] -orientation $orientation -exact
    [$block findInst $memory($name)] setPlacementStatus FIRM
}
if {[llength $plan] / 4 != [array size memory]} {
    error "macros without a place in the plan: [lsort [array names memory]]"
}

# KEEP-OUTS
# A halo of placement blockage keeps cells off each macro's edges, and the canyons between the two macros of a row
# are blocked whole, since a cell placed there would be walled in on three sides.
proc block_area {x1 y1 x2 y2} {
    global block dbu
    odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
foreach {name x y orientation} $plan {
    block_area [expr {max($core_left, $x - $macro_halo)}] [expr {max($core_bottom, $y - $macro_halo)}] \
        [expr {min($core_right, $x + $macro_width + $macro_halo)}] [expr {min($core_top, $y + $macro_height + $macro_halo)}]
}
block_area [expr {$west_x + $macro_width}] $north_y $east_x $core_top
block_area [expr {$west_x + $macro_width}] $south_y $east_x [expr {$south_y + $macro_height}]

# LAG-BANK CHANNEL
# A partial blockage between the halos of the two lag banks holds the channel's cell density, so that the timing
# ECO can resize and add cells there without moving their neighbours.
set channel [odb::dbBlockage_create $block [expr {round($east_x * $dbu)}] \
    [expr {round(($south_y + $macro_height + $macro_halo) * $dbu)}] \
    [expr {round(($east_x + $macro_width) * $dbu)}] [expr {round(($stacked_y - $macro_halo) * $dbu)}]]
$channel setMaxDensity $channel_density

# ROWS
# The rows, and so the grid's Metal1 followpin rails, stop a halo short of each macro. Rows run through the macros,
# the rails crossed their Metal1, and the first full sign-off run read 252,405 LVS faults and 175,206 Metal1 spacing
# markers inside the macro outlines (run record "Second routed database").
set rows_before [llength [$block getRows]]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
puts "rows: $rows_before cut into [llength [$block getRows]] at the macros"
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach {name x y orientation} $plan {
        set macro [[$block findInst $memory($name)] getBBox]
        if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
            error "row [$row getName] still crosses $name"
        }
    }
}

# PINS
# Each group is spread evenly over its stretch of edge, in the order given, on the tracks of its layer.
proc place_edge_pins {names edge from to} {
    global die_width die_height pin_layer_horizontal pin_layer_vertical track_pitch_x track_pitch_y
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        if {$edge in {west east}} {
            set along [expr {round($position / $track_pitch_y) * $track_pitch_y}]
            set x [expr {$edge eq "west" ? 0.4 : $die_width - 0.4}]
            place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $along] -pin_size {0.8 0.2} -force_to_die_boundary
        } else {
            set along [expr {round($position / $track_pitch_x) * $track_pitch_x}]
            set y [expr {$edge eq "south" ? 0.4 : $die_height - 0.4}]
            place_pin -pin_name $name -layer $pin_layer_vertical -location [list $along $y] -pin_size {0.2 0.8} -force_to_die_boundary
        }
        set position [expr {$position + $step}]
    }
}
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set sample_pins [concat smp_valid smp_pulse_start smp_interval smp_dwell_end [bus smp_i 16] [bus smp_q 16]]
set moment_pins [concat mom_valid [bus mom_power 32] [bus mom_velocity 16] [bus mom_lag_short 16] [bus mom_lag_long 16]]
set north_pins [concat [bus scan_in 9] [bus scan_out 9] scan_en test_mode hresetn hclk hsel [bus htrans 2] hwrite \
    [bus hsize 3] [bus hburst 3] [bus hprot 4] hmastlock hready [bus haddr 12] [bus hwdata 32] [bus hrdata 32] hreadyout hresp]
set middle [expr {$die_height / 2}]
place_edge_pins $sample_pins west [expr {$middle - [llength $sample_pins] * $pin_spacing}] [expr {$middle + [llength $sample_pins] * $pin_spacing}]
place_edge_pins $moment_pins east [expr {$middle - [llength $moment_pins] * $pin_spacing}] [expr {$middle + [llength $moment_pins] * $pin_spacing}]
place_edge_pins $north_pins north [expr {$core_left + $macro_halo}] [expr {$west_x - $macro_halo}]
place_edge_pins {clk rst_n} north [expr {$west_x + $macro_width}] $east_x
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place on the edge: $unplaced"
}

# ROUTING LAYERS
set_routing_layers -signal Metal2-$top_signal_layer

write_db $build/floorplan.odb
