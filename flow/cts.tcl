source flow/config.tcl
source flow/libraries.tcl
source flow/memory_clock.tcl
source flow/clock_balance.tcl
source flow/clock_channel.tcl
set build $::env(BUILD_DIR)
read_db $build/place.odb
read_sdc constraints/func.sdc
source $rc_file
set_routing_layers -signal Metal2-$top_signal_layer -clock Metal2-$top_signal_layer
set_dont_use $dont_use

# PORT BUFFERS
# Every signal port gets a buffer of its own, so that the chip sees one known pin load and drive at each. The clock
# ports are left to the tree.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
move_gated_registers_out_of_channels clk
# The functional constraints hold scan_in low by case analysis, and buffer_ports passes over a constant port.
foreach port [get_ports {scan_in[*]}] {
    set index [regsub {.*\[(\d+)\]} [get_name $port] {\1}]
    insert_buffer -net [get_nets [get_name $port]] -buffer_cell sg13g2_buf_2 \
        -buffer_name scan_in_buffer_$index -net_name scan_in_net_$index
}
detailed_placement

# CLOCK TREE
# The library's fanout limit of 8 holds for clock nets too, so each leaf buffer drives at most 8 sinks and the
# trunk is buffered every 100 um.
feed_channels_from_ends clk sg13g2_buf_2
set_wire_rc -clock -layer Metal4
repair_clock_inverters
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 \
    -repair_clock_nets -apply_ndr none
balance_clock_tree clk

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

# The timing repair runs in later sessions, because the port budgets must be read with the tree in place and
# OpenSTA takes only one reading of the constraints per session.
write_db $build/cts_tree.odb
