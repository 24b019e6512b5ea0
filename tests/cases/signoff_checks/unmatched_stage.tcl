# A CORDIC stage beyond the seventh, which the RTL does not have.
lappend stages cordic "stage 8 (g_stage[7])" registers {u_moment.u_cordic.x_q[272:305] u_moment.u_cordic.z_q[160:179]}
