Routing the area-recovered netlist
==================================

The run record "Area recovery" brought the cell area down at synthesis and placement. This record follows the
recovered netlist through routing, the ECO and sign-off, and gives the flow changes that routing called for. Figures
are from the runs named; the runs table holds each run's row.

Step H routed (run ``area-step-h-route``, commit 5cc2108)
--------------------------------------------------------

Global route +0.158 ns at slow, ECO on its own extraction -0.024 to +0.153 ns, hold +0.051 ns; every unit's clock
spread within 0.215 ns and the latest register at 2.480 ns. The final database held 743,378 um2 of standard cells
before fill (``scripts/cell_area.tcl`` on ``eco.odb``). ``signoff run`` in full without ``--record`` passed every check
but the record, which still held release 1.1's figures (setup +0.154 ns, hold +0.050 ns, 55.62 mW). The project's
routed sink count failed on one register, 25 sinks against 24: ``u_lag.lookup_copy_q[0]`` drove 24 cells at
synthesis, and scan stitching added the next flop's scan input. Step I (run record "Area recovery") gives the gate
tags a fourth copy of the strobe, and holds the synthesized netlist to 23 sinks.

Step I routed (run ``area-lookup-copies``, commit 0fea011 with its flow)
-----------------------------------------------------------------------

The new netlist placed a little tighter (wire 1.98 m against 1.87 m) and showed three faults of the flow, each
mended in the flow and not in the design:

* **The last setup repair at global route was a chain removal.** ``repair_setup`` removed rebuffer chains after its
  second repair without a third, and the stage ended at -0.341 ns where the repair had reached -0.082 ns. It now
  always ends on a repair (``flow/repair_chains.tcl``). The stage still loses setup after its repair, since hold
  repair and legalization follow it; the ECO mends the rest.
* **Insertion delay over 2.5 ns.** The tree builder drives some leaves from branch buffers 670 to 820 um away, and
  the latest register came to 2.516 ns on routed wires. The ECO now trims the insertion (``clock_insertion_trim`` in
  ``flow/clock_unit_balance.tcl``): while the latest register lies over 2.47 ns, the tree buffer on its clock path
  whose new size brings it earliest is resized (a delay buffer of a latency chain may also be bypassed), within the
  clock's skew of 0.30 ns, each unit's spread, the worst clock slew and the memories' clock pins.
* **Far legalization in the ECO.** The ECO's legalization moved two cells that its repair had upsized in the channel
  between the stacked lag banks 257 and 290 um, past a memory; the flow's own timing of the final database read
  -2.511 ns. The ECO now runs in passes (``flow/eco.tcl``, ``flow/backend.mk``): a resized cell that legalization
  moves more than 20 um is listed in ``eco_keep.txt`` and the next pass starts again from the routed database with
  it kept from repair. Where the repair then stops on a net whose global route misses a pin (RSZ-0074), it runs
  again without buffering.
* **A memory clock led the wrong way after routing.** ``u_acc_long``'s read registers lay 0.343 to 0.150 ns before
  its ``A_CLK`` on routed wires (0.109 ns before to 0.061 ns after at the tree stage), and the SRAM skew check failed
  at 0.307 ns. The ECO now moves such a pin one buffer up its branch, as the tree stage does.

The same netlist with these changes (run ``area-eco-passes``, flow of this record's commit)
----------------------------------------------------------------------------------------

Built in the second checkout from the step I placement (synthesis to placement shared with ``area-lookup-copies``),
from the tree stage on:

* global route -0.467 ns setup (TNS -0.929 ns) after its repairs, no overflow; detailed route 0 violations;
* ECO in four passes (11, then 6, 2 and 0 cells listed; 19 cells kept from repair in the last; the repair stopped on
  one net, ``_054216_``, with RSZ-0074 in the third and fourth passes and ran again without buffering). The
  insertion trim resized two buffers (``clkbuf_5_26_0_clk_regs`` to buf_16, ``clock_channel_211633`` to buf_8) and
  took the latest register from 2.512 to 2.460 ns; ``u_acc_long``'s clock moved up one buffer, its read registers
  from 0.297 to 0.134 ns before ``A_CLK`` to 0.001 ns before to 0.162 ns after it, on the ECO's parasitics. The ECO
  read setup +0.108 ns and hold +0.059 ns before routing its 743 nets again;
* the final database holds 741,008 um2 of standard cells before fill (``scripts/cell_area.tcl`` on ``eco.odb``),
  15.9% under release 1.1's 880,717 um2 and within the 748,600 um2 target; 0 antenna violations, 0 unrouted nets.

``signoff run ... --only slack`` on it (folder ``build/signoff-slack``) **fails**: setup -0.107 ns at slow, three
endpoints (``u_accum.keep_old_q[6]_reg`` to ``u_accum.acc_short_im[30]_reg``; the register is one that the ECO kept
from repair after legalization had moved it 249 um), and hold -0.032 ns at fast in both modes at
``u_acc_long``'s ``A_DIN[63]``, the memory whose clock the ECO had moved. The flow's own extraction of the final
database read the same hold miss (-0.038 ns) and +0.223 ns setup. The ECO times a net that it changed without its
wire until the net is routed again, so both of its figures on these paths were optimistic: the moved ``A_CLK`` pin
hangs on a longer routed net than it was timed with, and the kept register's paths were timed on the estimate.

A second ECO round, run by hand (run ``area-eco-second-round``): this commit's ``flow/eco_extract.tcl`` and
``flow/eco.tcl`` on the first round's ``eco.odb`` as their routed input, in a build folder of its own, 7 threads, then
``flow/finish.tcl``. Its extraction of the first round's result read setup -0.107 ns and hold -0.032 ns, the same as
sign-off's, and the latest register at **2.504 ns**, so the first round's 2.460 ns had also been timed on unrouted
changes and the insertion target is missed on the routed database too; the trim found no further move. In four passes
(4, 6 and 4 cells listed) it repaired to +0.122 / +0.051 ns on its own figures; ``signoff run ... --only slack`` on
the result then read hold **+0.041 ns** and setup **-0.044 ns** on one endpoint, again from
``u_accum.keep_old_q[6]_reg``, which both rounds keep from repair because legalization moves it 249 um when upsized.
The second round is not a flow stage; its figures show that one ECO round on unrouted changes is not enough here.

What this left open: a second ECO round as a flow stage, the channel between the stacked lag banks, and the latest
register under 2.5 ns on routed wires. The next section mends the first and third in the ECO and works round the
second; the channel's density at placement is still not limited.

Two ECO rounds, the trim by register, and room for resized cells (run ``area-eco-rounds``, flow of commit 606686b)
-----------------------------------------------------------------------------------------------------------------

Three causes stood behind the misses above, each found on the databases of runs ``area-eco-passes`` and
``area-eco-second-round`` with the flow's own scripts before anything was routed again:

* **The trim judged only the clock's latest register.** Two registers on separate branches lay within 1 ps of each
  other at 2.504 ns (``u_lag.p_q_q[5]`` on the register tree, ``u_accum.address_q[22]`` behind the channel's feed
  buffer), so no single resize brought the clock's latest earlier, and the trim changed nothing. It now takes the
  latest register, keeps the trial that brings that register earliest while no register ends later than the clock's
  latest, and then takes the next latest. Tried so on the second round's input, it reached 2.470 ns in nine resizes.
* **A bypass trial dropped routed parasitics.** Bypassing a delay buffer changes the pins of the chain's nets, and
  OpenSTA then times those nets without their wires; the first round read setup -0.144 ns after a trim that changed
  nothing, against -0.107 ns before it. A resize keeps the parasitics (a buffer resized and put back read the same
  arrival to the picosecond). The trim now tries a bypass only where no size fits, and reads the extraction again
  after it.
* **Legalization with every unchanged cell locked moved larger cells 20 to 290 um.** The tree buffers that the trim
  chose moved 20 to 100 um, the displacement guard kept them from the next pass, and the trim then found nothing; in
  the channel between the stacked lag banks the rows are full (the path from ``u_accum.keep_old_q[6]`` crossed five
  cells that each moved 75 to 260 um when upsized). Before legalization every new or resized cell now goes to the
  nearest free span within 20 um that takes it (``flow/eco_room.tcl``), or to a span that a neighbour gives up: a tie
  cell, or a combinational cell off the clock tree whose pins all keep 1 ns of setup and 0.2 ns of hold slack, moved
  to the nearest free span within 60 um. The trim tries only the larger sizes that find such room. Unlocking the
  neighbours within 10 or 20 um and letting the legalizer move them instead was tried on the routed database and
  moved tie cells and gates 90 to 120 um out of the channel, so it was not taken.

The ECO also runs in two rounds (``flow/backend.mk``): the second repairs the first's result on its own extraction,
since a round times the nets that it changes without their new wires, and the finishing stage reads ``eco2.odb``.

From the routed database of run ``area-eco-passes`` (the same netlist, placement, tree and routes):

* round 1, four passes (6, 4 and 1 cells listed by the guard; 10 to 19 of each pass's 17 to 24 new or resized cells
  placed in room within 20 um; in the last pass eight in room that a cell gave up, six of them tie cells): the trim resized four
  tree buffers (``clock_channel_211633`` to buf_4, three register-tree buffers to buf_16) and read the latest
  register at 2.466 ns; ``u_acc_long``'s clock moved up one buffer; the ECO read setup +0.105 ns and hold +0.051 ns
  before routing 754 nets again. 828 s;
* round 2, two passes: its extraction of round 1's result read setup -0.020 ns, hold -0.026 ns and the latest
  register at 2.489 ns (round 1 had read 2.466 ns on its unrouted changes); two more buffers to buf_16 (2.469 ns),
  repair to +0.108 / +0.053 ns, 750 nets routed again. 383 s;
* final cell area before fill 741,253 um2 (``scripts/cell_area.tcl`` on ``eco2.odb``), 47,731 cells;
* ``signoff run ... --only slack``: **setup +0.059 ns, hold +0.028 ns**, every item passed;
* ``make signoff-checks`` on that extraction: the latest ``clk`` register at **2.469 ns**, skew 0.185 ns, unit
  spreads 0.073 to 0.168 ns (u_whiten the widest), ``hclk`` 0.126 ns at 1.456 ns, SRAM skew within 0.3 ns,
  worst unit path spread 0.559 ns; ``make routed-checks``: PASS (largest sink count 22, floorplan, scan shift of all
  nine chains, four-state);
* the clock nets are driven by 193 buf_16, 917 buf_8, one buf_4, one buf_2 (the channel's west feed) and 20 clock
  gates: no delay cell stands in the tree;
* ``make views-update``: every model within 25 ps optimistic and 50 ps pessimistic of the block; committed as 95d9c28.

This database is the release candidate; the release record gives the sign-off of its rebuild.
