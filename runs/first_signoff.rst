First full sign-off run
=======================

The first routed database (see the record "First routed database") went through `signoff run
signoff/arcus_spp.toml` in full, at flow commit d2a1d37, with the clock tree, global and detailed routing, antenna
repair, fill and GDS as committed there. Global routing ended with no overflow (Metal2 39.7%, Metal3 32.2% of the
resources), and detailed routing ended with 0 violations after three antenna rounds.

Routed timing from the flow's own reports (placement RC estimates, not extracted):

=====  ======  ==============  ==============
Mode   Corner  setup WNS (ns)  hold WNS (ns)
=====  ======  ==============  ==============
func   slow    -0.469          0.184
func   fast    4.560           0.010
shift  slow    3.048           0.184
shift  fast    6.037           0.010
=====  ======  ==============  ==============

Sign-off's verdict, check by check, as far as the run went before the session ended:

* Passed: lock, design, bench, coverage, mutants (29 of 30, 19 of 20), gatesim (22 of 22), size, equiv, rtl, placement,
  macros, grid, routing, antenna, power, ir, corners, parasitics, constrained, exceptions, sdc.
* Failed: slack (setup -0.962 ns in func at the slow corner, 19 endpoints, all at the accumulator's three-input add),
  electrical (SRAM read-data load up to 133 fF against 64 fF, slew misses, and no port buffers), clocks (one clock pin
  at 164 ps at the typical corner), lvs (the Metal1 rails touch the macros' Metal1 at their edges).
* Failed on configuration, since mended without a new run: structure (ten read-data bits that are always 0 and 17 bus
  inputs that are never read were not listed) and crossings (the busy and bank flops were named by nets that the
  netlist renames).
* Not finished: drc, whose extra rules were still running when the session ended.

The IR check passed at 0.04% (VDD) and 0.05% (VSS). Its log's "average current" of 2 uA was first read as the
block's current and doubted; it is the mean current of the 383,495 resistors of the VDD grid model (347,880 for VSS) in
the electromigration summary. The same logs give the solver's total power as 58.6 mW (49 mA at 1.2 V), fed at the 640
TopMetal2 crossing points per rail that the configuration lists, with a worst branch current of 0.114 mA on VDD. The drop is taken
as a result of this run.

Own scripts on the routed database: scan shift through all nine chains, the four-state run (no output X or Z after
reset, RTL and netlist) and sink count (largest 22, limit 24) passed. The SRAM clock skew passed after the tree (0.194
ns) but fails on the routed database with extracted parasitics: 0.315 ns at `u_acc_short` against 0.3 ns. The unit
path script read a spread of 0.969 ns with estimated parasitics, but it names the SRAM read path as the accumulator's
worst (slack 0.466 ns), while sign-off's extraction puts the three-input add at -0.962 ns, so that figure is not yet
trusted.

Next: cut the accumulator's add (or move the gate sum a cycle earlier) with a new review of the latency table, place
the accumulator read registers at the macro pins with buffers on A_DOUT, add port buffers, cut the Metal1 rails at the
macros, and run the whole check again.
