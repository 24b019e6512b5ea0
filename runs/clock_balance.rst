Clock tree balance
==================

Sign-off read a `clk` skew of 0.528 ns and a mean insertion delay of 2.282 ns at the slow corner on run `final-eco`
(`clock_skew_ns`, `clock_latency_ns`). We read its own clock arrivals at every register (the `sink` lines of its slow
func timing) and traced the early and late registers through the tree on its slow-corner parasitics.

Cause
-----

The arrivals grouped by unit at sign-off, slow corner, run `final-eco`:

==================  =========  =============  ======
unit                registers  range (ns)     mean
==================  =========  =============  ======
`u_moment`          1669       2.061 - 2.267  2.220
`u_config_sync`     398        2.174 - 2.324  2.210
`u_aligner`         243        2.177 - 2.369  2.324
`u_whiten`          496        2.180 - 2.379  2.327
`u_prev_buffer`     118        2.318 - 2.381  2.347
`u_lag`             567        2.204 - 2.473  2.357
`u_accum`           396        2.210 - 2.589  2.407
==================  =========  =============  ======

Three faults of the tree, none of them a choice of the clock plan, made the spread:

* The tree builder balances each clock gate's subtree against the free register tree with its own delay model. It put
  five `sg13g2_buf_16` delay buffers (about 0.12 ns each) ahead of the free tree's root, one too many, so the moment
  unit's subtree and the configuration banks' subtrees were about 0.15 ns early on average. The log reads
  `Path depth 12 - 13` for the free tree and `11 - 12` for the moment unit's.
* 22 branch buffers one level above the leaves drove one register each directly, beside their leaf buffers, so those
  registers were one buffer level (0.14 to 0.2 ns) early. `u_whiten.clear_q[12]_reg` on `clkbuf_6_0_0_clk_regs` is
  one of them.
* Branch nets one level above the leaves near the memories are long. `clkbuf_6_40_0_clk_regs` stands at y = 469 um
  above `u_acc_long` and drives five leaf buffers 235 um below it across 330 um (0.27 pF, 0.31 ns slew at the far
  leaf), so the accumulator's address and read registers there came 0.2 ns after the rest of their unit. The led
  memory clocks are not the cause: the memories' `A_CLK` pins hang on their own macro tree, and the read registers
  stand 0.03 to 0.14 ns after them.

The tightest path (`u_accum.keep_old_q[2]_reg` to `u_accum.acc_short_re[26]_reg`, +0.100 ns) has both registers on
the same branch, 0.036 ns apart, so the skew cost the block no setup there.

Fix
---

`flow/clock_balance.tcl` runs in the clock tree stage right after the tree is built, on placement parasitics at the
slow corner. It gives each register hung on a branch net a leaf buffer of its own, then removes whole delay buffers
ahead of the free tree while that lowers the skew over every `clk` register. The long branch nets were left as they
are, since they are what the tree builder places around the macros.

===============================  ==============  ==============
tree stage, slow, placement      before          after
===============================  ==============  ==============
skew over 3,889 registers        0.430 ns        0.203 ns
free tree                        2.342 - 2.622   2.369 - 2.510
moment unit subtree              2.192 - 2.405   2.307 - 2.405
leaf buffers added               -               22
delay buffers ahead of the tree  5               4
after the repairs                0.414 ns        0.189 ns
===============================  ==============  ==============

The setup and hold figures after the tree were +0.317 ns and +0.062 ns (func, slow and fast), against +0.313 and
+0.061 ns before, and global routing ended with no overflow, +0.235 ns setup and +0.003 ns hold (before: +0.099 and
+0.049 ns).

Routing and the ECO
-------------------

Detailed routing ended with no violation and no antenna net. On the balanced tree the routed database read -0.456 ns
of setup and -0.032 ns of hold at sign-off's corner capacitance before the ECO (-0.382 and -0.003 ns on run
`final-eco`). The ECO stage then needed two mends, each found by a run and kept in `flow/eco.tcl`:

* Its setup repair reached +0.107 ns, but four memory inputs then missed hold, and the memory hold repair put a
  0.66 ns delay cell on each. One of them, `u_acc_short`'s `A_DIN[58]`, lies on the accumulator's write, and the
  stage ended at -0.086 ns. A pin now gets the smallest delay cell that meets its hold (three `sg13g2_dlygate4sd1_1`
  and one `sd2`), and setup is repaired again; the stage ends at +0.107 ns and +0.051 ns.
* Sign-off's electrical check then read one slew miss, `u_acc_long`'s `A_DIN[48]` at 0.658 ns against 0.595 ns, on a
  long net from a `sg13g2_buf_2` that the flow had sized on nominal wires. `repair_design` found it but left it, so
  the stage now sizes up the driver of any memory input over 0.5 ns (`place6633` to `sg13g2_buf_4`, 0.344 ns).
  `repair_design` inside the incremental global route stopped on RSZ-0074, so it runs ahead of it.

Macro crossings
---------------

Run `balanced-tree` met the clock's skew and insertion targets, but not the specification's 0.25 ns within a unit:
sign-off's slow extraction read 0.264 ns in `u_accum`, 2.234 to 2.498 ns (`scripts/clock_tree.tcl`). Its latest
registers, `u_accum.read_data_q[90]`, `address_q[10..19]`, `read_q` and `write_q`, hang on
`clkbuf_leaf_227` to `231_clk_regs` in the channel between `u_acc_short` and `u_acc_long`, under
`clkbuf_6_40_0_clk_regs`, which the tree builder had placed at its branch point north of `u_acc_long`. The memories
block Metal1 to Metal4, so the router took that loaded net over the macro: 1,198 um of wire, 879 um of it on Metal5,
0.217 pF, for a half-perimeter of about 625 um, and the leaf inputs saw 0.126 ns of wire delay and a slow slew
(sign-off's slow extraction and the routed DEF of run `balanced-tree`, read here). Four of the level-6 buffers along
the same edge (`clkbuf_6_40` to `6_42`, `6_46`) sat 200 to 380 um from their loads' centroid.

The cause is the tree builder's placement of branch buffers, not the clock plan, so it is mended in
`flow/clock_balance.tcl` (`move_macro_crossings`), right after the tree is built and before the leaf and delay-chain
mends: a tree buffer most of whose loads lie across a memory from it (the straight line to them passes through the
macro) moves to those loads' centroid, with the tree builder's dummy loads (`clkload*`), so that the crossing falls
on its input net, which carries one pin, or on the wire to the fewer loads that stay behind. Buffers are taken from
the leaves upward until nothing moves. A first form moved a buffer to the centroid of all its loads; it left
`clkbuf_6_41_0_clk_regs` in place, since a dummy load beside it put the centroid inside the macro, and the branch
then read 0.315 ns in `u_accum` at global route. The kept form moves four buffers: `clkbuf_6_40`, `6_41` and `6_42`
into the channel, and `clkbuf_5_20` after them.

Each form was judged at global route with `scripts/clock_arrivals.tcl` (nominal arrivals at slow on the global
route's parasitics, memory clock pins left out), against the same reading of run `balanced-tree`'s global route:

=========================  ================  ================
global route, slow         balanced-tree     macro crossings
=========================  ================  ================
`u_accum` skew             0.216 ns          0.194 ns
`u_accum` latest           2.566 ns          2.549 ns
`clk` skew, all registers  0.247 ns          0.230 ns
overflow                   0                 0
setup / hold, func         +0.235 / +0.003   +0.213 / +0.003
=========================  ================  ================

The global route's parasitics do not show the Metal5 detour: there `clkbuf_6_40`'s registers were not the latest of
the unit, while on the routed block they were 0.24 ns after its mean. The latest registers at global route now hang
on `clkbuf_6_44_0_clk_regs`, which stands north of `u_acc_long` with three leaves beside it and two in the channel.

The move was then routed in an incremental build from the same placement (`build/flow3`, commit ce6a309: detailed
route, ECO, finish) and timed by `signoff run signoff/arcus_spp.toml --only timing` (setup +0.091 ns, hold +0.051 ns,
8 of 8 checks passed) and `make signoff-checks` on that run's extraction. Routed, it read worse on every clock
figure:

==============================  ================  ================
routed, sign-off's slow RC      balanced-tree     macro crossings
==============================  ================  ================
`u_accum` skew                  0.264 ns          0.299 ns
`clk` skew, all registers       0.310 ns          0.360 ns
`clk` insertion, latest         2.498 ns          2.539 ns
`u_accum.read_data_q[90]`       2.498 ns          2.524 ns
`u_accum.address_q[17]`         2.454 ns          2.539 ns
==============================  ================  ================

The crossing had only moved up the tree: `clknet_4_10_0_clk_regs`, which now carries it to `clkbuf_5_20` in the
channel, routed over 910 um with 519 um on Metal5, so the moved branches came no earlier, and `clkbuf_6_44`'s two
channel leaves, still fed across the macro, came 0.085 ns later (its net 1,154 um, 657 um on Metal5). The
memory blocks Metal1 to Metal4 (its LEF's obstructions), and Metal5, the only signal layer left over it, runs
horizontally (technology LEF), so a clock net that crosses the 191 um high memory from north to south has no
preferred-direction layer over it and runs long wherever in the tree the crossing falls. The move was taken out again (commit bfa813b),
and the skew within `u_accum` stays listed in `signoff/pending` with its three attempts. A fix would feed the channel
between the two lag banks from its open east and west ends, or keep its registers' tree on the channel's side of the
memories from the root down, which is a change to the floorplan or to the tree builder's clustering, not made here.

A further form handed each leaf buffer that stood across a memory from its branch buffer to the nearest branch buffer
of the same level on its own side with room under the fanout limit (`clkbuf_leaf_225`, `226` and `211`). At global
route it read worse: `u_accum` 0.236 ns, `clk` 0.249 ns and setup +0.105 ns, since the delay chain ahead of the free
tree then kept one buffer more and `clkbuf_6_40` took seven leaves. It was not kept.

Unit balance on the routed wires
--------------------------------

The three mends above changed the tree at the clock tree stage and were judged on estimated or global-route wires,
which do not show the Metal5 detour over `u_acc_long`. The fourth works where the detour is known: the ECO stage
(`flow/clock_unit_balance.tcl`, called from `flow/eco.tcl` before its timing repairs) reads every register's clock
arrival on the routed database's own extraction at the slow corner, without derate, as the specification states the
target. A unit whose registers spread over 0.23 ns (the 0.25 ns target less 0.02 ns for the difference between that
extraction and sign-off's) gets the leaf buffers of its earliest registers changed, and then those of its latest,
round by round. Each such leaf takes the cell, among `sg13g2_buf_16`, `_8`, `_4`, `_2`, `_1` and
`sg13g2_dlygate4sd1_1`, that moves the unit's registers on it past the floor (or under the ceiling) by the least, or
else as far as it can. A cell may stand only if every register under the leaf's branch net stays inside the clock's
span at the start, every register of another unit stays within 0.23 ns of its unit's earliest and latest, the
unit's own registers stay inside its present span (those still under the floor may come earlier, since they are
lifted in their turn), and no load's slew passes the worst register clock slew of the clock before the change
(0.116 ns). A unit whose spread does not come down by 5 ps gets its cells back. The rule was found in three trials
on run `balanced-tree`'s routed database, each read in a session of its own:

* Downsizing alone, one step a round, left the unit at 0.269 ns: a smaller leaf loads its branch net less, so its
  siblings, the unit's earliest among them, came earlier, and with one load a `sg13g2_buf_2` was earlier than a
  `sg13g2_buf_4`.
* Judging each cell on the leaf's own loads alone let `clkbuf_leaf_229` take a `sg13g2_buf_16`, whose input loaded
  the crossing net and made its three sibling leaves later: the unit's latest rose to 2.503 ns. The trial now reads
  every register under the branch net.
* Holding every other unit inside its present span blocked the leaves that share a branch with `u_lag`'s earliest
  registers; other units are now held to the spread limit instead.

On the routed database (run `unit-balance`, the ECO at 43a1cd1 on the same detailed route as `balanced-tree`), the
stage changed 31 leaves (33 changes): 26 `sg13g2_buf_8` to `_4`, three to `_2` (two of them back to `_4` in the next
round), one to `_16` and one single-register leaf to `sg13g2_dlygate4sd1_1`. The four leaves of the latest
registers in the channel (`clkbuf_leaf_227` to `230`, under `clkbuf_6_40`) kept their cells: no cell made them
earlier without making their siblings later. On the ECO's extraction `u_accum` went from 2.234 - 2.499 ns (0.264 ns)
to 2.262 - 2.499 ns (0.237 ns), and the ECO's timing repairs then ended as before, at +0.107 ns setup and +0.051 ns
hold, with 102 nets routed again.

Sign-off's own extraction of the result (`signoff run signoff/arcus_spp.toml --only timing`, 8 of 8 checks passed,
setup +0.074 ns, hold +0.051 ns) and `make signoff-checks` on it read:

==============================  ================  ================
routed, sign-off's slow RC      balanced-tree     unit-balance
==============================  ================  ================
`u_accum` skew                  0.264 ns          0.235 ns
`u_accum` earliest              2.234 ns          2.263 ns
`u_lag` skew                    0.149 ns          0.143 ns
`clk` skew, all registers       0.310 ns          0.309 ns
`clk` insertion, latest         2.498 ns          2.498 ns
SRAM clock skew, worst          0.219 ns          0.218 ns
unit depth spread               1.163 ns          1.164 ns
setup / hold, func              +0.075 / +0.052   +0.074 / +0.051
==============================  ================  ================

Every unit is now within the 0.25 ns target (`u_accum` 0.235 ns, the others 0.064 to 0.143 ns), and
`make signoff-checks` passes whole. The late end is still the channel between the two lag banks, fed across
`u_acc_long`; the target is met by lifting the early end, not by mending that crossing.
