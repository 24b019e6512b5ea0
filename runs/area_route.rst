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

Open, in order of cost: give the flow a second ECO round on its own routed result (run by hand above), with the
insertion trim's changes timed on estimated wires; keep the channel between the stacked lag banks below full at
placement, so that repair there (``u_accum.keep_old_q[6]``, the CORDIC's input gates) does not need to move cells,
and bring the latest register under 2.5 ns on routed wires; then route, sign off and release. Of these only the
second round has been tried, by hand.
