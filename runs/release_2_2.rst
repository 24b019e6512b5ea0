Release 2.2
===========

Release 2.2 mends an APPLY that was lost when ``hresetn`` followed it at once. Outline, ports, pin sides, latency and
results are release 2.1's. The plan's changes are in the specification (Resets) and their review in the design
review (cases H1 to H8).

The lost APPLY
--------------

In release 2.1 ``req`` was cleared by ``hresetn``. An APPLY whose write completed at an ``hclk`` edge, followed by ``hresetn``
before the next ``clk`` edge, was never seen by the compute side: ``req`` had been cleared before any ``clk`` flop sampled
it, so no copy was made, PENDING fell to 0 and the next dwell used the old configuration without an error. The
interface notes promise the opposite.

``req`` now clears only while both reset pins are low (``hresetn | rst_n`` on its clear). Through ``hresetn`` alone it stays
up until the compute side has acknowledged it. The first version took ``rst_n`` through a reset synchronizer on ``hclk``.
The plan's review (H3, H7) showed that an ``hresetn`` up to two ``hclk`` cycles after ``rst_n`` rose then still lost the
apply, and that the synchronizer had no bypass in test mode, so the clear now comes from the pins. When ``rst_n`` rises
first, asynchronously to ``hclk``, ``req`` and its next state are both 0, so the release cannot change it. Sign-off's
crossing check takes that path under scheme ``other`` with this reason.

The locked bench starts every vector reset 1 ns after a ``clk`` edge, and the model cannot know the ``hclk`` phase, so no
vector case can put ``hresetn`` inside the window with a certain expectation. A directed bench (``make apply-reset``)
pulls ``hresetn`` low 2 ps after each of 24 APPLYs' OKAY, at completing phases spread over the whole ``clk`` period, and
checks STATUS, four moments on the snapshot, PENDING until the old bank has drained and the toggled BANK::

    24 trials, APPLY completed 0.290 to 8.330 ns after a clk edge, in 8 of 8 eighths of its period, a clk edge before hresetn in 0 trials, 121 moments checked, 1447 AHB-Lite transfers
    APPLY_RESET PASS

On release 2.1's request reset (``make apply-reset-selftest``) it fails in the first trial::

    APPLY_RESET FAIL trial 0 dwell: PENDING read 0 at 2343.100 ns, before the old bank can have drained (the dwell has not started) (trial 0: dwell after hresetn)

The vector case ``hreset_apply`` (22,427 cycles, 64 moments checked, 14 ignored, 49 STATUS reads) checks a kept apply
with a snapshot that differs from the live configuration when ``hresetn`` falls 8 or more lines after the APPLY. It
passes on both request resets, since 8 lines are more than one ``clk`` period after the OKAY.

The reset's own timing
----------------------

``hresetn`` asserts asynchronously. Falling near the edge that completes an APPLY write, it clears the configuration
registers and the write strobe while the hold registers and ``req`` capture them (H2). ``scripts/reset_window.tcl`` times
that case as a hold check from the fabric edge from which the port budgets count, with OpenSTA's clear arcs enabled,
into the 193 hold register and request inputs and the hold clock gate's enable. A positive slack means that a reset
falling at or after that edge leaves the capture whole. It runs in ``make signoff-checks`` on sign-off's extraction.

On the tree stage's estimated parasitics the check read +0.494 ns at fast and +1.298 ns at slow, and on the release's
sign-off extraction +0.308 ns and +0.919 ns. In the tree stage's report at fast the reset reached a configuration
register's output 0.47 ns after the fabric edge, while the hold register's clock, behind its clock gate, arrived
0.07 ns after it. A reset that falls before that edge cuts the write, and the specification leaves that APPLY's
outcome undefined.

Outline
-------

Sized from its own synthesis, the outline came out 2313.12 um wide: ABC mapped 638,460 um2 of cells after its
buffers are taken out, 7,272 um2 fewer than for release 2.1, from RTL that differs in one register's clear. That would
have moved the east edge and every pin, so the flow now takes release 2.1's die of 2325.60 x 1171.80 um as a setting.
The synthesized cells with the spares' share and the macros fill 52.7% of its core, within the floorplan check's half
point of 53%. The LEF of the run below has the outline, pins and obstructions of release 2.1's line for line, and
differs only in antenna areas.

Run ``hreset-mend-first`` (commit 3eb305e with the outline of ea062d0, build-23)
--------------------------------------------------------------------------------

Synthesis to GDS, then ``make signoff SIGNOFF_JOBS=12`` until the recording run had ended. ``make routed-checks``
failed on the spare check alone::

    check_spares: names: spare_revision_2 is 15.2 um from u_regs.u_revision.u_bit_2

The specification allows 15 um. Global placement's legalization moves the revision spare and its tie apart, and
nothing put them back together. The recording run (folder ``build/signoff-full`` of build-23) passed 29 checks and
failed only ``rebuilt``, since the committed views were still release 2.1's. Setup +0.117 ns, hold +0.052 ns,
55.81 mW, DRC 0, LVS, gatesim (24 of 24), equivalence, the RTL check and ``crossings`` (``rst_n`` to ``req`` listed
and not verified) all passed. ``make signoff-checks`` was not run on it.

The fix (commit fd0f5a3) sets each revision spare again beside its tie's legal place after the first legalization,
with the ties fixed, and legalizes once more. On that run's ``global.odb`` all eight then lie within 4.8 um.

Run ``hreset-mend`` (commit fd0f5a3, build-24)
----------------------------------------------

Synthesis to GDS in 47 minutes (global placement 211 s, global route 468 s, detailed route 1,013 s, the ECO rounds
678 s and 76 s). The flow's own timing at slow:

=======================  =============  ==============
Stage                    Setup          Hold (fast)
=======================  =============  ==============
placement                +0.157 ns      -0.182 ns
tree, repaired           +0.336 ns      +0.061 ns
global route             -0.000 ns      +0.061 ns
routed, before the ECO   -0.168 ns      +0.034 ns
final                    +0.167 ns      +0.050 ns
=======================  =============  ==============

Global route had no overflow. The first ECO round made one memory hold cell smaller, resized one driver for slew and
added two memory hold cells, and reached +0.121 ns. Ten of the eleven new or resized cells found a free span within
20 um; the memory hold cell ``eco_memory_hold_213468`` at a lag bank's data pin moved 23.2 um. Two cells that
legalization had moved more than 20 um in the first pass were kept from the repair in the next. The second round
had nothing to repair.

``make routed-checks`` passed: SRAM skew at most 0.280 ns (``u_prev_b`` at slow, flow extraction), 22 sinks at
most, unit path spread 1.027 ns, the floorplan check at 52.7%, the spare check (65 groups, 9 with an ``hclk``
register, every register within 145.8 um, spares 9,580 um2 or 1.28% of 749,197 um2), scan shift through all nine
chains and the four-state run. ``make views-update`` passed every views check and renewed ``views/`` (commit
4345b45), and ``make views-selftest`` failed each bad input as it should. ``make chip-grid-ir`` at 600 um read 0.070%
on VDD and 0.064% on VSS at 55.76 mW.

Release run (build folder ``rel22``)
------------------------------------

A fresh clone of 4345b45 beside the locked files, with an empty build folder, ran ``make release SIGNOFF_JOBS=10``.
Synthesis and global placement came out byte-equal to run ``hreset-mend``'s, but detailed placement's
``optimize_mirroring`` mirrored 15,728 cells where ``hreset-mend`` had mirrored 15,729, so every later stage
differs a little (routed before the ECO -0.154 ns against -0.168 ns). The first ECO round placed all 9 of its new or
resized cells within 20 um and reached +0.092 ns; the flow's final figure is +0.137 ns, hold +0.045 ns.
``make routed-checks`` passed (unit path spread 1.047 ns, spares 9,580 of 749,177 um2). Its views differ from those
committed at 4345b45, which sign-off's ``rebuilt`` check would have failed, so the run was stopped as its recording
run began. The release clone's own views, which passed every views check, were committed (7a7fb28), and
``make release SIGNOFF_JOBS=10`` ran again in the same clone at that commit, keeping every stage by its inputs'
hashes.


The second invocation ran ``make routed-checks`` (PASS), the views check (PASS), the recording run, **SIGNOFF PASS,
30 checks** (lock 3 of 3, rebuilt 6 of 6; not applicable: frozen, levels, faults, record while recording; DRC 1,624
s), and ``make signoff-checks`` (PASS), then the release run, **SIGNOFF PASS, 31 checks** (lock, rebuilt 6 of 6, record 18 of 18; not applicable: frozen, levels, faults; DRC 558 s).

==========================================  ======================  ======================
Sign-off figure                             Release 2.1             Release 2.2
==========================================  ======================  ======================
setup at slow, hold at fast                 +0.163, +0.057 ns       +0.092, +0.053 ns
``clk`` insertion latest, mean; skew        2.433, 2.245; 0.262 ns  2.425, 2.304; 0.259 ns
largest unit clock spread                   0.204 ns (``u_accum``)  0.189 ns (``u_config_sync``)
unit path spread                            0.711 ns                0.965 ns
SRAM clock skew                             0.226 ns                0.295 ns (``u_prev_b``)
power at typical, workload                  55.93 mW                55.76 mW
IR drop, VSS and VDD                        0.071%, 0.054%          0.054%, 0.044%
cell area, final, spares included           762,698 um2             749,177 um2
reset order hold slack, slow and fast       not checked             +0.919, +0.308 ns
==========================================  ======================  ======================

The accumulator's long-bank read path sets setup, as in every release. The AHB-Lite bus inputs' worst setup slack is
0.453 ns, from ``haddr`` to the read data register, against 1.366 ns in release 2.1; it was not looked into further.
The SRAM skew of ``u_prev_b`` lies 5 ps under its limit of 0.3 ns on sign-off's extraction. Not run on this release:
the metal ECO rehearsal (its patch no longer applies), ``make views-selftest`` (run on ``hreset-mend``'s views) and
``make signoff-checks-selftest`` (run on ``hreset-mend-first``'s database and extraction, where every bad input
failed as it should).
