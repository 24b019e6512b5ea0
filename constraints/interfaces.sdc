# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk hclk}]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set compute_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# SAMPLE INPUT
set sample_inputs [get_ports {smp_valid smp_i[*] smp_q[*] smp_pulse_start smp_interval smp_dwell_end}]
set_input_delay {*}$compute_edge -max 3.0 $sample_inputs
set_input_delay {*}$compute_edge -min 0.0 $sample_inputs

# MOMENT OUTPUT
set moment_outputs [get_ports {mom_valid mom_power[*] mom_velocity[*] mom_lag_short[*] mom_lag_long[*]}]
set_output_delay {*}$compute_edge -max 3.4 $moment_outputs
set_output_delay {*}$compute_edge -min 0.0 $moment_outputs

# AHB-LITE SLAVE
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready}]
set_input_delay {*}$fabric_edge -max 11.0 $bus_inputs
set_input_delay {*}$fabric_edge -min 0.0 $bus_inputs
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$fabric_edge -max 11.0 $bus_outputs
set_output_delay {*}$fabric_edge -min 0.0 $bus_outputs

# SCAN CHAINS
set compute_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set compute_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$compute_edge -max 10.0 $compute_scan_inputs
set_input_delay {*}$compute_edge -min 0.0 $compute_scan_inputs
set_output_delay {*}$compute_edge -max 10.0 $compute_scan_outputs
set_output_delay {*}$compute_edge -min 0.0 $compute_scan_outputs
set_input_delay {*}$fabric_edge -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric_edge -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric_edge -min 0.0 [get_ports {scan_out[8]}]

# COMPUTE RESET
# rst_n is asynchronous and is released through the reset synchronizer, so it has no clock edge to be timed against.
# Its delay to the synchronizer (and in shift mode through the bypass to every compute flop) is bounded instead.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous reset has no hold relation to either clock, so its removal check is dropped.
set_false_path -hold -from [get_ports rst_n]

# CONFIGURATION TRANSFER INTO CLK
# The request is sampled by a two-flop synchronizer, and the hold registers are copied into a shadow bank only under
# the synchronized request, after they have been stable for two clk cycles. Only the wire delay of the crossing is
# bounded, within one clk period, and its hold check is dropped.
set fabric_launch [get_cells {u_config_sync.req_q_reg u_config_sync.hold_*_reg}]
set compute_capture [get_cells {u_config_sync.u_req_sync.stage1_q*_reg u_config_sync.g_bank*_reg}]
set_max_delay 8.0 -ignore_clock_latency -from $fabric_launch -to $compute_capture
set_false_path -hold -from $fabric_launch -to $compute_capture

# STATUS AND ACKNOWLEDGE INTO HCLK
# Acknowledge, busy and the status levels are each sampled by a two-flop synchronizer on hclk.
# Only the wire delay of the crossing is bounded, within one clk period, and its hold check is dropped.
set compute_launch [get_cells {u_config_sync.ack_q_reg u_config_sync.busy_q_reg u_config_sync.live_bank_q_reg u_config_sync.pulse_err_q_reg u_config_sync.dwell_err_q_reg}]
set fabric_capture [get_cells {u_config_sync.u_ack_sync.stage1_q*_reg u_config_sync.u_busy_sync.stage1_q*_reg u_config_sync.u_status_sync.stage1_q*_reg}]
set_max_delay 8.0 -ignore_clock_latency -from $compute_launch -to $fabric_capture
set_false_path -hold -from $compute_launch -to $fabric_capture
