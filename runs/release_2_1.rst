Release 2.1
===========

Release 2.1 readies the release 2.0 macro for a fix in the metal and via masks alone. It carries spare groups spread
over the core, takes the ID register's revision and the reserved STATUS bits 15:10 from kept tie cells, and leaves room
in the channel between the stacked lag banks, so that the timing ECO no longer moves neighbours to place what it
resizes. Function, ports, pin sides, latency and results are release 2.0's. The plan is in the specification (Spare
cells and metal ECO) and its review in the design review (cases M1 to M12).

Run ``spares-channel`` (commit 847adde with the flow of this record, build-21)
-----------------------------------------------------------------------------

The first run of the new flow went from synthesis to GDS in one pass once three faults of the new steps were mended:

* A register's centre was written with a bracket missing (a Tcl syntax error in ``flow/spares.tcl``).
* ``global_connect`` passes over cells that are kept from change, so every spare's supply pins stayed open and
  ``scripts/check_design.tcl`` failed on them. Each spare now joins ``VDD`` and ``VSS`` as it is made.
* The tree's channel feed stopped with ``RSZ-3006`` (``Load pin 'spare_33_flop_clk/CLK' is dont_touch. Cannot
  insert a buffer``). The spare registers' keep is now lifted while the tree is built and set again after it.

A partial blockage at 50% first emptied the channel: global placement filled it to 24%, and the detailed placer then
moved every cell out (0%), since it treats any placement blockage as hard. On release 2.0's netlist, with the blockage
taken out before legalization, figures of 70, 80, 90 and 95 gave 37%, 42%, 48% and 50% of the channel's area. The flow
uses 90 and takes the blockage out after global placement.

Spares on the placed database (``scripts/check_spares.py --stage placed``)::

    check_spares: names: ok, 64 groups (10 with an hclk register, 778 cells), 8 revision spares
    check_spares: place: ok, 4349 registers within 141.4 um of a group (u_regs.hrdata_q\[13\]_reg), cells within 24.3 um of their group's centre (spare_24_flop_clk)
    check_spares: reach: ok, lag-bank channel groups 33, 36, 48, 52; west edge 91 within 139.2 um; east edge 287 within 139.9 um; AHB-Lite and register file 237 within 141.4 um
    check_spares: share: ok, spares 9489.3 um2 of 691366.2 um2 standard cells, 1.37%

On the final database the share is 1.25% (9,489 of 760,170 um2), and every other item reads as on the placed one.
Legalization moved a group's register up to 24.3 um from its centre and one revision spare 10.4 um from its tie, so
the check allows 30 um and 15 um.

Spare registers on the tree
---------------------------

In run ``spares-channel`` the 74 spare registers were sinks of their domains' trees, as the plan first had it.
Sign-off passed every check that was run on its final database (``--only`` all but lock, design, bench, coverage,
mutants, size, drc, lvs and the project checks; folder ``build/signoff-pre``), but the workload's power at typical
read 56.86 mW against release 2.0's 55.99 mW, 1.6% more where 1% is allowed:

=========================  ============  ==================
Power, typical, workload   Release 2.0   ``spares-channel``
=========================  ============  ==================
total                      55.985 mW     56.860 mW
clock network              10.365 mW     10.788 mW
sequential cells           15.923 mW     16.355 mW
combinational cells        12.696 mW     12.716 mW
memories                   17.002 mW     17.001 mW
=========================  ============  ==================

The 0.85 mW came from the spare registers' clock pins and the tree's new branches to them, and sign-off's clock skew
figure rose from 0.185 to 0.304 ns. We tied the spare registers' clocks to their groups' low ties instead. On a copy of
the final database with the 74 clock pins moved to the ties (not a flow run), ``signoff --only
constrained,clocks,structure,slack,electrical`` passed all five checks, and ``scripts/check_design.tcl`` passed once
it leaves the spare registers' clock pins out of its unclocked list. The next run (``spares-tied``, below) builds the
tied clocks from global placement on.

Channel and ECO, before and after
---------------------------------

Release 2.0's figures are from run ``area-eco-rounds`` (the release's database), this run's from ``spares-channel``.
The channel is the box between the two lag banks' 12 um halos (784.5 x 37.9 um).

======================================================  ======================  ======================
Item                                                    Release 2.0             Release 2.1 run
======================================================  ======================  ======================
channel cell density at placement                       62.9% (1,284 cells)     50.9% (1,226 cells, 48
                                                                                spares)
setup at slow after placement, before the tree          -0.126 ns               -0.259 ns
global route overflow                                   0                       0
ECO round 1: passes, cells kept from repair             4, 11                   1, 0
ECO round 1: neighbours moved to make room              8                       0 (no longer done)
ECO round 1: new or resized cells placed within 20 um   18 of 20                3 of 11
ECO round 2: passes, cells kept from repair             2, 2                    1, 0
ECO round 2: neighbours moved to make room              2                       0
ECO round 2: new or resized cells placed within 20 um   10 of 13                0 of 2
setup, hold at sign-off (``--only slack``)              +0.059, +0.028 ns       +0.138, +0.055 ns
======================================================  ======================  ======================

The cells that found no span within 20 um are the memories' hold delay cells (``eco_memory_hold_*``), new cells at
the lag banks' address and data pins. Their pins lie inside the halo, and the rows next to it hold the read
registers, so legalization took them 24 to 48 um. The ECO reports new cells only and keeps them; their paths have
over 1.5 ns of setup slack, and sign-off reads hold at +0.055 ns. No resized cell moved more than 20 um, so no cell
was kept from the repair in either round.

Outline
-------

The netlist and spares are final with this run. The floorplan sizes the core for the synthesized cells (645,732 um2
after ABC's buffers are taken out) with the planned spare share of 1.2%, and the five memories, at 53% starting
utilization: a die of 2325.60 x 1171.80 um, 2,725,138 um2, against release 2.0's 2,698,967 and the bound of
2,750,000. The goal on ``die_area_um2`` in ``signoff/arcus_spp.toml`` is now this outline.

The cell area on the final database before fill is 760,170 um2 (``scripts/cell_area.tcl`` on ``eco2.odb``), of which
9,489 um2 are spares, against release 2.0's 741,253 um2. At placement the cells other than spares came to 681,877 um2
against 674,990 um2. About 6,900 um2 more of repair buffers come at placement, from the wider die and the cells that
the blockage moves out of the channel, and 2,500 um2 more after it, so that the cells other than spares (750,681 um2)
lie 0.3% over release 2.0's target of 748,600 um2.
