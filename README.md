# Arcus-SPP

Arcus-SPP is one polarization channel of a weather-radar moment processor, built as a hard macro on IHP SG13G2 for
117.5 MHz. Range-oversampled I/Q samples enter on the west edge. Each range gate is whitened, power and the lag-1
autocorrelation against the previous pulse are accumulated over a dwell in short-interval and long-interval banks, and on
the dwell's last pulse a CORDIC turns the sums into power, unfolded velocity (2:3 staggered PRT) and the two lag
magnitudes on the east edge. An AHB-Lite slave on its own clock holds the configuration. Five 512 x 64 SRAMs hold the
previous pulse and the accumulators. The block is built at `OVERSAMPLE` = 3 samples a gate, with a fixed latency of 27
cycles.

![Placed cells by unit](runs/layout_units.png)

The final database of release 2.1 (run `spares-tied`, whose final DEF the release rebuilt), cells coloured by the
unit whose registers they feed and the spare groups in cyan (`make layout-image`). The previous-pulse memories stand
over the west-centre, the power accumulator on the north edge and the two lag banks stacked on the south edge over the
east-centre; the channel between the lag banks is clocked from its open ends and held to half density at placement.

## Status

**Release 2.1 (commit 0f53e98, run `release-2.1`) is the signed-off release**: in a fresh clone beside the locked
files, with an empty build folder, `make release` built every stage and passed the routed checks and the recording
run, then stopped on the project's clock-tree script, which miscounted the spare registers' tied clocks; after that
script's fix (0f53e98, no flow input changed) `make release` in the same clone kept every stage and passed both sign-
off runs: the recording run SIGNOFF PASS, 30 checks, and the release run SIGNOFF PASS, 31 checks (lock, rebuilt 6 of
6, record 18 of 18), with nothing open. It keeps release 2.0's function, ports, pin sides, 27-cycle latency and bit-
exact results, and is ready for a fix in the metal and via masks alone: 64 spare groups spread over the core, the ID
register's revision and the reserved STATUS bits 15:10 on kept tie cells, and a lag-bank channel held to half density
at placement, so that the timing ECO places what it resizes without moving a neighbour. A metal-only ECO was rehearsed
on its final database under its own sign-off configuration (run record "Metal ECO rehearsal"); the rehearsal is not a
release, and the block does not ship its change. The record is in `runs/release_2_1.rst` and `runs/releases.rst`.

| Target | Required | Release 2.1 (run `release-2.1`) |
|---|---|---|
| setup at 8.51 ns (slow, 5% OCV, 3% uncertainty), hold at fast | 0 ns | setup +0.163 ns, hold +0.057 ns |
| `clk` insertion delay and skew, at slow | at most 2.5 ns, skew within 0.35 ns | 2.433 ns latest, 2.245 ns mean; skew 0.262 ns |
| unit clock spread | within 0.25 ns | 0.204 ns at most (`u_accum`) |
| unit path spread | within 1.5 ns | 0.711 ns |
| register sinks | at most 24 | 22 |
| SRAM clock skew | within 0.3 ns | 0.226 ns at most (`u_prev_b`, on sign-off's extraction) |
| clock tree | no delay cell | none |
| port budgets, clock and constraint checks | as specified | sign-off's `constrained`, `sdc`, `clocks`, `exceptions` pass |
| DRC, LVS | clean | clean: DRC 0 violations, LVS PASS |
| IR drop, static | within 3% | 0.071% on VSS (0.851 mV), 0.054% on VDD (chip grid at 600 um: 0.076%) |
| power at typical on the workload | within 1% of release 2.0's 55.99 mW | 55.93 mW, of which the 800 spares and kept ties draw 0.09 uW, their leakage, since their inputs and clocks are tied |
| spare cells | every register within 150 um of a group, at most 1.5% of the final cell area | 141.4 um at most; 9,489 um2, 1.24% (`scripts/check_spares.py`) |
| die | at most 2,750,000 um2 | 2,725,138 um2 (2325.60 x 1171.80 um) at 53% starting utilization with the spares' planned share |
| cell area on the final database before fill | release 2.0's target of 748,600 um2 | 762,698 um2, 753,209 without the spares: not held (0.6% over) |
| CI (`bash .ci/run`) | about 20 minutes | 8 passed, 0 failed, 479 s with an empty HOME, fresh clone of 0f53e98; later commits change only run records, docs and the README |

The per-stage slack table is `runs/stage_slack.rst`, the sign-off figures `runs/signoff.csv` and the release excerpt
`runs/release_2_1_excerpt.txt`, all from run `release-2.1`.

## Releases

| Release | Commit | Run | Verdict | Die (um2) | Cells at synthesis | Power, typical |
|---|---|---|---|---|---|---|
| 1.0 | bfa813b | `release-1.0` | SIGNOFF PASS, `u_accum` clock skew 0.264 ns open | 2,977,539 | 54,883 | 59.10 mW |
| 1.1 | ea870d4 | `release-1.1` | SIGNOFF PASS, nothing open | 2,977,539 | 54,883 | 58.95 mW |
| 2.0 | 95d9c28 | `release-2.0` | SIGNOFF PASS, nothing open | 2,698,967 | 39,144 | 55.99 mW |
| 2.1 | 0f53e98 | `release-2.1` | SIGNOFF PASS, nothing open | 2,725,138 | 39,335 | 55.93 mW |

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
| `bash .ci/run` | the test command: model self-test, vectors, the bench under sign-off with mutants and coverage, the clock-gating rules, the flow through global placement with its checks, early sign-off, check self-tests |
| `make release` | `make signoff`, then `signoff run signoff/arcus_spp.toml --release`; fails if either fails |
| `make signoff` | every stage to GDS, the own scripts (`make routed-checks`), the views, `signoff run` in full with `--record`, then `make signoff-checks` on sign-off's extraction |
| `make synth` ... `make gds` | one flow stage, redone when the content of its inputs changes |
| `make views`, `make views-update` | the hand-off views into `build/flow/views/` with their check; copy the LEF and models into `views/` |
| `make eco-rehearsal` | the metal ECO rehearsal on `build/flow/final.odb`: patch a copy, synthesize it, run `flow/eco_metal.tcl`, sign off `eco/arcus_spp_eco.toml` (not part of `make signoff` or `make release`) |
| `yosys -c scripts/area_by_unit.tcl` | the area at synthesis by unit and kind, hierarchy kept (`BUILD_DIR=`) |

The folders are `rtl/`, `tb/` (locked), `model/`, `constraints/`, `flow/`, `scripts/`, `views/`, `signoff/`, `doc/`
(specification, interface, integration notes, design review), `eco/` (the rehearsal's patch and sign-off
configuration), `runs/` and `tests/`.

## Open items and known weaknesses

- The cells other than spares come to 753,209 um2 on the final database, 0.6% over release 2.0's target of
  748,600 um2: the wider die and the cells that the channel's blockage moves out of the channel take more repair
  buffers at placement (run record "Release 2.1").
- The ECO's memory hold cells at the lag banks' pins find no free span within 20 um, since those pins lie inside the
  halo next to the read registers; legalization moves them 24 to 48 um (new cells, reported and kept).
- A register taken from the spares is not scanned, so logic that a metal ECO adds behind one is not covered by scan.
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
- The integration notes' table of the models' margins and the views self-test figures are still release 2.0's; the
  release 2.1 views pass the same check but those tables were not run again.
- The metal ECO rehearsal's sign-off runs from a copy outside the working area, so its lock step reads not
  applicable; the copy's testbench is the patched one by design.
