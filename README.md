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

The block is **not signed off**. The RTL, testbench, reference model, constraints and the whole flow to GDS are in place,
and the first routed database has been through a full sign-off run (run record "First full sign-off run", flow commit
d2a1d37). Setup misses by 0.962 ns at the accumulator's add after extraction, the SRAM read-data pins are overloaded,
port buffers are missing, one SRAM's read registers are 0.315 ns from its clock and the Metal1 rails touch the macros,
so timing, electrical, clocks, LVS and the skew script fail. A second pass of the back end (commit eecf3b2: port
buffers, centred memory clocks, more setup margin, +0.052 ns at global route) has not been routed yet. The DRC run
did not finish. Each miss stands in `signoff/pending` with its figure and cause.

**RTL freeze** is declared at commit a3c9105 (`rtl/` tree 0f37cf56dd), with a die of 2431.20 x 1224.72 um
(2,977,539 um2) and a core of 2411.04 x 1202.04 um (2,898,166 um2) from the floorplan stage of flow commit 488d340;
see the run record "RTL freeze". After freeze an RTL change needs a reason from a report, a review or a failing test.

![Routed layout](runs/route_layout.png)

The routed and filled layout of run `first-route`.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| compute clock (slow, 5% OCV, 3% uncertainty) | 8.51 ns | placed WNS -0.055 ns, TNS -0.338 ns (func), CORDIC | `strap-pitch-30`, 718d733 |
| hold (fast) | 0 ns | placed -0.182 ns, before the clock tree and hold repair | `strap-pitch-30`, 718d733 |
| compute clock, routed | 8.51 ns | sign-off setup -0.962 ns (func, slow, extracted), 19 endpoints; flow estimate -0.469 ns | `first-route`, d2a1d37 |
| hold, routed | 0 ns | +0.010 ns (fast), +0.184 ns (slow), both modes | `first-route`, d2a1d37 |
| routing | no overflow, no markers | 0 overflow, 0 router violations, 0 antenna violations | `first-route`, d2a1d37 |
| SRAM clock skew | within 0.3 ns | 0.194 ns after the tree, 0.315 ns routed and extracted (u_acc_short) | `first-route`, d2a1d37 |
| gate-level bench, equivalence | pass | gatesim 22 of 22, equiv and rtl passed | `first-route`, d2a1d37 |
| throughput | 1 sample a cycle | 1.0 sample a cycle | bench `workload`, a3c9105 |
| fixed latency | at most 37 cycles, equal for every gate | 27 cycles in every run | bench, a3c9105 |
| cells | about 32,000 | 54,883 without buffers, 112,184 with them | `k3-placement`, a3c9105 |
| outline | 2:1, 53% starting utilization | core 2411 x 1202 um, 53.0% | `k3-placement`, a3c9105 |
| unit depth spread (routed) | within 1.5 ns | 1.502 ns placed (whitening 1.447, lag 0.969, accumulate 0.611, CORDIC -0.055 ns slack) | `strap-pitch-30`, 718d733 |
| register sinks | at most 24 | 21 on the synthesized netlist, 22 on the routed one | `first-route`, d2a1d37 |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 caught | sign-off `mutants`, 1e26a25 |
| coverage (lines, branches) | 90% | 905 of 905 lines, 264 of 265 branches | sign-off `coverage`, 1e26a25 |
| CI (`bash .ci/run`) | about 20 minutes | 1,176 s, 6 passed, 0 failed | fresh clone, 24efa45 |
| static IR drop | 3% per rail | 0.04% (VDD) and 0.05% (VSS) at 58.6 mW, fed at 640 TopMetal2 crossings per rail | `first-route`, d2a1d37 |
| DRC, LVS | clean | LVS fails at the macro edges (Metal1 rails); DRC not finished | `first-route`, d2a1d37 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `arcus_spp` |
| `tb/` | self-checking testbench (Verilator) |
| `model/` | bit-exact Python reference model and the vector generator |
| `tests/cases/` | generated bench vectors (from `python3 -m model.gen_vectors`), and bad inputs for the flow's checks |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | own checks: sink count, unit paths, floorplan and scan targets, layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

## Use

The flow needs Yosys with `read_slang`, OpenROAD, Verilator, KLayout, Python 3, the IHP SG13G2 PDK under `$PDK_ROOT`
and the `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-test, vectors, sign-off function checks with mutants and coverage, flow through global placement with its checks, early sign-off, check self-tests |
| `make synth`, `make floorplan`, `make pdn`, `make place`, `make cts`, `make grt`, `make route`, `make final` | flow stages to GDS, each redone when the content of its inputs changes |
| `make scan-shift`, `make four-state` | scan shift through every chain and the four-state reset run on the final netlist |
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
- The locked timing limits give the AHB-Lite input budget to the bus inputs but not to `hresetn`. The AHB-Lite flops
  reset directly from `hresetn`, so the sign-off configuration adds the same 11 ns budget for it.
- The ORFS platform's copy of the SRAM Liberty gives the read-data pins a load limit of 6.4e-14 pF, which stops
  `repair_design`, so the flow reads the PDK's copy.
- IR drop was estimated at placement with default switching activity (3.30% on VDD at a 30 um TopMetal1 pitch), with
  the grid fed at its pins; sign-off, fed at the assumed TopMetal2 crossings, reads 0.04%. The two were not reconciled.
- The routed unit-path script uses estimated parasitics and names the SRAM read path as the accumulator's worst, while
  sign-off's extraction finds the three-input add 0.96 ns short, so its routed spread (0.969 ns) is not yet trusted.
- The Kogge-Stone adders were not traded for area (see the run record on `OVERSAMPLE`).
