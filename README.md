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

The final database of run `balanced-tree`, cells coloured by the unit whose registers they feed (generator
`scripts/layout_units.py`, `make layout-image`): samples enter on the west, pass the aligner, the whitening and lag
product units, and leave the moment unit and CORDIC on the east; the accumulator wraps the lag banks. About 300 of the
moment unit's own registers (velocity scaling and unfolding) are placed west of the centre.

## Status

The figures below come from the run `balanced-tree` unless a row names another: a fresh clone with an empty build
folder, built through every stage by `make gds` at commit 94adf19, whose ECO stage was then mended twice (b99b629)
and redone with the stages after it, since no earlier stage's inputs changed; its `make signoff` ran at 2825c10 (the
views committed from that database). `make signoff-checks` on its sign-off folder ran at 502e0d4.

**Sign-off verdict: SIGNOFF PASS, 29 checks passed** (`signoff run signoff/arcus_spp.toml` in full, func and shift at the slow, typical
and fast corners, under the amended limits, with `die_area_um2` and `bench_max_latency_cycles` among the goals judged;
excerpt in `runs/balanced_tree_signoff_excerpt.txt`, record in `runs/clock_balance.rst`). No sign-off check is on the pending list; one row of the project's own clock-tree script is (below).
In the clone the lock check reads not applicable, since it has nothing to compare outside the project's own checkout;
in the checkout `signoff run signoff/arcus_spp.toml --only lock,design,bench` passed at faaec76 under the amended
limits. The release-bar run (`--release`) was not made on this database: it stays for release 1.0 (below).

The project's own routed checks inside `make signoff` and the views check passed. The timing scripts on sign-off's own
extraction (`make signoff-checks`, run after `make signoff` because the clone's recipe predates it) passed but for the
clock tree's skew within `u_accum`, 0.264 ns against 0.25 ns, which stands in `signoff/pending`.

**RTL freeze** is declared at commit a3c9105 (`rtl/` tree 0f37cf56dd), with a die of 2431.20 x 1224.72 um
(2,977,539 um2) and a core of 2411.04 x 1202.04 um (2,898,166 um2); see the run record "RTL freeze". After freeze an
RTL change needs a reason from a report, a review or a failing test. The design has one level, so flat timing across
a hierarchy does not apply.

What changed since run `final-eco`: the clock tree is balanced after it is built (`flow/clock_balance.tcl`: a leaf
buffer for 22 registers hung on branch nets, one delay buffer less ahead of the free tree), and the ECO gives a memory
pin the smallest delay cell that meets its hold and sizes up drivers of memory inputs over 0.5 ns of slew. Record
"Clock tree balance".

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| compute clock, routed (slow, 5% OCV, 3% uncertainty) | 8.51 ns | sign-off WNS +0.075 ns, TNS 0 (func, slow); func typical +3.287, fast +4.466; shift slow +3.360, typical +5.246, fast +6.280 ns | `balanced-tree`, 2825c10 |
| hold, routed | 0 ns | sign-off WNS +0.052 ns (func and shift, fast), +0.133 ns typical, +0.228 ns slow; TNS 0 everywhere | `balanced-tree`, 2825c10 |
| routing | no overflow, no markers | 0 overflow (17.73% of resources), 0 router violations, 0 antenna violations after the ECO | `balanced-tree`, 2825c10 |
| DRC, LVS | clean | DRC 0 markers over 862 KLayout rules; LVS clean | `balanced-tree`, 2825c10 |
| `clk` tree (specification, Timing targets) | skew 0.35 ns, 0.25 ns in a unit, insertion 2.5 ns, at slow | skew 0.310 ns (sign-off's own figure 0.310, from 0.528), insertion 2.188 / 2.255 / 2.498 ns min / mean / max; within units 0.064 to 0.149 ns except `u_accum` 0.264 ns (miss, pending) | `balanced-tree`, 502e0d4 |
| `hclk` tree | skew 0.35 ns, insertion 2.5 ns, at slow | skew 0.111 ns, insertion up to 1.381 ns | `balanced-tree`, 502e0d4 |
| SRAM clock skew (R8) | within 0.3 ns | 0.219 ns at slow (u_acc_short), under 0.1 ns at fast, on sign-off's extraction | `balanced-tree`, 502e0d4 |
| unit depth spread, routed (R4) | within 1.5 ns | 1.163 ns on sign-off's slow extraction (whitening +1.238, lag +0.977, accumulate +0.075, CORDIC +0.682 ns worst setup; `u_accum.keep_old_q[3]_reg` to `acc_short_im[26]_reg`) | `balanced-tree`, 502e0d4 |
| register sinks (R5) | at most 24 | 22 on the routed netlist (u_lag.y_i_q[53]) | `balanced-tree`, 2825c10 |
| static IR drop | 3% per rail | 0.044% (0.532 mV) on the worse rail, fed at 640 assumed TopMetal2 crossings per rail (150 um per net); 0.062% at 600 um per net (`make chip-grid-ir`, see the integration notes) | `balanced-tree`, 2825c10 |
| power | (reported) | 59.10 mW at typical on the `workload` run (macros 17.0, clock 10.2, leakage 0.014 mW) | `balanced-tree`, 2825c10 |
| gate-level bench, equivalence | pass | gatesim 22 of 22 with latency 27 on the final netlist, equiv and rtl passed | `balanced-tree`, 2825c10 |
| throughput | 1 sample a cycle | 1.0 sample a cycle | `balanced-tree`, 2825c10 |
| fixed latency | at most 35 cycles at the built K = 3 (37 at K = 4), equal for every gate | 27 cycles in every run, RTL and final netlist | `balanced-tree`, 2825c10 |
| die area (goal) | at most 2,977,540 um2 | 2,977,539 um2 (2431.20 x 1224.72 um) | `balanced-tree`, 2825c10 |
| cells | about 32,000 | 54,879 logic cells, 62,661 placed before fill, 112,184 from synthesis with ABC's buffers | `balanced-tree`, 2825c10 |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 caught; both survivors are caught by `make gating-rules-selftest` | `balanced-tree`, 2825c10 |
| coverage (lines, branches) | 90% | 905 of 905 lines, 264 of 265 branches | `balanced-tree`, 2825c10 |
| hand-off views | LEF and models equal to every rebuild | rebuilt 4 of 4; check_views pins and slow-corner timing passed (within 25 ps) | `balanced-tree`, 2825c10 |
| CI (`bash .ci/run`) | about 20 minutes | 1,173 s, 8 passed, 0 failed | fresh clone, 2cb781d |

Stage run times of `balanced-tree` on 8 threads (its clone shared the cores with a second build and the helpers'
runs): CTS and repairs, global route, detailed route as in run `final-eco` within the shared-core slowdown; sign-off 3,392 s for DRC, the whole run about 75 minutes on 14 jobs. The per-stage slack table is `runs/stage_slack.rst` (generator `scripts/stage_slack.tcl`).

## Release 1.0

Not made. Release 1.0 needs a `make signoff` from an empty build folder through every stage at one commit and then
`signoff run signoff/arcus_spp.toml --release`, both reading SIGNOFF PASS. Run `balanced-tree` is that build except
that its ECO stage was redone at a later commit, and its release-bar run did not fit in this session. The views, the
integration notes and the slack table are in place for it.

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
| `make signoff` | every stage from synthesis to GDS, the project's own scripts on the result (`make routed-checks`), the views (`make views`), then `signoff run` in full with `--record`, then the timing scripts on sign-off's extraction (`make signoff-checks`); outside CI, about three hours |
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

- Release 1.0 (above) is not made: no single-commit fresh build with a release-bar run on this database yet.
- The clock skew within `u_accum` is 0.264 ns against the specification's 0.25 ns (pending row `clock_tree_unit_skew`).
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
- The long branch nets of the clock tree near the memories (a level-6 buffer 235 um above its leaves at `u_acc_long`)
  were left as the tree builder placed them; they make the accumulator's address and read registers its latest sinks.
- The timing models carry no on-chip variation and cover `func` only; the views' SDC sources the sign-off command's
  SDC helpers (integration notes, Views). The LEF has no partial antenna areas or ratios.
- The stage table's CORDIC rows depend on how synthesis numbers the bits of the flattened stage arrays; a change
  there would put registers in the wrong row without failing the script.
- IR is static only; the worst spots are clock tree and memory hold buffers, where dynamic drop matters most.
- The Kogge-Stone adders were not traded for area (see the run record on `OVERSAMPLE`).
