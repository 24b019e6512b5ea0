# A false path to a register that the netlist does not have.
source constraints/func.sdc
set_false_path -hold -to [get_cells {u_moment.no_such_q_reg}]
