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
narrative is in `runs/releases.rst`. **Release 2.0 is not built yet.** This commit recovers area at synthesis: 639,948
um2 of cells against 785,346 (-18%, target -15%), 39,144 cells, and an outline of 2310.72 x 1168.02 um (2,698,967 um2
against 2,977,539). On the final database before fill the cells hold 741,008 um2 against release 1.1's 880,717
(-16%, target at most 748,600; run `area-eco-passes`). That run, with this commit's flow, does not sign off yet:
`signoff run --only slack` reads setup -0.107 ns (three endpoints) and hold -0.032 ns (one memory input), and its latest register lies at
2.504 ns against 2.5, so `make
signoff` and `make release` have not run on this commit and the committed `views/` are still release 1.1's (the
rebuilt check fails until `make views-update` on a signed-off 2.0 database). The previous netlist (step H, run
`area-step-h-route`) passed every sign-off check but the record and failed only the routed sink count (25), which this
commit mends. The steps are in the run records "Area recovery" and "Routing the area-recovered netlist".

| Target | Required | This commit |
|---|---|---|
| cell area at synthesis | at most 667,500 um2 (release 1.1 less 15%) | 639,948 um2 (`flow/synth.tcl`, this commit) |
| die at 53% starting utilization | about 2.75 mm2 | 2,698,967 um2 (2310.72 x 1168.02 um, floorplan of this commit) |
| cell area on the final database before fill | at most 748,600 um2 | 741,008 um2 (run `area-eco-passes`) |
| setup at 8.51 ns (slow, 5% OCV, 3% uncertainty), hold at fast | 0 ns | **missed**: setup -0.107 ns, hold -0.032 ns at sign-off (run `area-eco-passes`, `--only slack`) |
| register sinks | at most 24 | 21 on the synthesized netlist (held to 23 for the scan link); 22 routed (`make routed-checks` on the ECO run before `area-eco-passes`, same placement) |
| `clk` insertion delay | at most 2.5 ns | **missed**: 2.504 ns on the routed database of run `area-eco-passes` (read by a second ECO round's extraction, run `area-eco-second-round`); its ECO had read 2.460 ns with its changes unrouted |
| bench, coverage, mutants under sign-off | pass | PASS (lock, design, bench 15 of 15, coverage, mutants), commit 0fea011 |
| CI (`bash .ci/run`) | about 20 minutes | 8 passed, 0 failed, 517 s with an empty HOME, fresh clone of ad15cea (later commits change only run records and the README) |
| DRC, LVS, IR, clock targets, SRAM skew, unit spread, power | as release 1.1 | not measured on this commit; step H: all sign-off checks passed, 55.62 mW |

The per-stage slack table is `runs/stage_slack.rst` and the sign-off figures `runs/signoff.csv` (both release 1.1's).

## Releases

| Release | Commit | Run | Verdict | Die (um2) | Cells at synthesis | Power, typical |
|---|---|---|---|---|---|---|
| 1.0 | bfa813b | `release-1.0` | SIGNOFF PASS, `u_accum` clock skew 0.264 ns open | 2,977,539 | 54,883 | 59.10 mW |
| 1.1 | ea870d4 | `release-1.1` | SIGNOFF PASS, nothing open | 2,977,539 | 54,883 | 58.95 mW |
| 2.0 | - | - | not built | 2,698,967 (planned) | 39,144 | not measured |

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

- Release 2.0: setup (-0.107 ns), hold (-0.032 ns) and insertion delay (2.504 ns) on run `area-eco-passes`. The ECO
  times the nets that it changes without wires until they are routed again, which made its own figures (+0.108 /
  +0.059 ns, 2.460 ns) optimistic. A second ECO round by hand (run `area-eco-second-round`) read hold +0.041 ns and
  setup -0.044 ns at sign-off, on one register that legalization cannot upsize in place. Then `make views-update`,
  `make signoff`, `make release` from a fresh clone, and the README and integration-note figures from that run.
- The ECO's legalization moves upsized cells out of the full channel between the stacked lag banks (up to 290 um);
  the ECO now runs in passes and keeps such cells from repair. The channel's density at placement is not yet limited.
- Where its repair stops on a net whose global route misses a pin (RSZ-0074), the ECO repairs again without
  buffering.
- ABC's area mapping moves sink counts by several sinks between runs; the synthesized netlist is held to 23, one under
  the routed limit, for the scan link.
- The views check runs on the views' own extraction, not sign-off's, and the `func` models have no arc for the
  falling edge of `rst_n`. There is no `shift` model at the typical corner.
- Two mutants survive the sign-off bench (numbers 8 and 108 of its draw on this commit's RTL); `make gating-rules`
  catches both on the RTL (run record on the clock-gating rules).
- IR is static only, and the memories' write inputs carry delay cells at the pin for the macro's hold of up to
  1.05 ns.
