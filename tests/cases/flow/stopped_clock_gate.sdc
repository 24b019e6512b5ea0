# The moment unit's clock gate passes no clock, so every register behind it is unclocked.
source constraints/func.sdc
set_disable_timing -from CLK -to GCLK [get_cells {u_moment.u_clock_gate.u_cell}]
