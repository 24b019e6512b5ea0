Cut-row routed database and its ECO
===================================

This pass went from the floorplan to GDS at flow commit 78c5e9b (the floorplan, grid and global placement ran on
its working tree, whose flow files 488d340 committed unchanged), and the ECO stage was added at 9ee8cb8. It was
judged twice by `signoff run signoff/arcus_spp.toml` in full: once before the ECO (`make signoff`, folder
`build/signoff-full`) and once after it (`make signoff SIGNOFF_OUT=build/signoff-final`).

Changes
-------

* The rows stop 12 um short of each macro (`cut_rows`), so the Metal1 followpin rails no longer cross the macros.
  318 rows became 594.
* Each memory's `A_CLK` is led rather than centred (record "Third routed database"): the pin moves one buffer up its
  branch of the tree while its latest read register is clocked under 0.1 ns after it. After the tree the read
  registers stood 0.025 to 0.142 ns after their memory's clock, against -0.234 to +0.163 ns before.
* The memory hold repair then needed 447 delay cells after the tree (285, 135 and 27 in three rounds), against 509.

Flow figures (our extraction, the platform's nominal rules)
-----------------------------------------------------------

===========================  ===========  ==========
stage (func)                 setup slow   hold fast
===========================  ===========  ==========
after the tree               +0.313       +0.061
global route                 +0.099       +0.049
routed                       +0.036       -0.005
after the ECO                +0.180       +0.049
===========================  ===========  ==========

Global routing ended with no overflow (17.73% of the resources used, 3,291,177 um of wire). Detailed routing ended
with 0 violations, then 9 antenna nets, mended in one round, and 0 violations again.

Sign-off before the ECO
-----------------------

Every check passed but slack (excerpt in `runs/cut_row_signoff_excerpt.txt`): DRC ran 862 rules with no marker in
3,597 s, where the first run had 175,206 Metal1 markers inside the macros, and LVS compared 174,406 instances and
63,099 nets with no fault, where the first run had 252,405 at the macro edges. Setup missed by 0.382 ns at 14
endpoints (TNS -2.811 ns). The five that the report lists all end in the short lag bank's add: its write into
`u_acc_short` `A_DIN[63]` and the result registers `acc_short_im[24..30]`, from `u_accum.keep_old_q[3]` and
`u_lag.round_im_q[5]`. Hold missed by 0.003 ns at `u_acc_power` `A_DIN[26]` at the fast corner.

The worst path carries two 0.66 ns hold cells at the pin and two weak gates driving long wires (a nand2_1 into
93 fF at 0.88 ns slew, a nor2_1 into 61 fF), which our extraction had timed 0.42 ns faster: sign-off's SPEF is the
same extraction with its capacitance unit at 1.12 pF at the slow corner and 0.88 pF at the fast one.

ECO
---

The ECO stage (`flow/eco_extract.tcl`, `flow/eco.tcl`) extracts the routed database with the kit's rules in a
session of its own, reads it at sign-off's corner capacitance, and then reads exactly sign-off's figures: setup
-0.382 ns, hold -0.003 ns. It shrank 4 memory hold cells whose pins kept 0.05 ns of hold, upsized 9 cells on the
setup paths, added 2 hold cells at memory pins, and routed 53 nets again with 0 violations and 0 antenna nets. Its
own reading after the repair was +0.106 ns setup and +0.052 ns hold. Run time 34 s for the extraction and 643 s for
the ECO on 8 threads.

Run times
---------

On 8 threads (`build/flow/logs/*.seconds`): synthesis 106 s, floorplan 7 s, grid 4 s, global placement and scan
443 s, detailed placement 44 s, clock tree and repairs 197 s, global route 785 s, detailed route 2,141 s, ECO 677 s,
fill and views 19 s, GDS 14 s; 4,437 s in all. Sign-off took 66 minutes on 7 cores before the ECO.

Sign-off after the ECO
----------------------

`make signoff SIGNOFF_OUT=build/signoff-final` on the database after the ECO: the project's own scripts passed
(`make routed-checks`: SRAM clock skew 0.137 ns after the tree and 0.176 ns routed, register sinks at most 22,
per-unit spread 1.084 ns, floorplan and scan targets, scan shift through all nine chains, the four-state run), and
sign-off read, in 70 minutes on 10 cores::

    SIGNOFF PASS arcus_spp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====  ======  ==============  ==============
mode   corner  setup WNS (ns)  hold WNS (ns)
=====  ======  ==============  ==============
func   slow    +0.100          +0.184
func   typ     +3.287          +0.115
func   fast    +4.491          +0.052
shift  slow    +3.437          +0.184
shift  typ     +5.286          +0.115
shift  fast    +6.305          +0.052
=====  ======  ==============  ==============

TNS is 0 at every mode and corner. The worst setup path is `u_accum.keep_old_q[2]` to `acc_short_re[26]`, the
short lag bank's add; the worst hold is the scan path into `acc_short_im[0]`. DRC ran 862 rules with no marker in
3,824 s; LVS compared 174,407 instances, 63,101 nets and 237 ports clean; 0 antenna nets. IR drop 0.040% on VDD and
0.044% on VSS; power 59.04 mW at the typical corner on the `workload` run. Mutants 29 of 30 and 19 of 20, coverage
905 of 905 lines and 264 of 265 branches, gate simulation 22 of 22 runs with a latency of 27 cycles on the final
netlist. The excerpt is `runs/final_signoff_excerpt.txt`, and the run's figures are in `runs/signoff.csv`.

A second run on the same database with the release bars (`signoff run signoff/arcus_spp.toml --release -j 7 --out
build/signoff-release`, 26 minutes) read::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS arcus_spp: 30 passed; not applicable: frozen, rebuilt, levels, faults

A rebuild from a clean clone of 2fb16e4 through `make signoff` (171 minutes, 8 threads) gave byte-identical
`synth.v`, `final.def` and `final.v`, a GDS that differs only in its BGNLIB and BGNSTR date fields, passing own
routed checks, and::

    SIGNOFF PASS arcus_spp: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
