First placement of the full RTL set
===================================

This run took the full RTL set at OVERSAMPLE = 4 through synthesis, floorplan, power grid, global placement with
scan stitching, repair_design and detailed placement (flow commit b3f17fc, RTL from the working tree, hash
b1ef94e866 in the run table). Timing is func mode, setup at the slow corner and hold at the fast one, with ideal
clocks and parasitics estimated from the placement.

Unconstrained chain inputs
--------------------------

The CI check on the globally placed database of the run before it stopped on check_setup in func mode::

    check_design: check_setup: Warning: There are 9 unconstrained endpoints.
    check_design: check_setup:   u_accum.read_data_q[122]_reg/SCD
    check_design: check_setup:   u_whiten.sum_i_q[85]_reg/SCD
    ...

These were the first flops of the nine chains. The functional constraints then carried a false path from
``scan_in``, which leaves the chain input of each first flop with no timed path. Without it, the 10 ns shift budget
of ``scan_in`` against the 8.51 ns ``clk`` gives a negative slack that means nothing, since no flop takes its chain
input while ``scan_en`` is low. The func constraints now hold ``scan_in`` low by case analysis, as they already did
``scan_en`` and ``test_mode``, and keep the false path only to ``scan_out``. The check passed in both modes after
that, on this run too.

Figures
-------

==================================  =====================================
Item                                Value
==================================  =====================================
cells after synthesis               114,863 with buffers, 56,212 without
cell area after synthesis           1,724,095 um2 with buffers, 826,334 um2 without
flops (all scan)                    4,868
macros                              5, 750,512 um2
die                                 2457.1 x 1243.6 um
core                                2437.0 x 1220.9 um, 53.0% at the start
design area after placement         1,615,562 um2, 54%
setup WNS / TNS (slow, func)        -0.029 ns / -0.064 ns
hold WNS / TNS (fast, func)         -0.177 ns / -12.308 ns, before any hold repair
scan chains                         8 on ``clk`` (533 or 529 flops), 1 on ``hclk`` (608)
==================================  =====================================

Worst path of each unit, from the placed timing:

=============  =========  ==========  ===============================================================================
Unit           Slack ns   Arrival ns  Path
=============  =========  ==========  ===============================================================================
whitening      1.498      6.351       ``u_aligner.sample_i_copy_q[21]_reg`` to ``u_whiten.product_i_q[55]_reg``
lag product    0.982      6.922       ``u_lag.p_q_q[7]_reg`` to ``u_lag.product_qq_q[31]_reg``
accumulate     0.901      6.999       ``u_acc_short`` ``A_DOUT[15]`` to ``u_accum.read_data_q[79]_reg``
CORDIC         -0.029     7.889       ``u_cordic.direction_q[87]_reg`` to ``u_cordic.x_q[270]_reg``
=============  =========  ==========  ===============================================================================

The spread is 1.527 ns, just over the 1.5 ns that applies after routing, with the CORDIC slowest and the whitening
fastest. Stage run times on 8 threads were 99 s for synthesis, 6 s for the floorplan, 3 s for the grid, 268 s for
global placement and 65 s for placement repair.

Not checked here: the clock tree, routing, and every sign-off check; hold is left to the repair after the tree.
