Metal ECO rehearsal
===================

We rehearsed a metal-only ECO on the release candidate's final database, to show that the spare groups, the revision
ties and the reserved STATUS bits of the specification ("Spare cells and metal ECO") serve a real change, and that a
change made in metal and vias alone can be signed off. It is not a release, and the block does not ship the change.

The rehearsal change:

* the revision in ID bits 15:8 goes from 1 to 2, by swapping the ties of bits 0 and 1;
* STATUS bit 10 becomes ANY_ERR, set in the `hclk` domain when PULSE_ERR or DWELL_ERR reads 1, held, and cleared
  only by `hresetn` (doc/interface.rst of the patched copy).

How it runs
-----------

``make eco-rehearsal`` (flow/eco_rehearsal.mk) copies the sources into ``build/eco-rehearsal/src``, applies
``eco/rehearsal.patch`` there (RTL, testbench and interface notes), synthesizes the patched RTL with flow/synth.tcl as
the reference netlist, runs flow/eco_metal.tcl on the release's ``$(FLOW)/final.odb``, which it only reads, streams
the GDS, and runs ``signoff run eco/arcus_spp_eco.toml`` from the copy's root. Each stage is redone when the content
of its inputs changes. Nothing else in the Makefile depends on the target.

We ran it as ``make eco-rehearsal ECO_RECORD=1 ECO_SIGNOFF_JOBS=4`` (run ``eco-rehearsal``) on the final database
of run ``spares-tied`` (commit 662861a, the release 2.1 commit; sha256 of ``final.odb`` 08fc9e69341d8a66...). The ECO
took about 7 minutes, most of it in detailed routing. An earlier run of the same script, on run ``spares-channel``'s
database, whose spare registers were still on the clock trees, had given the same cells and 29 passing checks, and
failed only the record check, for want of recorded figures.

What the script does
--------------------

Everything is found by query. The net search (eco/net_search.py) writes nothing into the database. It reads the
netlist that the script writes, simulates the register file's combinational logic on 16,384 random vectors (addresses
drawn mostly from the mapped words) and matches each net's signature, and its complement, against the decode of the
register file. It reported:

.. code-block:: text

   eco_metal: search pulse_error status_pulse_err true
   eco_metal: search dwell_error status_dwell_err true
   eco_metal: search status_bit10 u_regs.status_reserved[0] true
   eco_metal: search status_bit10_driver u_regs.u_status_reserved.g_bit[0].u_tie sg13g2_tielo
   eco_metal: search accept_status none
   eco_metal: search net_search: 500 gates and 281 inputs in the cone, 16384 vectors, 1527 of them accepted STATUS reads

No net of the released logic gives "accepted read of STATUS" on its own, as expected of ABC's flattened read logic.
None was needed, because STATUS bit 10 is read from its reserved tie, whose net the read logic already selects on a
STATUS read. The new register's output takes over that net, so the read through the registered `hrdata` needs no
spare gate. The register file's reset net (`net10776`, on `u_regs.hrdata_q[10]_reg/RESET_B`) was traced back to the
`hresetn` port. The nearest spare group with a free `hclk` register is group 32, 104.7 um from
`u_regs.hrdata_q[10]_reg`. The spare register's clock is tied, so the script joins it to the nearest `hclk` leaf
net whose buffer drives fewer than eight register clocks: `clknet_leaf_0_hclk`, 4 sinks, 65.8 um away.

The sticky register is `any_error_q <= any_error_q | PULSE_ERR | DWELL_ERR`, built as a NAND of the NOR of the two
error levels and the inverted register output.

=========================  ==================  ===========================================================
Cell                       Master              Use
=========================  ==================  ===========================================================
`spare_revision_0`         `sg13g2_tielo`      drives `u_regs.revision[0]` (was `u_bit_0`, a tie-high)
`spare_revision_1`         `sg13g2_tiehi`      drives `u_regs.revision[1]` (was `u_bit_1`, a tie-low)
`spare_32_flop_hclk`       `sg13g2_dfrbpq_1`   ANY_ERR register, Q on `u_regs.status_reserved[0]`, reset on `net10776`,
                                               clock on `clknet_leaf_0_hclk`
`spare_32_nor2`            `sg13g2_nor2_1`     NOR of `status_pulse_err` and `status_dwell_err`
`spare_32_inv_0`           `sg13g2_inv_1`      inverted register output
`spare_32_nand2`           `sg13g2_nand2_1`    next state to the register's D
=========================  ==================  ===========================================================

The eleven nets whose pins changed lost their wires and were routed again: `u_regs.revision[0]`,
`u_regs.revision[1]`, `u_regs.status_reserved[0]`, `status_pulse_err`, `status_dwell_err`, `net10776`,
`clknet_leaf_0_hclk`, `spare_32_low`, `eco_no_status_error`, `eco_any_error_inverted` and `eco_any_error_next`. The
released ties `u_bit_0`, `u_bit_1` and `g_bit[0].u_tie` stay in place with their outputs open. No filler cell had to
be removed, so the fill stays as released.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 0.
   eco_metal: clock from clknet_leaf_0_hclk, 4 sinks, 65.8 um away
   eco_metal: 6 cells used: spare_revision_0, spare_revision_1, spare_32_flop_hclk, spare_32_nor2, spare_32_nand2, spare_32_inv_0
   eco_metal: 11 nets rerouted: clknet_leaf_0_hclk, eco_any_error_inverted, ...
   eco_metal: 0 antenna violations

Patched RTL and testbench
-------------------------

The patch sets the revision ties to 2, moves the reserved STATUS bits to 15:11, adds `any_error_q` to spp_regs and
reads it as STATUS bit 10. The testbench copy expects revision 2 in every ID read and adds an ANY_ERR phase to the
register run: ANY_ERR reads 0 after both resets, is set by PULSE_ERR alone (two short pulses) and stays set after
`rst_n` clears PULSE_ERR, stays set while DWELL_ERR sets, reads 0 in the first cycle after `hresetn` and is set again by
DWELL_ERR alone, and is cleared by `hresetn` once the error bits have cleared. On the unpatched spp_regs the patched
bench fails as it should (``read 0x00000100, expected 0x00000500 under mask 0x00000700`` in "ANY_ERR from
PULSE_ERR").

Sign-off
--------

``signoff run eco/arcus_spp_eco.toml --record`` ran from the copy's root with ``-j 4`` in 27 minutes (DRC 1,535 s,
beside the release's own run). It includes the locked limits, and copies the main configuration's modes, macro,
crossings, structure entries, scan entry and power sources, but not its views ([[rebuilt]]) or its files. Its
``[frozen]`` table starts from the release's ``final.odb`` and keeps base_layers, placement, ports, pins, pin_order
and outline. The clock tree is not kept, because the spare register joins an `hclk` leaf. equiv compares the ECO's
netlist with the patched RTL's synthesis, and bench, gatesim, coverage, mutants and rtl run the patched bench on the
patched RTL and both netlists.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 147 s
   PASS  bench        15 of 15 items passed, 161 s
   PASS  frozen       6 of 6 items passed, 193 s
   PASS  slack        42 of 42 items passed, 194 s
   PASS  equiv        6 of 6 items passed, 216 s
   PASS  clocks       16 of 16 items passed, 404 s
   PASS  lvs          10 of 10 items passed, 584 s
   PASS  rtl          7 of 7 items passed, 964 s
   PASS  gatesim      22 of 22 items passed, 1507 s
   PASS  drc          3 of 3 items passed, 1535 s
   PASS  mutants      2 of 2 items passed, 1613 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS arcus_spp_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Every other check passed as well: design, size, structure, placement, crossings, parasitics, electrical, corners,
grid, constrained, exceptions, sdc, macros, coverage, routing, power and ir. Setup +0.163 ns and hold +0.057 ns are
the release's, since the changed paths run on `hclk` with ample margin; power reads 55.94 mW. lock reads not
applicable, since the copy has no locked files beside it. The recorded figures are committed as ``eco/signoff.csv``,
which the make target copies in as the copy's run table, so that a later run without ``ECO_RECORD`` compares its
figures with them.

========================  =====  ==========================================================================
Frozen figure             Value  Note
========================  =====  ==========================================================================
cells_added               2      the two spare revision ties, which had no connection in the release
cells_removed             3      the released ties `u_bit_0`, `u_bit_1` and `g_bit[0].u_tie`, now open
cells_resized             0
cells_moved               0
nets_rerouted             14     the 11 changed nets and 3 neighbours that the router rewired
========================  =====  ==========================================================================

Sign-off's netlist comparison counts a cell with no connection as absent, so the swapped ties read as added and
removed although every cell stands where the release placed it (base_layers and placement: 0 changes). The ECO's
goals allow exactly those counts, with the reason written in the configuration.

Not covered
-----------

* The rehearsal's own run without ``ECO_RECORD``, which compares its figures with ``eco/signoff.csv``, had not been
  run when this record was written.
* Scan does not reach the ANY_ERR register, since a spare register is not in a chain.
* The search also reports nets that match an accepted read and the STATUS word (``accept_read``, ``status_word``);
  the ECO does not use them, since the reserved bit carries its own select.
