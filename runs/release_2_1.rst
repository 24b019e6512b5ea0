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

Run ``spares-tied`` (commit 662861a, build-22)
----------------------------------------------

The same netlist and placement with the spare registers' clocks tied, from synthesis to GDS in 50 minutes (detailed
route 860 s, the two ECO rounds 240 s and 52 s). Placement is identical to ``spares-channel``'s, since the clocks are
not connected until the tree. The flow's own timing read, at slow:

=======================  =============  ==============
Stage                    Setup          Hold (fast)
=======================  =============  ==============
tree, repaired           +0.111 ns      +0.061 ns
global route             -0.015 ns      +0.051 ns
routed, before the ECO   -0.284 ns      +0.057 ns
final                    +0.413 ns      +0.049 ns
=======================  =============  ==============

Global route had no overflow (0 / 0 / 0). The first ECO round took the routed database from -0.284 ns to -0.037 ns by
making five memory hold cells smaller and to +0.162 ns with its setup repair. All 6 new or resized cells found a free
span within 20 um, and none was kept from the repair. The second round had nothing to repair. The latest register's clock
arrived at 2.433 ns on the ECO's extraction, within the trim's ceiling of 2.47 ns, so the trim changed nothing.

``signoff run --only`` on its final database, every check but lock, design, bench, coverage, mutants, gatesim, size,
rtl, drc, lvs and the project checks (folder ``build/signoff-pre``): 18 of 18 PASS. Setup +0.163 ns, hold +0.057 ns,
55.93 mW at typical on the workload (clock network 10.24 mW, sequential cells 15.92 mW), IR drop 0.071% on VSS and
0.054% on VDD, sign-off's clock skew figure 0.262 ns. The 786 spares and the 14 kept ties draw 0.09 uW together
(sign-off's per-instance power table), their leakage. ``make routed-checks`` passed, with the spare check::

    check_spares: share: ok, spares 9489.3 um2 of 762697.6 um2 standard cells, 1.24%
    check_spares: ties: ok, 1310 of 1310 spare inputs on their group's ties
    check_spares: PASS

``make chip-grid-ir`` with the chip's straps at 600 um read 0.070% on VSS and 0.076% on VDD.

Channel and ECO, before and after
---------------------------------

Release 2.0's figures are from run ``area-eco-rounds`` (the release's database), release 2.1's from
``spares-tied``, whose final DEF the release rebuilt (section Release below).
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
ECO round 1: new or resized cells placed within 20 um   18 of 20                6 of 6
ECO round 2: passes, cells kept from repair             2, 2                    1, 0
ECO round 2: neighbours moved to make room              2                       0
ECO round 2: new or resized cells placed within 20 um   10 of 13                none to place
setup, hold at sign-off                                 +0.059, +0.028 ns       +0.163, +0.057 ns
======================================================  ======================  ======================

In run ``spares-channel`` (same placement, clocked spares), 8 of 11 and 2 of 2 cells found no span within 20 um.
Those were the memories' new hold delay cells (``eco_memory_hold_*``) at the lag banks' address and data pins, which
lie inside the halo next to the read registers, and legalization took them 24 to 48 um. The ECO reports new cells
only and keeps them, and their paths have over 1.5 ns of setup slack. In neither run did a resized cell move more than
20 um, so no cell was kept from the repair.

Outline
-------

The netlist and spares are final with this run. The floorplan sizes the core for the synthesized cells (645,732 um2
after ABC's buffers are taken out) with the planned spare share of 1.2%, and the five memories, at 53% starting
utilization: a die of 2325.60 x 1171.80 um, 2,725,138 um2, against release 2.0's 2,698,967 and the bound of
2,750,000. The goal on ``die_area_um2`` in ``signoff/arcus_spp.toml`` is now this outline.

The cell area on the final database before fill is 762,698 um2 in run ``spares-tied`` (``scripts/cell_area.tcl`` on
``eco2.odb``), of which 9,489 um2 are spares, against release 2.0's 741,253 um2. At placement the cells other than
spares came to 681,877 um2 against 674,990 um2. About 6,900 um2 more of repair buffers come at placement, from the
wider die and the cells that the blockage moves out of the channel, and 4,300 um2 more after it, so that the cells
other than spares (753,209 um2) lie 0.6% over release 2.0's target of 748,600 um2. That target is not held, and no
attempt to recover the area was made in this release.
