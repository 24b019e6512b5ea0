Releases
========

The narratives of the earlier releases, as the README gave them when each was handed. A release can be rebuilt from its
own commit: clone the repository, check out the commit, point ``build/`` at an empty folder outside the checkout, and run
``make release``. The installed tools and the PDK must be the versions named in the run table's stage logs.

Release 2.2
-----------

Release 2.2 is commit **7a7fb28**. It mends an APPLY that release 2.1 lost when `hresetn` followed it within one
`clk` period: the apply request now clears only while both reset pins are low (run record "Release 2.2", design
review cases H1 to H8). The die is release 2.1's 2325.60 x 1171.80 um, now a setting of the flow, and the LEF's
outline, pins and obstructions equal release 2.1's, so it is a drop-in replacement.

It was built in a fresh clone beside the locked files, with an empty build folder, by ``make release
SIGNOFF_JOBS=10`` at commit 4345b45. Every flow stage from synthesis to GDS ran, then ``make routed-checks`` (PASS)
and ``make views`` (PASS). Its layout differed from run ``hreset-mend``'s in one mirrored cell, so the views committed
at 4345b45 would have failed sign-off's ``rebuilt`` check, and the run was stopped as its recording run began. The
clone's own views were committed (7a7fb28), and ``make release SIGNOFF_JOBS=10`` ran again in the same clone, keeping
every stage by its inputs' hashes: the recording run **SIGNOFF PASS, 30 checks**, ``make signoff-checks``
PASS and the release run **SIGNOFF PASS, 31 checks** (lock, rebuilt 6 of 6, record 18 of 18).

Release 2.1
-----------

Release 2.1 is commit **0f53e98**, release 2.0's function, ports, pin sides, 27-cycle latency and bit-exact results,
made ready for a metal-only ECO: 64 spare groups, the revision and reserved STATUS bits on kept tie cells, and the
lag-bank channel held to half density at placement (run record "Release 2.1"). Its die is 2325.60 x 1171.80 um
(2,725,138 um2, against 2,698,967 for release 2.0 and the locked bound of 2,750,000).

It was built in a fresh clone beside the locked files, with an empty build folder, by ``make release
SIGNOFF_JOBS=10`` at commit 662861a. Every flow stage from synthesis to GDS ran (about 50 minutes; global route 651 s,
detailed route 783 s, the two ECO rounds 247 s and 54 s), then ``make routed-checks`` (PASS, the spare check
included), ``make views`` and the recording run, **SIGNOFF PASS, 30 checks** (lock 3 of 3; not applicable: frozen,
levels, faults, record while recording; DRC 1,358 s). ``make signoff-checks`` then failed on the project's own
clock-tree script, which counted the 74 spare registers, whose clocks are tied by design, as clocked by no clock, and
the release run did not start. Commit 0f53e98 leaves those registers out of that script and changes nothing that a
flow stage reads. ``make release SIGNOFF_JOBS=12`` was run again in the same clone at 0f53e98 on the same build
folder: make kept every stage by its inputs' hashes and ran the routed checks, the views, the recording run,
``make signoff-checks`` and the release run again. Both runs passed: the recording run **SIGNOFF PASS, 30 checks** (lock 3
of 3; not applicable: frozen, levels, faults, record while recording), ``make signoff-checks`` PASS (unit paths,
SRAM skew, clock tree with 74 spare registers left out, slack table), and the release run **SIGNOFF PASS, 31
checks** (lock, rebuilt 6 of 6, record 18 of 18; not applicable: frozen, levels, faults). The second invocation took
about 35 minutes.

The release's final DEF and netlist are byte-equal to those of run ``spares-tied`` (built in the main checkout from
the same stage inputs), so that run's record holds for both. Sign-off's figures: setup +0.163 ns (func slow), hold
+0.057 ns (fast), TNS 0; DRC and LVS clean, 0 router and antenna violations; IR 0.054% on VDD and 0.071% on VSS
(0.851 mV); 55.93 mW at typical on the workload; latency 27 cycles; ``clk`` skew 0.262 ns, insertion 2.245 ns mean and
2.433 ns latest at slow, every unit within 0.204 ns; unit path spread 0.711 ns; SRAM clock skew 0.226 ns at most;
49,113 standard cells and 762,698 um2 before fill, 9,489 um2 of them spares (1.24%). The figures that it wrote to
``runs/signoff.csv`` and the table ``runs/stage_slack.rst`` are committed with this record, and the excerpt is
``runs/release_2_1_excerpt.txt``.

The metal ECO rehearsal (run record "Metal ECO rehearsal") ran on the release clone's own ``final.odb``:
``make eco-rehearsal`` from the main checkout with ``FLOW`` at the clone's build folder gave **SIGNOFF PASS, 30
checks** (record 18 of 18 against ``eco/signoff.csv``). It is not a release.

Closed in this release: spare cells spread by rule and held to it by the project's check, the metal-programmable
revision and reserved STATUS bits, room in the lag-bank channel with the ECO no longer moving neighbours, the new die
goal, and the metal ECO path. Open: nothing in sign-off. Release 2.0's target for the cell area on the final database
(748,600 um2) is not held (753,209 um2 without the spares); the other known weaknesses are listed in the README.

Release 2.0
-----------

Release 2.0 is commit **95d9c28**, a drop-in replacement for release 1.1 with the same ports, pin sides, 27-cycle
latency and bit-exact results in less area: 639,948 um2 of cells at synthesis against 785,346 (-18.5%), 741,253 um2
on the final database before fill against 880,717 (-15.8%), and a die of 2310.72 x 1168.02 um (2,698,967 um2 against
2,977,539, -9.4%). The steps are in the run records "Area recovery" and "Routing the area-recovered netlist".

It was built in a fresh clone of 95d9c28 with an empty build folder (a link to a folder outside the checkout) by one
command, ``make release SIGNOFF_JOBS=10``, which exited 0 after 110 minutes. In that order:

* every flow stage from synthesis to GDS (56 minutes; detailed route 988 s, the two ECO rounds 768 s and 330 s), with
  ``make routed-checks`` (SRAM skew, register sinks 22 at most, unit paths, floorplan and scan targets, scan shift of
  all nine chains and the four-state run) and ``make views`` (``check_views`` passed);
* ``signoff run signoff/arcus_spp.toml`` in full with ``--record`` (folder ``build/signoff-full``): **SIGNOFF PASS, 29
  checks** (not applicable: frozen, levels, faults, record while recording, and lock, below; DRC 1,510 s);
* ``make signoff-checks`` on that extraction: unit paths (spread 0.559 ns), SRAM skew, clock tree (``clk`` skew
  0.185 ns, insertion 2.469 ns, every unit within 0.25 ns) and the slack table: **PASS**;
* ``signoff run signoff/arcus_spp.toml --release`` (folder ``build/signoff-release``): **SIGNOFF PASS, 30 checks**
  (not applicable: lock, frozen, levels, faults), with rebuilt (the committed LEF and five models equal the rebuilt
  ones) and record (18 of 18 figures within bounds of the ``runs/signoff.csv`` just written).

That clone stood outside the project's working area, where sign-off's lock check finds no locked files to compare and
reads not applicable. The clone was then moved beside the working copy and ``make release SIGNOFF_JOBS=14`` was run
again on the same build folder: make kept every stage by its inputs' hashes and ran the routed checks, the views, the
recording run, ``make signoff-checks`` and the release run again. Both runs passed: the recording run **SIGNOFF PASS, 30 checks** (lock 3 of 3; not applicable: frozen, levels, faults, record while recording; DRC 1,475 s), ``make signoff-checks`` PASS, and the release run **SIGNOFF PASS, 31 checks** (lock, rebuilt 6 of 6, record 18 of 18; not applicable: frozen, levels, faults). The figures and the slack table that the second recording run wrote equal the first's. Excerpt in
``runs/release_2_0_excerpt.txt``.

The release's final DEF and netlist are byte-equal to those of run ``area-eco-rounds`` (built in the main checkout
from the same stage inputs), so the figures of that run's record hold for both: setup +0.059 ns (func slow), hold
+0.028 ns (fast), TNS 0; DRC and LVS clean, 0 router and antenna violations; IR 0.044% on VDD and 0.066% on VSS
(0.788 mV); 55.99 mW; latency 27 cycles; ``clk`` skew 0.185 ns, insertion 2.364 ns mean and 2.469 ns latest at
slow; 47,731 standard cells before fill. The figures that it wrote to ``runs/signoff.csv`` and the table
``runs/stage_slack.rst`` are committed with this record. CI on a fresh clone of 95d9c28 with an empty HOME: 8 passed,
0 failed, 664 s.

Views, written by ``make views`` and committed in ``views/`` (``arcus_spp.lef`` and the models ``arcus_spp_slow.lib``,
``arcus_spp_typ.lib``, ``arcus_spp_fast.lib``, ``arcus_spp_shift_slow.lib``, ``arcus_spp_shift_fast.lib``), with the GDS,
netlists, SPEF and SDC in the build folder. The integration notes list them.

Closed in this release: the area target at synthesis and on the final database, the smaller outline with its die goal,
the channel between the lag banks fed from its open ends with no delay cell in the clock tree, shift models, the
views' plain SDC and the models' derate margins. Open: nothing in sign-off; the known weaknesses are listed in the
README.

Release 1.1
-----------

Release 1.1 is commit **ea870d4**. It was built in a fresh clone of that commit with an empty build folder (a link to
a folder outside the checkout) by one command, ``make release SIGNOFF_JOBS=10``, which exited 0 after 5,655 s (the
project's CI ran beside it for its first 11 minutes). In that order:

* every flow stage from synthesis to GDS (39 minutes; detailed route 1,004 s), with the project's own scripts on the
  result (``make routed-checks``: SRAM skew, register sinks 22 at most, unit paths, floorplan and scan targets, scan
  shift and the four-state run) and the views (``make views``, ``check_views`` passed);
* ``signoff run signoff/arcus_spp.toml`` in full with ``--record`` (folder ``build/signoff-full``): **SIGNOFF PASS, 30
  checks** (not applicable: frozen, levels, faults, and record while recording; DRC 1,845 s, 31 minutes in all). The
  figures it wrote to ``runs/signoff.csv`` and the table ``runs/stage_slack.rst`` equal the committed ones byte for byte,
  so the clone's work tree stayed clean;
* ``make signoff-checks`` on that extraction: unit paths (spread 1.164 ns), SRAM skew (0.218 ns), clock tree (every
  unit within 0.25 ns, ``u_accum`` 0.235 ns; ``clk`` skew 0.309 ns, insertion 2.498 ns) and the slack table: **PASS**;
* ``signoff run signoff/arcus_spp.toml --release`` (folder ``build/signoff-release``): **SIGNOFF PASS, 31 checks
  passed** (not applicable: frozen, levels, faults), with lock, rebuilt (the committed LEF and three models equal the
  rebuilt ones) and record (18 of 18 figures within bounds of ``runs/signoff.csv``). Excerpt in
  ``runs/release_1_1_excerpt.txt``.

The release's final DEF and netlist are byte-equal to those of run ``unit-balance`` (built in the main checkout from
the same stage inputs), so the figures in the targets table hold for both: setup +0.074 ns (func slow), hold
+0.051 ns (fast), TNS 0; DRC 0 over 862 rules, LVS clean, 0 router and antenna violations; IR 0.044% (0.531 mV);
58.95 mW; die 2,977,539 um2; latency 27 cycles; 62,661 placed cells; ``clk`` skew 0.309 ns and insertion 2.256 ns
mean, 2.498 ns latest at slow. CI on a fresh clone of ea870d4 with an empty HOME: 8 passed, 0 failed, 660 s.

Views, written by ``make views`` into ``build/flow/views/`` and, for the first four, committed in ``views/`` (renewed at
1a15b7c from the unit-balanced database): ``arcus_spp.lef``, ``arcus_spp_slow.lib``, ``arcus_spp_typ.lib``,
``arcus_spp_fast.lib``, ``arcus_spp.gds``, ``arcus_spp.v``, ``arcus_spp_pg.v``, SPEF at each corner, and the SDC of ``func``
and ``shift``. The integration notes list them.

Closed in this release: the clock skew within ``u_accum`` (0.264 ns in release 1.0, 0.235 ns now), the build at one
commit, and the release-bar run after the recording run. Open: nothing; the known weaknesses are listed below.

Release 1.0
-----------

Release 1.0 is commit **bfa813b**. It was built in a fresh clone with an empty build folder (a link to a folder
outside the checkout, as for every build). ``make views`` ran synthesis, floorplan, grid and placement at commit
ce6a309; the clone was then moved to bfa813b, which differs from ce6a309 in ``flow/clock_balance.tcl`` and
``signoff/pending`` only, so those four stages' inputs were unchanged and make kept them, and ``make views`` built every
later stage (tree, global route, detailed route, ECO, finish, GDS) and the views at bfa813b. Then, at bfa813b:

* ``signoff run signoff/arcus_spp.toml --release`` (``-j 7``, folder ``build/signoff-release``): **SIGNOFF PASS, 31 checks
  passed**, not applicable frozen, levels and faults; lock passed against the locked limits; the committed views
  equal the rebuilt ones; the record matched ``runs/signoff.csv``. Excerpt in ``runs/release_1_0_excerpt.txt``.
* ``make signoff`` (``SIGNOFF_JOBS=8``): routed checks PASS, views and ``check_views`` PASS, then ``signoff run`` in full with
  ``--record`` and ``make signoff-checks``. The two ran side by side. The recording run read SIGNOFF PASS, 30 checks (record not applicable
  while recording; DRC 3,214 s, whole run 66 minutes), and the figures it wrote to ``runs/signoff.csv`` and
  ``runs/stage_slack.rst`` equal the committed ones. ``make signoff-checks`` passed unit paths (spread 1.163 ns), SRAM
  skew and the slack table, and failed the clock tree only on ``u_accum`` (0.264 ns), so ``make signoff`` exited 2.

Figures of the release: setup +0.075 ns (func slow), hold +0.052 ns (fast), TNS 0; DRC 0 over 862 rules, LVS clean,
0 router and antenna violations; IR 0.044% (0.532 mV); 59.10 mW; die 2,977,539 um2; latency 27 cycles; 62,661 placed
cells; ``clk`` skew 0.310 ns and insertion 2.255 ns mean at slow (sign-off's figures). The final DEF and netlist are
byte-equal to run ``balanced-tree``'s, which shows the flow repeats exactly at 8 threads.

Views, written by ``make views`` into ``build/flow/views/`` and, for the first four, committed in ``views/``:
``arcus_spp.lef``, ``arcus_spp_slow.lib``, ``arcus_spp_typ.lib``, ``arcus_spp_fast.lib``, ``arcus_spp.gds``, ``arcus_spp.v``,
``arcus_spp_pg.v``, SPEF at each corner, and the SDC of ``func`` and ``shift``. The integration notes list them.

``make release`` runs ``make signoff`` and then the release-bar run in that order from one checkout; it was added at
ce6a309 and first ran whole for release 1.1.

Open in this release: the clock skew within ``u_accum`` (0.264 ns against 0.25 ns), listed in ``signoff/pending``, so
the make target ``signoff`` exits with a failure from ``make signoff-checks`` although sign-off itself passes.


Release 1.1's table of targets against its figures stands in the README at commit ea870d4.
