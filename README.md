# Arcus-SPP

Arcus-SPP is one polarization channel of a weather-radar moment processor, built as a hard macro on IHP SG13G2 for
117.5 MHz. Range-oversampled I/Q samples enter on the west edge. Each range gate is whitened, power and the lag-1
autocorrelation against the previous pulse are accumulated over a dwell in short-interval and long-interval banks, and on
the dwell's last pulse a CORDIC turns the sums into power, unfolded velocity (2:3 staggered PRT) and the two lag
magnitudes on the east edge. An AHB-Lite slave on its own clock holds the configuration. Five 512 x 64 SRAMs hold the
previous pulse and the accumulators. The block is built at `OVERSAMPLE` = 3 samples a gate, with a fixed latency of 27
cycles.

![Placed cells by unit](runs/layout_units.png)

The final database of release 2.2 (run `release-2.2`), cells coloured by the unit whose registers they feed and the
spare groups in cyan (the scripts of `make layout-image` on that run's databases). The
previous-pulse memories stand over the west-centre, the power accumulator on the north edge and the two lag banks
stacked on the south edge over the east-centre; the channel between the lag banks is clocked from its open ends and
held to half density at placement.

## Status

**Release 2.2 (commit 7a7fb28, run `release-2.2`) is the signed-off release**: in a fresh clone beside the locked
files, with an empty build folder, `make release SIGNOFF_JOBS=10` at 4345b45 built every stage and passed the routed
checks and the views; it was stopped as its recording run began, because its layout differed from the one whose views
4345b45 had committed in one mirrored cell. With the clone's own views committed (7a7fb28), `make release` in the same
clone kept every stage and passed the recording run (SIGNOFF PASS, 30 checks), `make signoff-checks` and the release
run (SIGNOFF PASS, 31 checks: lock, rebuilt 6 of 6, record 18 of 18), with nothing open. It mends an APPLY that release 2.1
lost when `hresetn` followed it within one `clk` period: the apply request now clears only while both reset pins are
low. Outline, pins and obstructions in the LEF are release 2.1's line for line, so it is a drop-in replacement, and
function, latency and results are otherwise unchanged. A directed bench (`make apply-reset`) drops `hresetn` 2 ps
after each APPLY's OKAY and fails on release 2.1's request reset. The record is in `runs/release_2_2.rst` and
`runs/releases.rst`; the plan's review of the change is section Release 2.2 of the design review.

| Target | Required | Release 2.2 (run `release-2.2`) |
|---|---|---|
| setup at 8.51 ns (slow, 5% OCV, 3% uncertainty), hold at fast | 0 ns | setup +0.092 ns, hold +0.053 ns |
| `clk` insertion delay and skew, at slow | at most 2.5 ns, skew within 0.35 ns | 2.425 ns latest, 2.304 ns mean; skew 0.259 ns |
| unit clock spread | within 0.25 ns | 0.189 ns at most (`u_config_sync`) |
| unit path spread | within 1.5 ns | 0.965 ns |
| register sinks | at most 24 | 22 |
| SRAM clock skew | within 0.3 ns | 0.295 ns at most (`u_prev_b`, on sign-off's extraction) |
| clock tree | no delay cell | none |
| port budgets, clock and constraint checks | as specified | sign-off's `constrained`, `sdc`, `clocks`, `exceptions` pass |
| DRC, LVS | clean | clean: DRC 0 violations, LVS PASS |
| IR drop, static | within 3% | 0.054% on VSS (0.647 mV), 0.044% on VDD (0.522 mV) (chip grid at 600 um on run `hreset-mend`: 0.070%) |
| power at typical on the workload | within 1% of release 2.0's 55.99 mW | 55.76 mW |
| an APPLY followed at once by `hresetn` | copied and used at the next dwell (interface notes) | `make apply-reset` PASS over 24 trials; the same bench FAILS on release 2.1's request reset |
| `hresetn` falling at the edge that completes an APPLY write | the capture stays whole | reset order check hold slack +0.919 ns at slow, +0.308 ns at fast (`make signoff-checks`) |
| spare cells | every register within 150 um of a group, at most 1.5% of the final cell area | 145.8 um at most; 9,580 um2, 1.28% (`scripts/check_spares.py`) |
| die | at most 2,750,000 um2, release 2.1's outline | 2,725,138 um2 (2325.60 x 1171.80 um), LEF outline and pins equal to release 2.1's |
| cell area on the final database before fill | release 2.0's target of 748,600 um2 | 749,177 um2, 739,597 without the spares |
| CI (`bash .ci/run`) | about 20 minutes | 10 passed, 0 failed, 647 s with an empty HOME, fresh clone of 3dfe4de (1,018 s on 4345b45 beside the release's flow run); later commits change only documents |

The per-stage slack table is `runs/stage_slack.rst`, the sign-off figures `runs/signoff.csv` and the release excerpt
`runs/release_2_2_excerpt.txt`, all from run `release-2.2`.

## Releases

| Release | Commit | Run | Verdict | Die (um2) | Cells at synthesis | Power, typical |
|---|---|---|---|---|---|---|
| 1.0 | bfa813b | `release-1.0` | SIGNOFF PASS, `u_accum` clock skew 0.264 ns open | 2,977,539 | 54,883 | 59.10 mW |
| 1.1 | ea870d4 | `release-1.1` | SIGNOFF PASS, nothing open | 2,977,539 | 54,883 | 58.95 mW |
| 2.0 | 95d9c28 | `release-2.0` | SIGNOFF PASS, nothing open | 2,698,967 | 39,144 | 55.99 mW |
| 2.1 | 0f53e98 | `release-2.1` | SIGNOFF PASS, nothing open | 2,725,138 | 39,335 | 55.93 mW |
| 2.2 | 7a7fb28 | `release-2.2` | SIGNOFF PASS, nothing open | 2,725,138 | 39,330 | 55.76 mW |

Each release rebuilds from its own commit: clone beside the locked files, check out the commit, point `build/` at an
empty folder outside the checkout and run `make release`. The locked limits now bound the die at 2,750,000 um2, where
releases up to 2.0 carry their own copy with the older bound, so their lock step fails on the changed limits file
(`signoff run --only lock` at 95d9c28: 2 of 3 items, `signoff/arcus_spp.limits.toml` changed). To rebuild release 2.0,
copy the current locked limits in after the checkout (`git checkout 95d9c28`, then the limits file from this commit);
its lock step then passes (run at 95d9c28, 3 of 3 items), and its die of 2,698,967 um2 lies within both its own goal
and the new bound. Its full release run was not repeated with the new limits. The narratives are in
`runs/releases.rst`, and every run that decided something is in `runs/runs.csv`.

## Use

The flow needs Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3, the IHP SG13G2 PDK under `$PDK_ROOT`
and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, vectors, the bench under sign-off with mutants and coverage, the directed apply bench and its self-test, the clock-gating rules, the flow through global placement with its checks, early sign-off, check self-tests |
| `make release` | `make signoff`, then `signoff run signoff/arcus_spp.toml --release`; fails if either fails |
| `make signoff` | every stage to GDS, the own scripts (`make routed-checks`), the views, `signoff run` in full with `--record`, then `make signoff-checks` on sign-off's extraction |
| `make synth` ... `make gds` | one flow stage, redone when the content of its inputs changes |
| `make views`, `make views-update` | the hand-off views into `build/flow/views/` with their check; copy the LEF and models into `views/` |
| `make apply-reset`, `make apply-reset-selftest` | the directed bench that drops `hresetn` 2 ps after an APPLY's OKAY; the self-test shows it failing on release 2.1's request reset (both in CI) |
| `make eco-rehearsal` | the metal ECO rehearsal of release 2.1: run it at commit 0f53e98 on that release's `build/flow/final.odb` (patch a copy, synthesize it, run `flow/eco_metal.tcl`, sign off `eco/arcus_spp_eco.toml`). Its patch does not apply to later interface notes, and it is not part of `make signoff`, `make release` or CI |
| `yosys -c scripts/area_by_unit.tcl` | the area at synthesis by unit and kind, hierarchy kept (`BUILD_DIR=`) |

The folders are `rtl/`, `tb/` (the locked bench and the directed bench `apply_reset_tb.sv`), `model/`, `constraints/`,
`flow/`, `scripts/`, `views/`, `signoff/`, `doc/` (specification, interface, integration notes, design review), `eco/`
(release 2.1's rehearsal patch and sign-off configuration), `runs/` and `tests/`.

## Open items and known weaknesses

- The vector bench cannot place `hresetn` inside the window after an APPLY, since the locked bench starts its resets
  1 ns after a `clk` edge and the model cannot know the `hclk` phase. Only the directed bench (`make apply-reset`)
  reaches it, and that bench is outside sign-off's bench, so gatesim, coverage and mutants do not run it.
- A write that `hresetn` cuts has no defined outcome. Falling shortly before the completing edge, the reset can leave
  a snapshot that mixes programmed and reset values; the model leaves such an APPLY undecided and does not model the
  mix.
- The model leaves an `rst_n` within 48 lines of an APPLY undecided and takes a later one as losing the apply. After
  an `hresetn` that came while `req` was still high and lasted past those lines, an `rst_n` before the first `hclk`
  edge after `hresetn` rises lets the apply be copied again, where the model expects the reset configuration. This
  was found by reading the model and the RTL; no stream was written for it.
- The crossing from `rst_n` to the apply request's clear is listed under scheme `other`, which sign-off takes on its
  reason and does not verify.
- The locked bench's `reset_compute` run applies the two resets one after the other from a random state, which the
  specification now excludes after power-up. It passes because the handshake clears a random request before `rst_n`.
- The ID register's revision still reads 1, so software cannot tell release 2.2 from 2.1 by it. The locked bench
  checks revision 1.
- Runs do not repeat exactly at a fixed thread count: from byte-equal global placements, `optimize_mirroring`
  mirrored 15,729 cells in run `hreset-mend` and 15,728 in the release clone, so the two layouts differ. The stage
  hashes also hold the build folder's path, so a stage is redone when only that path changes.
- The ECO's memory hold cells at the lag banks' pins can find no free span within 20 um, since those pins lie inside
  the halo next to the read registers; in run `hreset-mend` legalization moved one 23.2 um (new cells, reported and
  kept). In the release run all 9 new or resized cells were placed within 20 um.
- A register taken from the spares is not scanned, so logic that a metal ECO adds behind one is not covered by scan.
- The ECO times the nets that it changes without their new wires; a second round repairs the first's result on its
  own extraction. The second round's own changes are judged only by sign-off.
- Where its repair stops on a net whose global route misses a pin (RSZ-0074), the ECO repairs again without
  buffering.
- ABC's area mapping moves sink counts by several sinks between runs; the synthesized netlist is held to 23, one under
  the routed limit, for the scan link. It also moves the cell area: release 2.2's RTL, which differs from 2.1's in one
  register's clear, mapped to 7,272 um2 fewer cells.
- The views check runs on the views' own extraction, not sign-off's, and the `func` models have no arc for the
  falling edge of `rst_n`. There is no `shift` model at the typical corner.
- Two mutants survive the sign-off bench (numbers 8 and 108 of its draw); `make gating-rules` catches both on the RTL
  (run record on the clock-gating rules).
- IR is static only, and the memories' write inputs carry delay cells at the pin for the macro's hold of up to
  1.05 ns.
- The metal ECO rehearsal belongs to release 2.1: `make eco-rehearsal` runs at commit 0f53e98 on that release's final
  database. Its patch does not apply to the current interface notes, and it was not run on release 2.2. Its sign-off
  runs from a copy outside the working area, so its lock step reads not applicable.
