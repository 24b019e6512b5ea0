# Arcus-SPP

Arcus-SPP is one polarization channel of a weather-radar moment processor, built as a hard macro on IHP SG13G2 for
117.5 MHz. Range-oversampled I/Q samples enter on the west edge. Each range gate is whitened, power and the lag-1
autocorrelation against the previous pulse are accumulated over a dwell in short-interval and long-interval banks, and on
the dwell's last pulse a CORDIC turns the sums into power, unfolded velocity (2:3 staggered PRT) and the two lag
magnitudes on the east edge. An AHB-Lite slave on its own clock holds the configuration. Five 512 x 64 SRAMs hold the
previous pulse and the accumulators. The block is built at `OVERSAMPLE` = 3 samples a gate, with a fixed latency of 27
cycles.

![Placed cells by unit](runs/layout_units.png)

The final database of release 2.0 (run `release-2.0`), cells coloured by the unit whose registers they feed
(`make layout-image`). The previous-pulse memories stand over the west-centre, the power accumulator on the north edge
and the two lag banks stacked on the south edge over the east-centre; the channel between the lag banks is clocked
from its open ends.

## Status

**Release 2.0 (commit 95d9c28, run `release-2.0`) is the signed-off release**: from a fresh clone with an empty
build folder, `make release` ran `make signoff` in full and then `signoff run --release`, both SIGNOFF PASS with nothing open (sign-off 30 checks recording, 31 at release, lock included; see the release record for the clone's two invocations). It replaces
release 1.1 with the same ports, pin sides, 27-cycle latency and bit-exact results, in 18% less standard-cell area at
synthesis and a 9% smaller die. Its record is in `runs/releases.rst`; the steps that led to it are in the run records
"Area recovery" and "Routing the area-recovered netlist".

| Target | Required | Release 2.0 (run `release-2.0`) |
|---|---|---|
| cell area at synthesis | at most 667,500 um2 (release 1.1 less 15%) | 639,948 um2, 39,144 cells (`flow/synth.tcl`) |
| cell area on the final database before fill | at most 748,600 um2 | 741,253 um2 (`scripts/cell_area.tcl` on `eco2.odb`) |
| die at 53% starting utilization | about 2.75 mm2 | 2,698,967 um2 (2310.72 x 1168.02 um), against 2,977,539 |
| setup at 8.51 ns (slow, 5% OCV, 3% uncertainty), hold at fast | 0 ns | setup +0.059 ns, hold +0.028 ns |
| `clk` insertion delay and skew, at slow | at most 2.5 ns, skew within 0.35 ns | 2.469 ns, skew 0.185 ns |
| unit clock spread | within 0.25 ns | 0.168 ns at most (`u_whiten`) |
| unit path spread | within 1.5 ns | 0.559 ns |
| register sinks | at most 24 | 22 |
| SRAM clock skew | within 0.3 ns | 0.248 ns at most (`u_prev_a`, on sign-off's extraction) |
| port budgets, clock and constraint checks | as specified | sign-off's `constrained`, `sdc`, `clocks`, `exceptions` pass |
| DRC, LVS | clean | clean: DRC 0 violations, LVS PASS |
| IR drop, static | within 3% | 0.066% on VSS (0.788 mV), 0.044% on VDD (chip grid at 600 um: 0.069%) |
| power at typical on the workload | at most 58.95 mW (release 1.1) | 55.99 mW |
| CI (`bash .ci/run`) | about 20 minutes | 8 passed, 0 failed, 664 s with an empty HOME, fresh clone of 95d9c28 (later commits change only run records, docs and the README) |

The per-stage slack table is `runs/stage_slack.rst`, the sign-off figures `runs/signoff.csv` and the release excerpt
`runs/release_2_0_excerpt.txt`, all from run `release-2.0`.

## Releases

| Release | Commit | Run | Verdict | Die (um2) | Cells at synthesis | Power, typical |
|---|---|---|---|---|---|---|
| 1.0 | bfa813b | `release-1.0` | SIGNOFF PASS, `u_accum` clock skew 0.264 ns open | 2,977,539 | 54,883 | 59.10 mW |
| 1.1 | ea870d4 | `release-1.1` | SIGNOFF PASS, nothing open | 2,977,539 | 54,883 | 58.95 mW |
| 2.0 | 95d9c28 | `release-2.0` | SIGNOFF PASS, nothing open | 2,698,967 | 39,144 | 55.99 mW |

Each release rebuilds from its own commit: clone, check out the commit, point `build/` at an empty folder outside the
checkout and run `make release` (release 1.1: `git checkout ea870d4`, then the same). The narratives are in
`runs/releases.rst`, and every run that decided something is in `runs/runs.csv`.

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

- The channel between the stacked lag banks is full at placement. The ECO places resized cells in room within 20 um,
  made free where needed by tie cells or cells with 1 ns of slack, and keeps from repair the few cells that still move
  further (two in the last round); the channel's density at placement is not limited.
- The ECO times the nets that it changes without their new wires; a second round repairs the first's result on its
  own extraction. The second round's own changes are judged only by sign-off.
- Where its repair stops on a net whose global route misses a pin (RSZ-0074), the ECO repairs again without
  buffering.
- ABC's area mapping moves sink counts by several sinks between runs; the synthesized netlist is held to 23, one under
  the routed limit, for the scan link.
- The views check runs on the views' own extraction, not sign-off's, and the `func` models have no arc for the
  falling edge of `rst_n`. There is no `shift` model at the typical corner.
- Two mutants survive the sign-off bench (numbers 8 and 108 of its draw); `make gating-rules` catches both on the RTL
  (run record on the clock-gating rules).
- IR is static only, and the memories' write inputs carry delay cells at the pin for the macro's hold of up to
  1.05 ns.
