run,date,commit,rtl,stage,cells,area_um2,utilization_pct,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,note
first-placement,2026-12-22,b3f17fc+,b1ef94e866,place,56212,1615562,54,-0.029,-0.064,-0.177,,,K=4; first full RTL set through placement; scan_in held low in func after check_setup found 9 unconstrained chain inputs
k3-placement,2026-12-22,a3c9105,0f37cf56dd,place,54883,1565824,54,0.105,0.000,-0.185,,,K=3 from the RTL's own default; sink count largest 21; unit spread 1.018 ns placed
strap-pitch-30,2026-12-22,17d359a+,0f37cf56dd,place,54883,1565751,54,-0.055,-0.338,-0.182,,,"TopMetal1 straps every 30 um, centred; IR estimate 3.30% VDD / 1.12% VSS at default activity; unit spread 1.502 ns placed"
first-route,2026-12-23,d2a1d37,0f37cf56dd,route,54883,1615409,56,-0.469,-2.310,0.010,0,0,"flow reports with estimated RC; sign-off extraction gives setup -0.962 ns at the accumulator add; router violations 0 after three antenna rounds"
second-route,2026-12-23,eecf3b2,0f37cf56dd,route,54883,1630267,56,-0.214,-0.457,-0.013,0,0,"sign-off extraction (timing and layout groups only); ports and scan_en buffered, setup repaired with margin, long wires buffered; own extraction +0.111 ns"
third-route,2026-12-23,1d09c20,0f37cf56dd,route,,1632958,56,-0.095,-0.202,0.005,0,0,"sign-off timing and layout groups only; memory read path at u_acc_long with A_CLK 0.5 ns after its read registers; routed SRAM skew 0.396 ns"
cut-row-route,2026-12-23,78c5e9b,0f37cf56dd,route,62707,1631164,56,-0.382,-2.811,-0.003,0,0,"full sign-off run: every check passed but slack; DRC 862 rules and LVS clean after the rows were cut at the macros; memory clocks led on their read registers"
final-eco,2026-12-23,9ee8cb8,0f37cf56dd,route,62709,1631229,56,0.100,0.000,0.052,0,0,"SIGNOFF PASS, 29 checks; ECO on the routed database: 4 memory hold cells shrunk, 9 cells upsized, 2 hold cells added, 53 nets routed again"
balanced-tree,2026-12-23,2825c10,0f37cf56dd,route,62661,,56,0.075,0.000,0.052,0,0,"SIGNOFF PASS, 29 checks, fresh clone; clock tree balanced (clk skew 0.528 to 0.310 ns), ECO with small memory hold cells and a slew mend; own clock-tree check misses u_accum unit skew 0.264 ns (pending)"
release-1.0,2026-12-23,bfa813b,0f37cf56dd,route,62661,,56,0.075,0.000,0.052,0,0,"release 1.0: --release SIGNOFF PASS, 31 checks, lock and rebuilt views passed; fresh clone, flow stages at ce6a309 (synthesis to placement) and bfa813b (tree onward), same inputs; DEF and netlist equal to balanced-tree's; own u_accum unit skew 0.264 ns stays pending"
unit-balance,2026-12-24,1a15b7c,0f37cf56dd,route,62661,,56,0.074,0.000,0.051,0,0,"SIGNOFF PASS, 30 checks, built from an empty build folder with the stage inputs of 43a1cd1, views and record at 1a15b7c; ECO balances each unit's clock on the routed wires: 31 leaves of u_accum changed, u_accum skew 0.264 to 0.235 ns; make signoff-checks passed whole; nothing pending"
release-1.1,2026-12-24,ea870d4,0f37cf56dd,route,62661,,56,0.074,0.000,0.051,0,0,"release 1.1: make release in a fresh clone from an empty build folder, all at ea870d4: make signoff SIGNOFF PASS 30 checks (record unchanged), signoff-checks passed, then --release SIGNOFF PASS 31 checks (lock, rebuilt, record); DEF and netlist equal to unit-balance's; nothing pending"
area-brent-kung,2026-12-24,7304de9+,0f37cf56dd,place,42265,1452877,54,-0.206,-2.209,-0.179,,,"step A of record Area recovery: Brent-Kung adders everywhere, 672,181 um2 at synthesis; die 2340.96 x 1179.36 um"
area-map-a,2026-12-24,7304de9+,0f37cf56dd,place,37895,1418429,54,-0.254,-1.666,-0.184,,,"step B: A with ABC map -a, 631,457 um2; through the tree stage setup -0.357 ns on one CORDIC path behind 23 rebuffer cells in series, +0.115 ns once removed"
area-nf,2026-12-24,7304de9+,0f37cf56dd,place,33337,1393026,54,-0.552,-18.632,-0.172,,,"step C: A with ABC &nf, 603,915 um2; CORDIC and accumulator lose 0.3 ns; not taken"
area-nf-kogge-stone,2026-12-24,7304de9+,0f37cf56dd,place,35221,1417876,54,-1.305,-99.155,-0.162,,,"step D: C with Kogge-Stone in the CORDIC and the accumulator, 618,494 um2; the CORDIC's placement worse; not taken"
area-nf-sklansky,2026-12-24,7304de9+,0f37cf56dd,place,33696,1394900,54,-0.642,-27.016,-0.180,,,"step E: C with Sklansky in the CORDIC and the accumulator, 604,884 um2; not taken"
area-sklansky,2026-12-24,14f1bd6,0f37cf56dd,place,38508,1416493,54,-0.239,-1.965,-0.174,,,"step F, taken: B with Sklansky in the CORDIC and the accumulator, 631,557 um2, die 2304.48 x 1164.24 um"
channel-gated-feed,2026-12-24,a6fc3b1+,0f37cf56dd,cts,38508,,54,-0.383,-1.626,0.060,,,"channel end buffers on the moment unit's gated clock as well: the tree builder lifted the free tree to 3.0 to 3.4 ns (skew 0.499 ns after balance), stopped; gated registers moved out of the channel instead"
area-first-route,2026-12-24,14f1bd6+,0f37cf56dd,route,38508,,54,0.078,,0.050,0,0,"first route of step F with channel feed on clk only: ECO repaired -0.451 to +0.078 ns but left a resized memory-input driver's net unrouted; u_moment spread 0.286 ns from 24 gated registers in the channel, insertion 2.563 ns"
area-mask-span,2026-12-24,a1903ca,a8e5b0d18c,cts,38619,,54,-0.684,-3.180,0.060,,,"step G: accumulator mask copies at 10 bits (sink count 32 to 20), 642,836 um2; placement -0.718 ns and after the tree -0.684 ns in the lag unit's gate sum (two Brent-Kung adders in series); stopped"
area-sklansky-lag-moment,2026-12-24,6719598,d3301668e8,place,39202,1427194,54,-0.227,-1.918,-0.183,,,"step H: Sklansky in the lag and moment units too, two load strobe copies; 643,437 um2; placement within 3% of the period; after the tree and its repair setup -0.042 ns, hold +0.062 ns (fast), skew 0.230 ns placed; global route and later not finished in this session"
area-step-h-route,2026-12-24,5cc2108,d3301668e8,route,39202,1493890,,0.154,0.000,0.050,0,0,"step H routed: ECO -0.024 to +0.153 ns, hold +0.051 ns, insertion 2.480 ns; final cell area before fill 743,378 um2 (scripts/cell_area.tcl); sign-off in full without --record: 30 checks pass, record fails on release 1.1's record, power 55.62 mW; routed sink count 25 at u_lag.lookup_copy_q[0] (its 24 loads and the next flop's scan input), so the lookup strobe got a fourth copy"
area-lookup-copies,2026-12-24,0fea011+,6633aedd92,route,39144,1491513,54,0.106,,0.050,0,0,"step I: lookup strobe in four copies, 639,948 um2, outline 2310.72 x 1168.02 um, placement -0.126 ns; global route -0.341 ns after a chain removal with no repair after it; ECO -0.228 to +0.106 ns but the latest register at 2.516 ns over the 2.5 ns insertion limit (long leaf nets), and legalization moved two channel cells 257 and 290 um; not taken"
area-eco-passes,2026-12-24,ac56360+,6633aedd92,route,39144,1491520,54,-0.107,,-0.032,0,0,"step I with the ECO in passes (displacement guard, RSZ-0074 retry without buffering), insertion trim within the skew bound (latest 2.460 ns on the ECO's parasitics) and u_acc_long's clock moved up one buffer; ECO read +0.108 / +0.059 ns but signoff --only slack read setup -0.107 ns (kept register u_accum.keep_old_q[6]) and hold -0.032 ns (u_acc_long A_DIN[63]); final cell area 741,008 um2; not taken"
area-eco-second-round,2026-12-24,ad15cea,6633aedd92,route,39144,,54,-0.044,,0.041,0,,"by hand: eco_extract.tcl and eco.tcl of ad15cea on area-eco-passes' eco.odb (7 threads), then finish.tcl; its extraction of the input matched sign-off (-0.107 / -0.032 ns) and read the latest register at 2.504 ns; four passes; signoff --only slack: hold +0.041 ns, setup -0.044 ns on u_accum.keep_old_q[6]_reg (kept from repair); not a flow stage"
area-eco-rounds,2026-12-24,606686b,6633aedd92,route,39144,1491765,54,0.059,,0.028,0,0,"step I routed database of area-eco-passes with the ECO in two rounds, the insertion trim by register with room within 20 um, and room made for resized cells by tie cells and cells with 1 ns of slack; signoff --only slack setup +0.059 ns, hold +0.028 ns; latest register 2.469 ns, unit spreads within 0.168 ns (signoff-checks); routed-checks PASS; final cell area 741,253 um2; release candidate, views committed in 95d9c28"
release-2.0,2026-12-25,95d9c28,6633aedd92,route,39144,1491765,54,0.059,0.000,0.028,0,0,"release 2.0: make release SIGNOFF_JOBS=10 in a fresh clone of 95d9c28 from an empty build folder (110 min): make signoff SIGNOFF PASS 29 checks, signoff-checks passed, --release SIGNOFF PASS 30 checks, lock not applicable outside the working area; clone moved beside the working copy, make release SIGNOFF_JOBS=14 again on the same build folder with every stage kept: make signoff SIGNOFF PASS 30 checks (lock passed), signoff-checks passed, --release SIGNOFF PASS 31 checks (lock, rebuilt, record); DEF and netlist equal to area-eco-rounds; 55.99 mW; nothing pending"
spares-channel,2026-12-25,847adde+,575853ecfb,route,39335,1510682,54,0.138,,0.055,0,0,"spare groups (64, 10 with an hclk register) with their registers on the clock trees, revision and reserved STATUS ties kept, partial blockage over the lag-bank channel in global placement (channel 50.9% at placement, release 2.0 62.9%), ECO without making room (1 pass a round, no cell kept); signoff --only (19 checks, function, drc, lvs aside) PASS but 56.86 mW against 55.99 (+0.85 mW from the clocked spares), clock skew figure 0.304 ns; final cell area 760,170 um2 with 9,489 um2 of spares"
spares-tied,2026-12-25,6dbbf9d+,575853ecfb,route,39335,1513210,54,0.163,0.000,0.057,0,0,"spare registers' clocks tied low; signoff --only (18 checks, function, drc, lvs aside) PASS, 55.93 mW, IR 0.071% / 0.054%, clock skew figure 0.262 ns; routed-checks PASS; chip grid at 600 um 0.070% / 0.076%; final cell area 762,698 um2 (spares 9,489 um2, 1.24%); flow committed as 662861a with its views; release 2.1 candidate"
eco-rehearsal,2026-12-25,662861a+,,eco,,1513210,,0.163,0.000,0.057,,0,"metal ECO rehearsal on spares-tied's final.odb (make eco-rehearsal ECO_RECORD=1): revision 1 to 2 by two tie swaps, ANY_ERR from spare group 32 (hclk register, NOR, NAND, inverter) on reserved STATUS bit 10's net, clock joined to clknet_leaf_0_hclk; 6 cells used, 11 nets changed, 14 rerouted; signoff eco/arcus_spp_eco.toml --record SIGNOFF PASS 29 checks (frozen base_layers, placement, ports, pins, pin_order, outline 0 changes; equiv with the patched RTL); not a release"
eco-rehearsal-release,2026-12-25,1a12632,,eco,,1513210,,0.163,0.000,0.057,,0,"the same on the release clone's own final.odb (DEF byte-equal to spares-tied): make eco-rehearsal FLOW=<release>/build/flow, SIGNOFF PASS 30 checks, record 18 of 18 against eco/signoff.csv; not a release"
release-2.1,2026-12-25,0f53e98,575853ecfb,route,39335,1513210,54,0.163,0.000,0.057,0,0,"release 2.1: make release SIGNOFF_JOBS=10 in a fresh clone beside the locked files at 662861a from an empty build folder: every stage, routed-checks PASS, views, recording run SIGNOFF PASS 30 checks, then make signoff-checks failed on the own clock-tree script (74 tied spare clocks counted as unclocked); after 0f53e98 (that script only), make release SIGNOFF_JOBS=12 again in the same clone with every stage kept: recording SIGNOFF PASS 30 checks (lock passed), signoff-checks PASS, --release SIGNOFF PASS 31 checks (lock, rebuilt 6 of 6, record 18 of 18); DEF and netlist equal to spares-tied; 55.93 mW; nothing pending"
hreset-mend-first,2026-12-25,ea062d0,91056cd133,route,39330,1499796,54,0.117,0.000,0.052,0,0,"apply request kept through hresetn (req clears only with both reset pins low); die fixed at release 2.1's outline; make signoff SIGNOFF_JOBS=12 until the recording run: routed-checks FAIL on the spare check alone (spare_revision_2 15.2 um from its tie, 15 allowed); signoff 29 checks passed, rebuilt failed (views still release 2.1's), DRC 0, LVS, gatesim 24 of 24, crossings with rst_n -> req listed; 55.81 mW; signoff-checks not run; run record Release 2.2"
hreset-mend,2026-12-25,fd0f5a3,91056cd133,route,39330,1499709,54,0.167,0.000,0.050,0,0,"revision spares set again beside their ties after global placement (all within 4.8 um); flow extraction figures, no sign-off run on this build; routed-checks PASS (spares 9,580 um2, 1.28%, 65 groups, every register within 145.8 um; SRAM skew 0.280 ns at most; unit spread 1.027 ns); views-update PASS, LEF outline and pins equal to release 2.1's; chip-grid-ir at 600 um 0.070% VDD, 0.064% VSS at 55.76 mW"
release-2.2,2026-12-25,7a7fb28,91056cd133,route,39330,1499689,54,0.092,0.000,0.053,0,0,"release 2.2: make release SIGNOFF_JOBS=10 in a fresh clone beside the locked files at 4345b45 from an empty build folder: every stage, routed-checks PASS, views PASS; stopped as the recording run began (placement mirrored 15,728 cells against hreset-mend's 15,729, so the committed views would fail rebuilt); the clone's views committed (7a7fb28) and make release run again in the same clone, every stage kept: recording SIGNOFF PASS 30 checks, signoff-checks PASS (reset order +0.919 / +0.308 ns), --release SIGNOFF PASS 31 checks (lock, rebuilt 6 of 6, record 18 of 18); 55.76 mW, IR 0.054% / 0.044%, clk insertion 2.425 ns, skew 0.259 ns, unit spread 0.965 ns, SRAM skew 0.295 ns; cell area 749,177 um2 (739,597 without spares)"
