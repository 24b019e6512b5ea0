Placement at OVERSAMPLE = 3
===========================

This run took the RTL at commit a3c9105, which sets OVERSAMPLE = 3 in the top level, through placement with the same
flow as the first placement (run k3-placement in the run table). Timing is func mode, setup at the slow corner and
hold at the fast one, with ideal clocks and parasitics estimated from the placement.

Per-unit paths ending at reset pins
-----------------------------------

The first report of this run gave the whitening unit a worst path that was not a data path::

    unit_paths: whitening    slack   1.425 ns  arrival   6.508 ns  u_reset_sync.stage2_q_reg/Q -> u_whiten.product_q_q[42]_reg/RESET_B

The script collected every pin of a unit's registers as endpoints, so recovery checks counted as the unit's depth.
It now ends paths only at the D pins of the unit's registers and at its memories' inputs. The whitening figure moved
from 1.425 ns to 1.460 ns of slack and the spread from 0.983 ns to 1.018 ns. The first placement's table was not
affected, since its worst whitening path already ended at a D pin.

Figures
-------

==================================  =====================================
Item                                Value
==================================  =====================================
cells after synthesis               112,184 with buffers, 54,883 without
cell area after synthesis           1,707,221 um2 with buffers, 785,346 um2 without
flops (all scan)                    4,329
die                                 2431.2 x 1224.7 um
core                                2411.0 x 1202.0 um, 53.0% at the start
design area after placement         1,565,824 um2, 54%
setup WNS / TNS (slow, func)        +0.105 ns / 0
hold WNS / TNS (fast, func)         -0.185 ns / -10.525 ns, before any hold repair
largest sink count (synthesis)      21, ``u_lag.y_i_q[53]_reg``
scan chains                         8 on ``clk`` (487 or 480 flops), 1 on ``hclk`` (440)
==================================  =====================================

=============  =========  ==========  ===============================================================================
Unit           Slack ns   Arrival ns  Path
=============  =========  ==========  ===============================================================================
whitening      1.460      6.339       ``u_aligner.coef_i_copy_q[23]_reg`` to ``u_whiten.product_i_q[54]_reg``
lag product    0.930      6.901       ``u_lag.p_i_q[25]_reg`` to ``u_lag.product_qi_q[27]_reg``
accumulate     0.874      7.018       ``u_acc_long`` ``A_DOUT[49]`` to ``u_accum.read_data_q[177]_reg``
CORDIC         0.442      7.460       ``u_cordic.x_q[62]_reg`` to ``u_cordic.direction_q[36]_reg``
=============  =========  ==========  ===============================================================================

The spread is 1.018 ns. The CI checks passed on this database in both modes (constraint names, check_setup, macros,
supplies, floorplan and scan targets), the sink count passed, and ``signoff run --early`` on the placed database
passed lock, sdc, constrained and exceptions (12 exceptions, 9,359 excepted endpoints). Stage run times on 8 threads
were 100 s for synthesis, 9 s for the floorplan, 5 s for the grid, 443 s for global placement and 67 s for placement
repair. Global placement took 268 s on the first placement with the same settings, so its time varies with the
routability iterations.

The picture ``place_layout.png`` beside this record shows this placement: cell outlines, macro keep-outs in red and
the TopMetal1 supply straps in blue.

Not checked here: the clock tree, routing, IR drop and the sign-off timing.
