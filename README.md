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

## Status

The figures below come from the run `final-eco` (flow commit 9ee8cb8, sign-off run `make signoff
SIGNOFF_OUT=build/signoff-final`), unless the row names another run.

**Sign-off verdict: SIGNOFF PASS, 29 checks passed** (`signoff run signoff/arcus_spp.toml` in full, func and shift at the slow,
typical and fast corners; excerpt in `runs/final_signoff_excerpt.txt`, record in `runs/final_route.rst`). The
pending list is empty. A later run with the release bars on the same database (`signoff run signoff/arcus_spp.toml
--release`) read SIGNOFF PASS with 30 checks, its 18 recorded figures within 2% of `runs/signoff.csv`.

The routed database is the cut-row pass (rows stop 12 um short of each macro, memory clocks led on their read
registers) with a scripted ECO on the routed database (`flow/eco.tcl`), which repaired the last setup and hold
misses on an extraction read at sign-off's corner capacitance and routed 53 nets again. The same layout before the
ECO passed every check but slack (-0.382 ns setup, -0.003 ns hold; `runs/cut_row_signoff_excerpt.txt`). The
project's own scripts on the final database all passed (`make routed-checks` inside `make signoff`).

**RTL freeze** is declared at commit a3c9105 (`rtl/` tree 0f37cf56dd), with a die of 2431.20 x 1224.72 um
(2,977,539 um2) and a core of 2411.04 x 1202.04 um (2,898,166 um2) from the floorplan stage of flow commit 488d340;
see the run record "RTL freeze". After freeze an RTL change needs a reason from a report, a review or a failing test.

The design has one level: there is no hardened block inside it, so flat timing across a hierarchy does not apply.

![Routed layout](runs/route_layout.png)

The routed and filled layout of run `final-eco`: the previous-pulse memories west of the centre, the power
accumulator on the north edge and the two lag banks stacked on the south edge east of the centre; the TopMetal1
supply straps run upright over the whole core.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| compute clock, routed (slow, 5% OCV, 3% uncertainty) | 8.51 ns | sign-off WNS +0.100 ns, TNS 0 (func, slow); func typical +3.287, fast +4.491; shift slow +3.437, typical +5.286, fast +6.305 ns | `final-eco`, 9ee8cb8 |
| hold, routed | 0 ns | sign-off WNS +0.052 ns (func and shift, fast), +0.115 ns typical, +0.184 ns slow; TNS 0 everywhere | `final-eco`, 9ee8cb8 |
| routing | no overflow, no markers | 0 overflow (17.73% of resources), 0 router violations, 0 antenna violations after the ECO | `final-eco`, 9ee8cb8 |
| DRC, LVS | clean | DRC 0 markers over 862 KLayout rules (3,824 s); LVS clean, 174,407 instances, 63,101 nets, 237 ports | `final-eco`, 9ee8cb8 |
| SRAM clock skew (R8) | within 0.3 ns | 0.137 ns after the tree, 0.176 ns routed and extracted (both at u_acc_short, slow corner) | `final-eco`, 9ee8cb8 |
| static IR drop | 3% per rail | 0.040% (0.484 mV) on VDD and 0.044% (0.529 mV) on VSS, fed at 640 assumed TopMetal2 crossings per rail | `final-eco`, 9ee8cb8 |
| power | (reported) | 59.04 mW at typical on the `workload` run (macros 17.0, clock 10.1, leakage 0.014 mW) | `final-eco`, 9ee8cb8 |
| gate-level bench, equivalence | pass | gatesim 22 of 22 with latency 27 on the final netlist, equiv and rtl passed | `final-eco`, 9ee8cb8 |
| throughput | 1 sample a cycle | 1.0 sample a cycle | bench `workload`, a3c9105 |
| fixed latency | at most 35 cycles at the built K = 3 (37 at K = 4), equal for every gate | 27 cycles in every run, RTL and final netlist | `final-eco`, 9ee8cb8 |
| cells | about 32,000 | 54,879 logic cells, 62,709 placed before fill, 112,184 from synthesis with ABC's buffers | `final-eco`, 9ee8cb8 |
| outline | 2:1, 53% starting utilization | core 2411.04 x 1202.04 um (2.006:1), 53.0%; 56.3% after routing | `final-eco`, 9ee8cb8 |
| unit depth spread, routed (R4) | within 1.5 ns | 1.084 ns (whitening 1.563, lag 1.394, accumulate 0.479, CORDIC 1.120 ns slack, nominal extraction) | `final-eco`, 9ee8cb8 |
| register sinks (R5) | at most 24 | 22 on the routed netlist (u_lag.y_i_q[53]) | `final-eco`, 9ee8cb8 |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 caught | `final-eco`, 9ee8cb8 |
| coverage (lines, branches) | 90% | 905 of 905 lines, 264 of 265 branches | `final-eco`, 9ee8cb8 |
| CI (`bash .ci/run`) | about 20 minutes | 1,544 s, 6 passed, 0 failed (1,159 s at 78c5e9b on an idle machine; this run shared the cores with a rebuild) | fresh clone, 812c605 |

Stage run times of `final-eco` on 8 threads: synthesis 106 s (its netlist dates from 718d733 and its inputs have not changed since), floorplan 7 s, grid 4 s, global placement and scan
443 s, detailed placement 44 s, clock tree and repairs 197 s, global route 785 s, detailed route 2,141 s, ECO 677 s,
fill and views 19 s, GDS 14 s (4,437 s), and sign-off 70 minutes on 10 cores.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `arcus_spp` |
| `tb/` | self-checking testbench (Verilator) |
| `model/` | bit-exact Python reference model and the vector generator |
| `tests/cases/` | generated bench vectors (from `python3 -m model.gen_vectors`), and bad inputs for the flow's checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | own checks: sink count, unit paths, floorplan and scan targets, SRAM clock skew, scan shift, four-state run; layout picture and sign-off excerpt |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

## Use

The flow needs Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3, the IHP SG13G2 PDK under `$PDK_ROOT`
and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, vectors, sign-off function checks with mutants and coverage, flow through global placement with its checks, early sign-off, check self-tests |
| `make signoff` | every stage from synthesis to GDS, the project's own scripts on the result (`make routed-checks`), then `signoff run` in full with `--record`; outside CI, about two and a half hours |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | flow stages to GDS, each redone when the content of its inputs changes |
| `make routed-checks` | SRAM clock skew after the tree and routed, register sinks, per-unit paths, floorplan and scan targets, scan shift and the four-state run, on the final database |
| `make scan-shift`, `make four-state`, `make sram-skew` | single own checks on the final database |
| `make backend-selftest`, `make dftsim-selftest` | the skew, scan-shift and four-state scripts on their bad inputs |
| `make flow-ci`, `make place-checks`, `make check-selftest` | the project's own checks on the flow |
| `signoff run signoff/arcus_spp.toml --only lock,design,bench --out build/bench` | the bench under sign-off |
| `python3 -m model.gen_vectors` | regenerate `tests/cases/` |

`build/` is kept out of the repository. The locked planned size in `signoff/arcus_spp.limits.toml` is 64,000 cells,
twice the requirements' estimate of about 32,000. We sized `OVERSAMPLE` against 32,000, as the run record "Trial synthesis and the choice of OVERSAMPLE" explains.

## Open items and known weaknesses

- Mutant survivors with no bench test: an inverted clock on the idle shadow bank's clock gate (the bank loads the same
  stable snapshot half a cycle early) and the CORDIC's valid input stuck at 1 (it only holds the moment unit's clock
  gate open, so it changes power and no output). Other seeds leave flops whose lost reset is cleared by reset flops
  within the minimum reset length, and drain-counter bits that move the fall of PENDING by 4 to 8 `clk` cycles, inside
  the synchronizers' uncertainty, which the bench does not check cycle by cycle.
- The ORFS platform's copy of the SRAM Liberty gives the read-data pins a load limit of 6.4e-14 pF, which stops
  `repair_design`, so the flow reads the PDK's copy.
- IR drop was estimated at placement with default switching activity (3.30% on VDD at a 30 um TopMetal1 pitch), with
  the grid fed at its pins; sign-off, fed at the assumed TopMetal2 crossings, reads 0.04%. The two were not reconciled.
- The routed unit-path script and the SRAM skew script read the flow's own extraction with the platform's nominal
  rules. Sign-off reads 12% more capacitance at the slow corner, so the accumulator's slack (0.479 ns there, at the
  short lag bank's add, the same path that sign-off names) reads lower at sign-off, and the spread of 1.084 ns would
  grow by about that much.
- The memories hold their write inputs up to 1.05 ns after `A_CLK` at the slow corner, so every short path into
  `A_DIN` carries 0.66 ns delay cells at the pin, which delay the accumulator's long write paths too. Leading the
  memory clocks and the ECO's smaller cells recover part of that; the accumulator's write into `u_acc_short` stays
  the block's tightest path.
- The ECO reads the flow's extraction at sign-off's corner capacitance (1.12 and 0.88 times nominal), which matched
  sign-off's slack to the picosecond on the database before the ECO; it is a timing view for repair, not a check.
- A rebuild of every stage from a clean clone of 2fb16e4 through `make signoff`, on 8 threads (171 minutes), gave a
  byte-identical synthesized netlist, final DEF and final netlist, the same ECO figures, and a GDS that differs only
  in the date fields of its library and structure headers; its own routed checks passed and its sign-off run read
  SIGNOFF PASS, 28 checks, with the same figures (setup +0.100 ns, hold +0.052 ns, 59.04 mW). Outside the project's
  own checkout the lock check has nothing to compare and reads not applicable.
- The Kogge-Stone adders were not traded for area (see the run record on `OVERSAMPLE`).
