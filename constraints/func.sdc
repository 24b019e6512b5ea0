# CLOCKS
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.2553 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# TEST CONTROLS
# Functional mode holds the shift enable and test mode low, which selects functional data at every scan flop,
# keeps the reset synchronizer in the reset path and leaves each clock gate to its own enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
# With scan_en low no flop takes its chain input, so the chain inputs are held low as well; the first flop of each
# chain would otherwise stand as an unconstrained endpoint. The scan ports are timed in shift mode.
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] interfaces.sdc]

# SCAN OUTPUTS
# scan_out only repeats the last flop of each chain, and nothing reads it in functional mode.
set_false_path -to [get_ports {scan_out[*]}]
