# Arcus-SPP

Arcus-SPP is one polarization channel of a weather-radar moment processor, built as a hard macro on IHP SG13G2 for
117.5 MHz. Range-oversampled I/Q samples enter on the west edge. Each range gate is whitened, power and the lag-1
autocorrelation against the previous pulse are accumulated over a dwell in short-interval and long-interval banks, and on
the dwell's last pulse a CORDIC turns the sums into power, unfolded velocity (2:3 staggered PRT) and the two lag
magnitudes on the east edge. An AHB-Lite slave on its own clock holds the configuration. Five 512 x 64 SRAMs hold the
previous pulse and the accumulators. The block is built at `OVERSAMPLE` = 3 samples a gate, with a fixed latency of 27
cycles.

![Placed cells by unit](runs/layout_units.png)

The final database of release 1.1 (run `unit-balance`), cells coloured by the unit whose registers they feed
(`make layout-image`). The previous-pulse memories stand over the west-centre, the power accumulator on the north edge
and the two lag banks stacked on the south edge over the east-centre.

## Status

**Release 1.1 (commit ea870d4, run `release-1.1`) is the signed-off release**, SIGNOFF PASS with nothing open; its
narrative is in `runs/releases.rst`. **Release 2.0 is not built yet.** This commit recovers area at synthesis: 643,437
um2 of cells against 785,346 (-18%, target -15%), 39,202 cells, and an outline of 2316.48 x 1168.02 um (2,705,695 um2
against 2,977,539). It also holds the new clock structure (the lag banks' channel clocked from its open ends, no
delay cell in the tree), the setup repair without rebuffer chains, an ECO fix for nets whose drivers were resized or
whose pins were swapped, and views that the chip's timing tool reads alone (plain SDC, `shift` models, margins for
the chip's derate). No run of this commit has reached routing or sign-off, so `make signoff` and `make release` have
not run on it, and the committed `views/` are still release 1.1's (the rebuilt check fails until `make views-update`
on a 2.0 database). The steps and figures are in the run record "Area recovery".

| Target | Required | This commit |
|---|---|---|
| cell area at synthesis | at most 667,500 um2 (release 1.1 less 15%) | 643,437 um2 (`flow/synth.tcl`, this commit) |
| die at 53% starting utilization | about 2.75 mm2 | 2,705,695 um2 (2316.48 x 1168.02 um, floorplan of this commit) |
| cell area on the final database before fill | at most 748,600 um2 | not measured |
| setup at 8.51 ns (slow, 5% OCV, 3% uncertainty), hold at fast | 0 ns | routed: not measured; -0.227 ns at placement with ideal clocks, -0.042 ns and hold +0.062 ns after the tree and its repair (run `area-sklansky-lag-moment`, estimated wires) |
| register sinks | at most 24 | 24 on the synthesized netlist (`u_lag.lookup_copy_q[0]`) |
| bench, coverage, mutants under sign-off | pass | PASS (lock, design, bench 15 of 15, coverage, mutants), this commit |
| CI (`bash .ci/run`) | about 20 minutes | 8 passed, 0 failed, 512 s with an empty HOME, fresh clone of 99a8a74 |
| DRC, LVS, IR, clock targets, SRAM skew, unit spread, power | as release 1.1 | not measured |

The per-stage slack table is `runs/stage_slack.rst`, the sign-off figures `runs/signoff.csv`, and the area by unit
and the steps that recovered it the run record "Area recovery" (`runs/area_recovery.rst`).

## Releases

| Release | Commit | Run | Verdict | Die (um2) | Cells at synthesis | Power, typical |
|---|---|---|---|---|---|---|
| 1.0 | bfa813b | `release-1.0` | SIGNOFF PASS, `u_accum` clock skew 0.264 ns open | 2,977,539 | 54,883 | 59.10 mW |
| 1.1 | ea870d4 | `release-1.1` | SIGNOFF PASS, nothing open | 2,977,539 | 54,883 | 58.95 mW |
| 2.0 | - | - | not built | 2,705,695 (planned) | 39,202 | not measured |

Each release rebuilds from its own commit: clone, check out the commit, point `build/` at an empty folder outside the
checkout and run `make release`. The narratives of 1.0 and 1.1 are in `runs/releases.rst`, and every run that decided
something is in `runs/runs.csv`.

## Use

The flow needs Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3, the IHP SG13G2 PDK under `$PDK_ROOT`
and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, vectors, the bench under sign-off with mutants and coverage, the clock-gating rules, the flow through global placement with its checks, early sign-off, check self-tests |
| `make release` | `make signoff`, then `signoff run signoff/arcus_spp.toml --release`; fails if either fails |
| `make signoff` | every stage to GDS, the own scripts (`make routed-checks`), the views, `signoff run` in full with `--record`, then `make signoff-checks` on sign-off's extraction |
| `make synth` ... `make gds` | one flow stage, redone when the content of its inputs changes |
| `make views`, `make views-update` | the hand-off views into `build/flow/views/` with their check; copy the LEF and models into `views/` |
| `yosys -c scripts/area_by_unit.tcl` | the area at synthesis by unit and kind, hierarchy kept (`BUILD_DIR=`) |

The folders are `rtl/`, `tb/` (locked), `model/`, `constraints/`, `flow/`, `scripts/`, `views/`, `signoff/`, `doc/`
(specification, interface, integration notes, design review), `runs/` and `tests/`.

## Open items and known weaknesses

- Release 2.0: the flow from the tree stage on, `make views-update`, `make signoff` and `make release` on this
  commit, and the README figures from that run. The final cell area, slack, clock targets and power are open.
- The moment unit's clock spread (0.286 ns) and insertion (2.563 ns) on the first routed 2.0 database (run
  `area-first-route`) came from 24 gated registers placed in the lag banks' channel; the tree stage now moves them
  out, which has not been through routing yet.
- ABC's area mapping moves sink counts by several sinks between runs: the accumulator's mask copies and the lag
  unit's load strobe had to be split again, and the largest count now stands at the limit of 24.
- The views check runs on the views' own extraction, not sign-off's, and the `func` models have no arc for the
  falling edge of `rst_n`. There is no `shift` model at the typical corner.
- Two mutants survive the sign-off bench (numbers 8 and 106 of its draw); `make gating-rules` catches both on the
  RTL (run record on the clock-gating rules).
- IR is static only, and the memories' write inputs carry delay cells at the pin for the macro's hold of up to
  1.05 ns.
