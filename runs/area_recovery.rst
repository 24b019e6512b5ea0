Area recovery
=============

Release 1.1 (commit ea870d4) met every target, but its netlist held 54,883 cells and 785,346 um2 of standard cells at
synthesis (`cell_area_without_buffers_um2`), against the requirements' estimate of about 32,000 cells. The chip carries
two instances, so we set out to take at least 15% off, at synthesis (at most 667,500 um2) and on the final database
before fill (release 1.1: 880,717 um2, run `final-eco` less the five macros, so at most 748,600 um2).

Where the area was
------------------

`scripts/area_by_unit.tcl` repeats the flow's synthesis with the hierarchy kept, each multiplier moved into a module
of its own and the adders grouped by the register stage that they feed, and ABC run on each module. Cutting the
design into modules costs cross-module optimization, so its total reads 11.9% above the flat flow at release 1.1
(878,836 against 785,346 um2) and 3.9% above it at release 2.0. The shares are what we used to choose the measures.

==========================  ==================  ==========  =========  ==========  =========
Unit                        Kind                1.1 (um2)   1.1 share  2.0 (um2)   2.0 share
==========================  ==================  ==========  =========  ==========  =========
moment                      CORDIC adders       147,632     16.8%      82,236      12.5%
moment                      multipliers (4)     95,709      10.9%      57,677      8.8%
moment                      flops, CORDIC too   108,528     12.3%      108,528     16.5%
moment                      other adders        16,629      1.9%       9,763       1.5%
moment                      rest                25,822      2.9%       24,915      3.8%
lag                         multipliers (6)     104,316     11.9%      68,481      10.4%
lag                         adders              25,735      2.9%       13,697      2.1%
lag                         flops and rest      38,979      4.4%       38,937      5.9%
whitening                   multipliers (6)     82,566      9.4%       57,874      8.8%
whitening                   adders              35,148      4.0%       19,770      3.0%
whitening                   flops and rest      39,207      4.5%       37,177      5.7%
accumulator                 adders              34,679      3.9%       17,435      2.7%
accumulator                 flops and rest      34,370      3.9%       32,262      4.9%
configuration, registers    all                 60,362      6.9%       58,928      9.0%
aligner, previous, reset    all                 29,152      3.3%       28,532      4.3%
total                                           878,836                656,210
flat flow                                       785,346                631,557
==========================  ==================  ==========  =========  ==========  =========

Flops are 4,370 in both (4,329 in the flat flow), 760 of them replicated bits, and hold 277,500 um2. Every other
saving had to come from the adders and the multipliers, which held 62% of the total and 90% of the logic outside the
flops. Every adder,
including the final adders of the Booth multipliers, was mapped as a Kogge-Stone tree, and ABC then sized each gate for
speed, although the stages had 0.7 to 4 ns of setup slack at slow.

Measures
--------

Each measure was judged at synthesis and at placement (setup at slow with scan flops, clock gates, 5% OCV and 3%
uncertainty, the clock ideal). The candidates that stayed within about 5% of the period were taken on through the
clock tree and its setup repair.

=====  ===================================================  ==========  ======  ===========  ==========  =========
Step   Synthesis                                            Cell area   Cells   Die (um2)    Placement   Estimate
                                                            (um2)                            setup (ns)  (mW)
=====  ===================================================  ==========  ======  ===========  ==========  =========
1.1    Kogge-Stone adders, ABC ``map -B 0.9`` and sizing    785,346     54,883  2,977,539    +0.156      391
A      Brent-Kung adders everywhere                         672,181     42,265  2,760,835    -0.206      408
B      A, and ABC ``map -a``                                631,457     37,895  2,682,968    -0.254      393
C      A, and ABC ``&nf``                                   603,915     33,337  2,630,272    -0.552      403
D      C, Kogge-Stone in the CORDIC and the accumulator     618,494     35,221  2,658,103    -1.305      382
E      C, Sklansky in the CORDIC and the accumulator        604,884     33,696  2,631,932    -0.642      405
F      B, Sklansky in the CORDIC and the accumulator        631,557     38,508  2,682,968    -0.239      338
G      F, with the accumulator's mask copies derived again  642,836     38,619  2,704,574    -0.718      -
H      G, Sklansky in the lag and moment units too          643,437     39,202  2,705,695    -0.227      -
I      H, the lag unit's lookup strobe in four copies       639,948     39,144  2,698,967    -0.126      -
=====  ===================================================  ==========  ======  ===========  ==========  =========

The estimate is OpenSTA's vectorless power at placement (typical corner, 0.1 toggle rate at the inputs). It only
ranks the steps; the workload power at sign-off is given below.

* The Brent-Kung map (Yosys's own) cut 14% on its own. Its worst paths were the moment unit's weight products and the
  CORDIC's direction bits.
* ABC's ``&nf`` mapper took another 4% but lost 0.3 ns at placement in the CORDIC and the accumulator, and a denser
  prefix tree in those two units (D, E) did not bring it back. Kogge-Stone made the CORDIC's placement worse (-1.3 ns).
* Step F keeps ABC's ``map -a`` and gives the CORDIC and the accumulator Sklansky trees, which cost almost no area
  against Brent-Kung. Its placement read -0.239 ns, within 3% of the period.
* Step B was taken through the clock tree. Its setup repair at the tree stage then stopped at -0.357 ns on one CORDIC
  path, where `repair_timing` had strung 23 `rebuffer` cells (sg13g2_buf_1) in series on a 20 um net::

      [WARNING RSZ-0062] Unable to repair all setup violations.
      ...  rebuffer12936/X ... rebuffer12901/X   (23 cells, 2.6 ns)

  With the chain removed the same database read +0.115 ns. `flow/repair_chains.tcl` now removes every chain of three
  or more rebuffer cells after each setup repair at the tree and global-route stages and repairs again, for at most
  two rounds and always ending on a repair, so that the repair only upsizes what needs it.

Replicated registers
--------------------

The replicated registers are counted in the RTL, each copy steering a fixed span of bits. ABC's area mapping changed
how many cells a copy reaches. On step F the accumulator's mask copies (`keep_old_q`, `add_short_q`, `add_long_q`, 20
operand bits each) reached up to 32 sinks through buffers, and the sink count after global placement failed::

    sink_count: 3489 main-pipeline registers, largest 32 sinks at u_accum.keep_old_q[7]_reg, limit 24
    sink_count: FAIL (9 registers over the limit)

The span was derived again. At 13 bits a copy the largest read 26, at 10 bits 20, so `MASK_SPAN` in
`rtl/spp_accum.sv` is now 10 (18 more flops). No other copy changed: the largest elsewhere is 20 (`u_lag.y_q_q`).
Copies with room to spare were left as they are, since the whitening and moment units' load and clear copies hold
about 90 flops (5,700 um2, under 1% of the cell area) and the CORDIC's direction copies start its critical path.

Step H was routed and signed off in full without recording (run `area-step-h-route`): every check passed but the
record, which still held release 1.1's figures. The project's routed sink count then failed on one register::

    sink_count: 3508 main-pipeline registers, largest 25 sinks at u_lag.lookup_copy_q[0]_reg, limit 24

Its 24 loads at synthesis were the first accumulator macro's address and read registers and the four gate tags, and
scan stitching added the next flop's scan input. Step I gives the gate tags a fourth copy of the strobe, and the
synthesized netlist is now held to 23 sinks (`SYNTH_SINK_LIMIT` in the `Makefile`), one under the routed limit, since
every register but a chain's last gets a scan link. The largest count at synthesis is 21.

Resource sharing in the moment unit was not needed.

Result
------

Step G moved the worst path into the lag unit's gate sum (`u_lag.round_im_q[0]_reg` to `partial_im_q[25]_reg`,
-0.718 ns at placement, -0.684 ns after the tree's repair), two Brent-Kung adders in series, and the moment unit's
scale products read -0.41 ns. Step H gives those two units Sklansky trees too, which made ABC's mapping of the lag
unit's load strobe reach 25 sinks from one copy (`u_whiten.vector_load_copy_q`). The strobe now has two copies, one
for the lag unit's tag registers and one for its serializer (largest sink count 24, `u_lag.lookup_copy_q[0]`).

==============================  ==================  =========================  ==========
Figure                          Release 1.1         Release 2.0 (step I)       Target
==============================  ==================  =========================  ==========
cell area at synthesis          785,346 um2         639,948 um2 (-18%)         667,500
cells at synthesis              54,883              39,144                     -
die at 53%                      2,977,539 um2       2,698,967 um2 (-9%)        2,750,000
final cell area before fill     880,717 um2         741,253 um2 (-16%)         748,600
setup at slow, hold at fast     +0.074 / +0.051 ns  +0.059 / +0.028 ns         0
power at typical, workload      58.95 mW            55.99 mW                   58.95
==============================  ==================  =========================  ==========

The release 2.0 figures are those of run ``release-2.0`` (sign-off) and of run ``area-eco-rounds``, whose final DEF
and netlist it equals (``scripts/cell_area.tcl`` on ``eco2.odb``); step H's routed database read 743,378 um2 (run
``area-step-h-route``) and run ``area-eco-passes`` 741,008 um2. All meet the target, so the saving holds after repair.
Step I's routing and the flow changes that it called for are in the run record "Routing the area-recovered netlist",
and the release in the releases record. The hierarchical
report's stages within the CORDIC are one group, since its x, y and z registers are single arrays across all stages,
and its figures are per module and not those of the flat netlist.
