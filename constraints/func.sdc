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

source [file join [file dirname [info script]] interfaces.sdc]
