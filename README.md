# Arcus-SPP

Arcus-SPP is one polarization channel of a weather-radar moment processor, built as a hard macro on IHP SG13G2 for
117.5 MHz. Range-oversampled I/Q samples enter on the west edge. Each range gate is whitened, power and the lag-1
autocorrelation against the previous pulse are accumulated over a dwell in short-interval and long-interval banks, and on
the dwell's last pulse a CORDIC turns the sums into power, unfolded velocity (2:3 staggered PRT) and the two lag
magnitudes on the east edge. An AHB-Lite slave on its own clock holds the configuration. Five 512 x 64 SRAMs hold the
previous pulse and the accumulators. The block is built at `OVERSAMPLE` = 3 samples a gate, with a fixed latency of 27
cycles.

The previous-pulse memories stand over the west-centre, the power accumulator on the north edge and the two lag banks
stacked on the south edge over the east-centre.

![Placed cells by unit](runs/layout_units.png)

The final database of run `unit-balance`, cells coloured by the unit whose registers they feed (generator
`scripts/layout_units.py`, `make layout-image`): samples enter on the west, pass the aligner, the whitening and lag
product units, and leave the moment unit and CORDIC on the east; the accumulator wraps the lag banks. About 300 of the
moment unit's own registers (velocity scaling and unfolding) are placed west of the centre.

## Status

**Release 1.1 is commit ea870d4** (run `release-1.1`, section Release 1.1 below): in a fresh clone with an empty
build folder, `make release` ran every stage, the own scripts, the views and `signoff run` in full with `--record`
(**SIGNOFF PASS, 30 checks**), then `make signoff-checks` (passed whole), then `signoff run
signoff/arcus_spp.toml --release` (**SIGNOFF PASS, 31 checks**, lock, rebuilt views and record among them). **Nothing
is open**: `signoff/pending` is empty, and every own script passes, the clock skew within `u_accum` included (0.235 ns
against the specification's 0.25 ns on sign-off's own extraction). The figures below come from run `unit-balance`,
whose final DEF and netlist are byte-equal to the release's. Release 1.0 (commit bfa813b, below) stays as it was
handed, with that skew open.

**RTL freeze** is declared at commit a3c9105 (`rtl/` tree 0f37cf56dd), with a die of 2431.20 x 1224.72 um
(2,977,539 um2) and a core of 2411.04 x 1202.04 um (2,898,166 um2); see the run record "RTL freeze". After freeze an
RTL change needs a reason from a report, a review or a failing test. The design has one level, so flat timing across
a hierarchy does not apply.

What changed since release 1.0: the ECO stage balances each unit's clock on the routed wires
(`flow/clock_unit_balance.tcl`, record "Clock tree balance", section Unit balance on the routed wires). On the routed
database's own extraction it changed 31 leaf buffers of `u_accum`'s earliest registers (26 `sg13g2_buf_8` to `_4`,
one leaf to `sg13g2_dlygate4sd1_1`, the rest to `_2`, `_4` or `_16`), which lifted the unit's earliest register from
2.234 to 2.263 ns at slow while its latest stayed at 2.498 ns. Every other stage is as in release 1.0, and the
placed cell count, die, latency and routing figures are unchanged; setup and hold moved by under 0.2 ps, and power
fell by 0.15 mW (clock power 10.07 mW, from 10.2). The own scripts on sign-off's extraction now read the SDC after
the parasitics: the sign-off helpers pick the ports' reference register when the SDC is read, and on unannotated wires
they had picked one 0.1 ns late at slow, so the stage table's port rows read 0.1 ns off sign-off's own port slack
(`smp_*` +3.776 against +3.877 ns, `mom_*` +3.882 against +3.781 ns); they now agree. Release 1.0's table was read
the same way, and its port rows were not compared with sign-off's then.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| compute clock, routed (slow, 5% OCV, 3% uncertainty) | 8.51 ns | sign-off WNS +0.074 ns, TNS 0 (func, slow; `u_accum.keep_old_q[3]_reg` to `acc_short_im[26]_reg`); func typical +3.287, fast +4.466; shift slow +3.360, typical +5.246, fast +6.280 ns | `unit-balance`, 1a15b7c |
| hold, routed | 0 ns | sign-off WNS +0.051 ns (func and shift, fast), +0.122 ns typical, +0.207 ns slow; TNS 0 everywhere | `unit-balance`, 1a15b7c |
| routing | no overflow, no markers | 0 overflow, 0 router violations, 0 antenna violations after the ECO (102 nets routed again) | `unit-balance`, 1a15b7c |
| DRC, LVS | clean | DRC 0 markers over 862 KLayout rules (1,609 s); LVS clean (174,571 instances, 63,046 nets, 237 ports) | `unit-balance`, 1a15b7c |
| `clk` tree (specification, Timing targets) | skew 0.35 ns, 0.25 ns in a unit, insertion 2.5 ns, at slow | skew 0.309 ns (sign-off's own figure 0.309), insertion 2.188 / 2.256 / 2.498 ns min / mean / max; within units 0.064 to 0.143 ns, `u_accum` 0.235 ns (2.263 to 2.498 ns) | `unit-balance`, 1a15b7c |
| `hclk` tree | skew 0.35 ns, insertion 2.5 ns, at slow | skew 0.111 ns, insertion up to 1.381 ns | `unit-balance`, 1a15b7c |
| SRAM clock skew (R8) | within 0.3 ns | 0.218 ns at slow (u_acc_short), under 0.1 ns at fast, on sign-off's extraction | `unit-balance`, 1a15b7c |
| unit depth spread, routed (R4) | within 1.5 ns | 1.164 ns on sign-off's slow extraction (whitening +1.238, lag +0.977, accumulate +0.074, CORDIC +0.682 ns worst setup; `u_accum.keep_old_q[3]_reg` to `acc_short_im[26]_reg`) | `unit-balance`, 1a15b7c |
| register sinks (R5) | at most 24 | 22 on the routed netlist (u_lag.y_i_q[53]) | `unit-balance`, 1a15b7c |
| static IR drop | 3% per rail | 0.044% (0.531 mV) on the worse rail, fed at 640 assumed TopMetal2 crossings per rail (150 um per net); 0.062% VDD and 0.063% VSS at 600 um per net on the same database (`make chip-grid-ir`, see the integration notes) | `unit-balance`, 1a15b7c |
| power | (reported) | 58.95 mW at typical on the `workload` run (macros 17.0, clock 10.07, leakage 0.014 mW) | `unit-balance`, 1a15b7c |
| gate-level bench, equivalence | pass | gatesim 22 of 22 with latency 27 on the synthesised and final netlists, equiv and rtl passed | `unit-balance`, 1a15b7c |
| throughput | 1 sample a cycle | 1.0 sample a cycle | `unit-balance`, 1a15b7c |
| fixed latency | at most 35 cycles at the built K = 3 (37 at K = 4), equal for every gate | 27 cycles in every run, RTL and final netlist | `unit-balance`, 1a15b7c |
| die area (goal) | at most 2,977,540 um2 | 2,977,539 um2 (2431.20 x 1224.72 um) | `unit-balance`, 1a15b7c |
| cells | about 32,000 | 54,879 logic cells, 62,661 placed before fill, 112,184 from synthesis with ABC's buffers | `unit-balance`, 1a15b7c |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 caught; both survivors are caught by `make gating-rules-selftest` | `unit-balance`, 1a15b7c |
| coverage (lines, branches) | 90% | 905 of 905 lines, 264 of 265 branches | `unit-balance`, 1a15b7c |
| hand-off views | LEF and models equal to every rebuild | rebuilt passed (the committed LEF and three models, renewed at 1a15b7c, equal the rebuilt ones); check_views pins and slow-corner timing passed (within 25 ps) | `unit-balance`, 1a15b7c |
| CI (`bash .ci/run`) | about 20 minutes | 660 s with an empty HOME, 8 passed, 0 failed (beside the release build for its whole run) | fresh clone, ea870d4 |

Stage run times of `unit-balance` on 8 threads, on a 15-core machine: synthesis 47 s, floorplan, grid and placement
196 s, tree and repairs 140 s, global route 270 s, detailed route 852 s, ECO 278 s, finish and GDS 15 s, views about
3 minutes; `signoff run` in full took about 30 minutes on 10 jobs (DRC 1,609 s). The per-stage slack table is
`runs/stage_slack.rst` (generator `scripts/stage_slack.tcl`, from run `unit-balance`'s sign-off folder).

## Release 1.1

Release 1.1 is commit **ea870d4**. It was built in a fresh clone of that commit with an empty build folder (a link to
a folder outside the checkout) by one command, `make release SIGNOFF_JOBS=10`, which exited 0 after 5,655 s (the
project's CI ran beside it for its first 11 minutes). In that order:

* every flow stage from synthesis to GDS (39 minutes; detailed route 1,004 s), with the project's own scripts on the
  result (`make routed-checks`: SRAM skew, register sinks 22 at most, unit paths, floorplan and scan targets, scan
  shift and the four-state run) and the views (`make views`, `check_views` passed);
* `signoff run signoff/arcus_spp.toml` in full with `--record` (folder `build/signoff-full`): **SIGNOFF PASS, 30
  checks** (not applicable: frozen, levels, faults, and record while recording; DRC 1,845 s, 31 minutes in all). The
  figures it wrote to `runs/signoff.csv` and the table `runs/stage_slack.rst` equal the committed ones byte for byte,
  so the clone's work tree stayed clean;
* `make signoff-checks` on that extraction: unit paths (spread 1.164 ns), SRAM skew (0.218 ns), clock tree (every
  unit within 0.25 ns, `u_accum` 0.235 ns; `clk` skew 0.309 ns, insertion 2.498 ns) and the slack table: **PASS**;
* `signoff run signoff/arcus_spp.toml --release` (folder `build/signoff-release`): **SIGNOFF PASS, 31 checks
  passed** (not applicable: frozen, levels, faults), with lock, rebuilt (the committed LEF and three models equal the
  rebuilt ones) and record (18 of 18 figures within bounds of `runs/signoff.csv`). Excerpt in
  `runs/release_1_1_excerpt.txt`.

The release's final DEF and netlist are byte-equal to those of run `unit-balance` (built in the main checkout from
the same stage inputs), so the figures in the targets table hold for both: setup +0.074 ns (func slow), hold
+0.051 ns (fast), TNS 0; DRC 0 over 862 rules, LVS clean, 0 router and antenna violations; IR 0.044% (0.531 mV);
58.95 mW; die 2,977,539 um2; latency 27 cycles; 62,661 placed cells; `clk` skew 0.309 ns and insertion 2.256 ns
mean, 2.498 ns latest at slow. CI on a fresh clone of ea870d4 with an empty HOME: 8 passed, 0 failed, 660 s.

Views, written by `make views` into `build/flow/views/` and, for the first four, committed in `views/` (renewed at
1a15b7c from the unit-balanced database): `arcus_spp.lef`, `arcus_spp_slow.lib`, `arcus_spp_typ.lib`,
`arcus_spp_fast.lib`, `arcus_spp.gds`, `arcus_spp.v`, `arcus_spp_pg.v`, SPEF at each corner, and the SDC of `func`
and `shift`. The integration notes list them.

Closed in this release: the clock skew within `u_accum` (0.264 ns in release 1.0, 0.235 ns now), the build at one
commit, and the release-bar run after the recording run. Open: nothing; the known weaknesses are listed below.

## Release 1.0

Release 1.0 is commit **bfa813b**. It was built in a fresh clone with an empty build folder (a link to a folder
outside the checkout, as for every build). `make views` ran synthesis, floorplan, grid and placement at commit
ce6a309; the clone was then moved to bfa813b, which differs from ce6a309 in `flow/clock_balance.tcl` and
`signoff/pending` only, so those four stages' inputs were unchanged and make kept them, and `make views` built every
later stage (tree, global route, detailed route, ECO, finish, GDS) and the views at bfa813b. Then, at bfa813b:

* `signoff run signoff/arcus_spp.toml --release` (`-j 7`, folder `build/signoff-release`): **SIGNOFF PASS, 31 checks
  passed**, not applicable frozen, levels and faults; lock passed against the locked limits; the committed views
  equal the rebuilt ones; the record matched `runs/signoff.csv`. Excerpt in `runs/release_1_0_excerpt.txt`.
* `make signoff` (`SIGNOFF_JOBS=8`): routed checks PASS, views and `check_views` PASS, then `signoff run` in full with
  `--record` and `make signoff-checks`. The two ran side by side. The recording run read SIGNOFF PASS, 30 checks (record not applicable
  while recording; DRC 3,214 s, whole run 66 minutes), and the figures it wrote to `runs/signoff.csv` and
  `runs/stage_slack.rst` equal the committed ones. `make signoff-checks` passed unit paths (spread 1.163 ns), SRAM
  skew and the slack table, and failed the clock tree only on `u_accum` (0.264 ns), so `make signoff` exited 2.

Figures of the release: setup +0.075 ns (func slow), hold +0.052 ns (fast), TNS 0; DRC 0 over 862 rules, LVS clean,
0 router and antenna violations; IR 0.044% (0.532 mV); 59.10 mW; die 2,977,539 um2; latency 27 cycles; 62,661 placed
cells; `clk` skew 0.310 ns and insertion 2.255 ns mean at slow (sign-off's figures). The final DEF and netlist are
byte-equal to run `balanced-tree`'s, which shows the flow repeats exactly at 8 threads.

Views, written by `make views` into `build/flow/views/` and, for the first four, committed in `views/`:
`arcus_spp.lef`, `arcus_spp_slow.lib`, `arcus_spp_typ.lib`, `arcus_spp_fast.lib`, `arcus_spp.gds`, `arcus_spp.v`,
`arcus_spp_pg.v`, SPEF at each corner, and the SDC of `func` and `shift`. The integration notes list them.

`make release` runs `make signoff` and then the release-bar run in that order from one checkout; it was added at
ce6a309 and first ran whole for release 1.1.

Open in this release: the clock skew within `u_accum` (0.264 ns against 0.25 ns), listed in `signoff/pending`, so
the make target `signoff` exits with a failure from `make signoff-checks` although sign-off itself passes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `arcus_spp` |
| `tb/` | self-checking testbench (Verilator) |
| `model/` | bit-exact Python reference model and the vector generator |
| `tests/cases/` | generated bench vectors (from `python3 -m model.gen_vectors`), and bad inputs for the flow's checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | own checks: sink count, unit paths, floorplan and scan targets, SRAM clock skew, clock tree, stage slack, views, scan shift, four-state run, clock-gating rules; layout pictures and sign-off excerpt |
| `views/` | the committed LEF abstract and timing models, written by `make views-update` |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |

## Use

The flow needs Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3, the IHP SG13G2 PDK under `$PDK_ROOT`
and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, vectors, sign-off function checks with mutants and coverage, the clock-gating rules and their self-test, flow through global placement with its checks, early sign-off, check self-tests |
| `make signoff` | every stage from synthesis to GDS, the project's own scripts on the result (`make routed-checks`), the views (`make views`), then `signoff run` in full with `--record`, then the timing scripts on sign-off's extraction (`make signoff-checks`); outside CI, 81 minutes on 15 cores from an empty build folder (run `release-1.1`) |
| `make release` | `make signoff`, then `signoff run signoff/arcus_spp.toml --release` into `build/signoff-release`; fails if either fails |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | flow stages to GDS, each redone when the content of its inputs changes |
| `make routed-checks` | SRAM clock skew after the tree and routed, register sinks, per-unit paths, floorplan and scan targets, scan shift and the four-state run, on the final database |
| `make scan-shift`, `make four-state`, `make sram-skew` | single own checks on the final database |
| `make views`, `make views-update`, `make views-selftest` | the hand-off views into `build/flow/views/` and their check; copy the LEF and models into `views/`; the check on its bad inputs |
| `make signoff-checks`, `make signoff-checks-selftest` | unit paths and spread, SRAM skew, clock tree and the per-stage slack table on a sign-off folder's extraction (`SIGNOFF_OUT=`); the same on bad inputs |
| `make gating-rules`, `make gating-rules-selftest` | the clock-gating rules on the RTL under every bench test; the same on the two mutated copies |
| `make chip-grid-ir` | power and IR at a chip grid of `CHIP_GRID_PITCH` um per net (default 600), in its own folder |
| `make backend-selftest`, `make dftsim-selftest` | the skew, scan-shift and four-state scripts on their bad inputs |
| `make flow-ci`, `make place-checks`, `make check-selftest` | the project's own checks on the flow |
| `signoff run signoff/arcus_spp.toml --only lock,design,bench --out build/bench` | the bench under sign-off |
| `python3 -m model.gen_vectors` | regenerate `tests/cases/` |

`build/` is kept out of the repository. The locked planned size in `signoff/arcus_spp.limits.toml` is 64,000 cells,
twice the requirements' estimate of about 32,000. We sized `OVERSAMPLE` against 32,000, as the run record "Trial synthesis and the choice of OVERSAMPLE" explains.

## Open items and known weaknesses

- `u_accum` meets its 0.25 ns with 0.015 ns to spare by lifting its early registers, not by mending its late ones:
  the registers in the channel between the two lag banks are still fed by clock nets that cross `u_acc_long` over
  Metal5, 0.17 ns after the unit's mean. The unit balance runs on the flow's extraction at sign-off's capacitance,
  which read the same arrivals as sign-off to 1 ps on the routed database, and keeps 0.02 ns in hand for the nets that
  the ECO routes again. A floorplan that feeds that channel from its open ends would remove the cause.
- The unit balance put one `sg13g2_dlygate4sd1_1` into the clock tree (`clock_leaf_1410642`, one register), since no
  buffer delayed that single-load leaf: with one load a smaller buffer was earlier, not later.
- The unit balance runs only inside the ECO stage of a full build; CI does not exercise it, and it has no run on a
  bad input of its own. Its result is judged by `make signoff-checks` on sign-off's extraction.
- Release 1.0 (bfa813b) was handed with the `u_accum` skew open; its build ran its first four stages at ce6a309 and
  the rest at bfa813b (same inputs), and its release-bar run ran beside, not after, the recording run.
- Two mutants survive the sign-off bench (numbers 8 and 106 of its draw): an inverted clock on the idle shadow bank's
  clock gate, which loads the same stable snapshot at the falling edge inside the copy cycle, and the CORDIC's valid
  input stuck at 1, which keeps the moment unit's clock running while idle. Both break rules that the specification
  states (section Clock gating and scan), but no port shows them, and the sign-off bench may not reach inside the
  design. The project's own probe (`make gating-rules`, in CI) checks both rules on the RTL in all 11 tests and
  catches both mutated copies in all 11 (`make gating-rules-selftest`); it runs on RTL only, with seed 1, and does not
  cover the hold-register and register-file gates. Other seeds leave flops whose lost reset is cleared by reset flops
  within the minimum reset length, and drain-counter bits that move the fall of PENDING by 4 to 8 `clk` cycles,
  inside the synchronizers' uncertainty, which the bench does not check cycle by cycle.
- The ORFS platform's copy of the SRAM Liberty gives the read-data pins a load limit of 6.4e-14 pF, which stops
  `repair_design`, so the flow reads the PDK's copy.
- The memories hold their write inputs up to 1.05 ns after `A_CLK` at the slow corner, so every short path into
  `A_DIN` carries delay cells at the pin, which delay the accumulator's long write paths too. The accumulator's add
  into `u_acc_short` stays the block's tightest path.
- The ECO reads the flow's extraction at sign-off's corner capacitance (1.12 and 0.88 times nominal), which matched
  sign-off's slack before the ECO; it is a timing view for repair, not a check.
- The timing models carry no on-chip variation and cover `func` only; the views' SDC sources the sign-off command's
  SDC helpers (integration notes, Views). The LEF has no partial antenna areas or ratios.
- The stage table's CORDIC rows depend on how synthesis numbers the bits of the flattened stage arrays; a change
  there would put registers in the wrong row without failing the script.
- IR is static only; the worst spots are clock tree and memory hold buffers, where dynamic drop matters most.
- The Kogge-Stone adders were not traded for area (see the run record on `OVERSAMPLE`).
