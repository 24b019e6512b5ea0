First routed database
=====================

This run took the K = 3 placement (flow commit 718d733) through the clock tree, global and detailed routing, fill and
GDS at flow commit d2a1d37, and then through a full sign-off run (see the record "First full sign-off run"). Stages ran
on 8 threads. Setup is judged at the slow corner and hold at both, in func and shift, each mode in an OpenROAD
session of its own.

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
the reference pin that the sign-off command's `at_mean_arrival` procedure chose.

Memory input hold
-----------------

The SRAM macros sample their inputs about 1 ns after `A_CLK`: the Liberty hold on `A_DIN` is up to 1.2 ns at the slow
corner, and its setup is met up to 0.9 ns after the edge. With the stock hold repair, 586 delay cells went in, several
of them ahead of the accumulator's adder, which feeds both `A_DIN` and the lag sum registers::

    u_accum.read_data_q[161]_reg/Q ... hold10699/X (sg13g2_dlygate4sd3_1) 0.62 ...
    u_accum.acc_long_im[30]_reg/D                 10.68 data arrival time
                                                  -0.35 slack (VIOLATED)

Each memory input that misses hold now gets delay cells of its own at the macro pin, one per round, before the
stock repair runs. On the same placement (k3-placement) four rounds took 260, 135 and 18 pins to zero, and the stock
repair then had 120 endpoints left.

======================  ====================  ====================
On k3-placement         stock hold repair     memory pins first
======================  ====================  ====================
delay cells             586                   413 at pins, 120 more
setup WNS, func slow    -0.351 ns             +0.122 ns
======================  ====================  ====================

Stages
------

The clock tree uses clusters of 8 sinks and a buffer every 100 um, since the library's fanout limit of 8 binds clock
nets too. Its insertion delay is about 2.4 ns at the slow corner. Global routing held back 0.5 of Metal2, 0.35 of
Metal3 and 0.1 above. With the placer's 0.65 and 0.5 a trial on the same tree still had 59 overflowing gcells after
30 rounds in the channel between the two lag banks, and 0.55 and 0.4 left 2. Detailed routing ended with 0 markers
after its first pass (14,232, 4,452, 3,769, 80, 2, 2, 0 in its rounds). Antenna repair then took three rounds of
diodes and rerouting (17, 2, 0 nets), and the fill step left check_antennas clean.

================  =========  ==========================================================
Stage             Run time   Result
================  =========  ==========================================================
clock tree        31 s       tree only
repair, func      97 s       238, 131, 20 memory pins, then 118 hold cells
repair, shift     35 s       hold only
global route      642 s      0 overflow, Metal2 39.7%, Metal3 32.2% of resources
detailed route    2748 s     0 router markers, 0 antenna nets after three rounds
fill and views    22 s       final.odb, final.def, final.v, final.spef
GDS               14 s       206 cells, none empty
================  =========  ==========================================================

Timing
------

The tree and global route figures use parasitics estimated from the placement and the global route. The routed
figures are extracted with the platform's nominal rules, while sign-off extracts at the maximum RC, 12% above them.

======================  ==============  ==============  ==============  ==============
func, ns                setup slow      TNS slow        hold slow       hold fast
======================  ==============  ==============  ==============  ==============
after the tree          +0.133          0               +0.183          +0.060
global route            -0.131          -0.432          +0.192          +0.062
routed, extracted       -0.469          -2.310          +0.184          +0.010
sign-off                -0.962          -9.846          +0.489          +0.121
======================  ==============  ==============  ==============  ==============

Shift met setup by more than 2 ns at every stage and hold as func did. Every failing endpoint is on the accumulator's
lag sums, from `u_accum.keep_old_q` through the three-input add to `acc_short_im` and `acc_short_re`. Its nets were
long: the register's own output carried 0.22 pF and three buffers on the path 0.19 to 0.21 pF each, so the path lost
0.34 ns from global route to our extraction and another 0.49 ns to sign-off's.

SRAM clock skew
---------------

The skew check passed after the tree, with every read register within 0.194 ns of its `A_CLK`. Its first run on the
routed database read no extracted parasitics and reported the wires as empty. With the extraction read back it fails
at the slow corner, where one read register of `u_acc_short` is clocked 0.315 ns after the macro, against 0.3 ns::

    u_accum.u_acc_short.u_macro          slow         0.024     0.315     0.315     64
    u_prev_buffer.u_prev_b.u_macro       slow        -0.222    -0.061     0.222     32

Routing added about 0.1 ns on the register side of the accumulator macros. The clock repair now buffers a macro's
`A_CLK` where its read registers are on average more than 0.08 ns later.

Second pass
-----------

Sign-off also found SRAM read data pins loaded with up to 133 fF against 64 fF, 14 slew misses, 141 ports without a
buffer and one clock pin at 164 ps at the typical corner (a register hung on a 450 um branch net). The second pass
buffers the signal ports before the tree, buffers `scan_en` to the fanout limit, which both modes hold by case
analysis and so never repair, centres the memory clocks, repairs setup with 0.3 ns in hand after the tree and
0.4 ns at global route, buffers wires over 500 um, keeps a 20% slew and capacitance margin and never removes a buffer
in setup repair, since that undid the capacitance repair on the read data pins.

======================  ==============  ==============  ==============
func, ns                first pass      second pass     change
======================  ==============  ==============  ==============
after the tree          +0.133          +0.323          +0.190
global route            -0.131          +0.052          +0.183
global route overflow   0               0
electrical misses       9               4
======================  ==============  ==============  ==============

Not checked here: the Metal1 rails that run into the macros' pin edges (the grid's, found by sign-off's LVS), and the
clock pin slew, which the second pass does not address.
