Second routed database
======================

The first full sign-off run (see the record "First full sign-off run") failed setup by 0.962 ns at the accumulator's
three-input add, loaded the SRAM read-data pins with up to 133 fF against 64 fF, had 14 slew misses and 141 ports
without a buffer, and one clock pin at 164 ps. The second pass kept the placement and changed the clock tree and
routing stages only (flow commit eecf3b2). It was routed and judged by sign-off's timing and layout checks, but not
by the decks, which the Metal1 rails below would fail again.

Decks of the first run
----------------------

The DRC of the first run finished after 5604 s with two rules broken, every marker inside the outline of one of the
five macros::

    fail rule/M1.b: 127013 of '5.16. M1.b: Min. Metal1 space or notch: 0.18um.' at (1622.80, 1103.99) ...
    fail rule/M1.e: 48193 of '5.16. M1.e Min. space of Metal1 lines if, at least one line is wider than 0.15 um ...'

The standard-cell rows run from one core edge to the other, under the macros, so the grid's Metal1 followpin rails
cross every macro (45 rails cross `u_acc_power` at x = 1622 um alone). They also gave LVS its 252,405 faults at the
macros' edges. The rows must be cut at the macros before the grid is built.

Changes
-------

* Every signal port gets a buffer before the tree. `scan_en`, which both modes hold constant by case analysis and so
  never repair, is buffered to the fanout limit of 8 before the constraints are read.
* A memory whose read registers are clocked on average more than 0.08 ns after its `A_CLK` gets a buffer in front of
  the pin.
* Setup is repaired with 0.3 ns in hand after the tree and 0.4 ns at global route, wires over 500 um are buffered,
  slew and capacitance keep a 20% margin, and setup repair removes no buffer, since that undid the capacitance repair
  on the read-data pins.

Results
-------

Our figures are extracted with the platform's nominal rules, sign-off's at 12% higher capacitance.

=================================  ==============  ==============
func, ns                           first pass      second pass
=================================  ==============  ==============
setup after the tree               +0.133          +0.323
setup at global route              -0.131          +0.052
setup routed, our extraction       -0.469          +0.111
setup, sign-off                    -0.962          -0.214
setup TNS, sign-off                -9.846          -0.457
hold fast, sign-off                +0.017          -0.013
SRAM clock skew, routed            0.315           0.231
electrical misses, sign-off        slew, cap, ports   cap (10 pins), ports (9)
clock pin slew, sign-off           164 ps          passed
=================================  ==============  ==============

Global routing ended with no overflow and detailed routing with 0 router markers, then 17 antenna nets, mended in
one round. Run times were 256 s for the tree and its repairs, 1157 s for global routing and 3319 s for detailed
routing, on 8 threads shared with a sign-off run.

The five setup misses left run from `u_accum.keep_old_q[3]` through the three-input add to `u_acc_short` `A_DIN`.
The hold miss is `u_acc_power` `A_DIN[29]`, where our estimate left 0.06 ns and sign-off read -0.013 ns. The read
data of `u_acc_long` still drives up to 101 fF, because its read registers stand away from the pins, and the nine
`scan_in` ports meet their first flop unbuffered, since buffer_ports passes over a port that the constraints hold
constant.

The second pass also put the three accumulator memories' `A_CLK` on one tree net of about 800 um, whose slew at
global route (0.40 ns at the slow corner, our estimate) broke the macro's 0.38 ns limit, though sign-off did not
flag it after routing. The tree builder's macro clustering
options did not split it (size 1 stopped it with ORD-2008), so the clock repair now gives a memory that shares its
clock net a driver of its own at the pin.
