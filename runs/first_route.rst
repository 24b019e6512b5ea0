First routed database
=====================

This run took the K = 3 placement (flow commit 718d733) through the clock tree, global and detailed routing, fill and
GDS, and then through a full sign-off run. Stages ran on 8 threads. Setup is judged at the slow corner and hold at both,
in func and shift, each mode in an OpenROAD session of its own.

Port budgets after the tree
---------------------------

The first trial repaired both modes in the session that built the tree, after reading the constraints a second
time. OpenSTA keeps the first reading for its timing scenes, so the port delays still counted from the ideal clock
edge, and the hold report showed every sample input 2.3 ns short::

    smp_q[6] (in)                                  0.02 data arrival time
    u_aligner.in_q_q[6]_reg/CLK ...                2.52 clock arrival
                                                  -2.31 slack (VIOLATED)

Hold repair then put delay cells on every input. The constraints are now read once per session, with the tree in
place and its parasitics estimated, and each mode is repaired in its own session. The same input then met hold with
the reference pin that the sign-off helper chose.

Memory input hold
-----------------

The SRAM macros sample their inputs about 1 ns after `A_CLK`: the Liberty hold on `A_DIN` is up to 1.2 ns at the slow
corner, and its setup is met up to 0.9 ns after the edge. With the stock hold repair, 586 delay cells went in, several
of them ahead of the accumulator's adder, which feeds both `A_DIN` and the lag sum registers::

    u_accum.read_data_q[161]_reg/Q ... hold10699/X (sg13g2_dlygate4sd3_1) 0.62 ...
    u_accum.acc_long_im[30]_reg/D                 10.68 data arrival time
                                                  -0.35 slack (VIOLATED)

Each memory input that misses hold now gets delay cells of its own at the macro pin, one per round, before the
stock repair runs. Four rounds took 238, 131 and 20 pins to zero, and the stock repair then had 118 endpoints left.

=====================  =====================  =====================
Placement to tree      stock hold repair      memory pins first
=====================  =====================  =====================
hold cells             586                    118 after 389 at pins
setup WNS (slow)       -0.351 ns              +0.133 ns
=====================  =====================  =====================
