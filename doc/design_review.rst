Arcus-SPP design review
=======================

The plan was reviewed against the requirements before design work started, by working concrete cases through it. The
findings below were fixed in the specification. A second reading of the plan added cases S1 to S3, and our own work on
the specification added F1 to F4. Each row names the bench run (`+test=` name) or flow run that covers it. The results of
those runs are in the run records and the README.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - K = 4, 8 gates, dwells back to back with an apply pending. The next dwell needs new coefficients while old gates
       still need the old scale factors and weights for up to 26 cycles, so one switch instant mixes the dwells.
     - serious
     - Two shadow banks and a bank tag per gate. Each stage reads its gate's bank. Busy until the old bank has drained.
     - bench `apply_min` (G = 1), `apply_max` (G = 512)
   * - R2
     - A long dwell with an apply pending. `hresetn` or a software write during the wait changes live registers while
       the request is in the synchronizer, so the shadow bank can load a mix of values.
     - serious
     - APPLY snapshots the registers into hold registers that only it loads and `hresetn` does not clear. Only these
       cross. A new APPLY is refused while pending.
     - bench `hreset_pending`, `reset_sweep`
   * - R3
     - With registered AHB-Lite inputs the first read after `hresetn` returns stale data and every later read the
       previous read's data. ERROR responses become impossible.
     - serious
     - AHB-Lite inputs decoded straight into the registered outputs.
     - bench `regs`
   * - R4
     - Lag multiply stage 5.9 to 6.7 ns but accumulate stage 2.8 to 3.6 ns at the slow corner, a spread above 3 ns
       against 1.5 ns allowed.
     - serious
     - Every unit cut to about 6 to 7 ns. The accumulate stage takes the last rounding, the gate sum, the bank select
       and the 32-bit add.
     - flow script `unit_paths` on placed timing, and on sign-off's own slow-corner extraction of the final database
       (`make signoff-checks`)
   * - R5
     - A whitening sample bit drives 48 partial products. Synthesis merges equal copies. CORDIC direction bits and
       lag-unit registers were not replicated.
     - serious
     - Every word-steering register replicated with a keep attribute to at most 24 sinks.
     - flow script `sink_count` on the synthesized and routed netlists
   * - R6
     - With 8 gates back to back a broadcast interval puts 3 of 8 gates in the wrong bank, and a moment clock gate
       enabled from the aligner closes on gates still inside.
     - minor
     - Valid, interval, first, last and bank bits travel as tags. The moment clock gate's enable is the OR of its own
       stages' valid tags.
     - bench `short_dwells`, `workload`
   * - R7
     - Full-scale -32768 on consecutive pulses gives a 33-bit lag product of 2^31. An 8-bit cut wraps it negative. The
       CORDIC pre-rotation and gain need 34 bits.
     - minor
     - The 33-bit sum is cut by 9 bits, so 2^31 becomes +2^22. The CORDIC is 34 bits wide.
     - bench `short_dwells`, model self-test
   * - R8
     - SRAM read at the slow corner leaves about 1.1 ns for wire and skew, not 1.3 ns.
     - minor
     - Read registers at the macro pins, skew between `A_CLK` and them held within 0.3 ns. The clock repair leads each
       memory's `A_CLK` ahead of its read registers, within the bound that the specification's channel clocking
       paragraph gives, and buffers read data whose register stands over 100 um from the pin.
     - skew report after clock tree and routing (`make sram-skew`), and on sign-off's own extraction at the slow and
       fast corners (`make signoff-checks`); sign-off `slack` on the read paths
   * - R9
     - `VDD!` is only 38.8 um tall at the macro's pin edge and lies at a different height in each orientation, so a
       uniform Metal5 pitch can miss it.
     - minor
     - Metal5 straps placed by query over each macro's supply pin bands.
     - sign-off `macros` and `grid`, flow script `check_floorplan`
   * - R10
     - Whitening needs 2K multipliers. The plan had 10 spare cycles, not 9. At K = 3 a registered accumulator write lands
       on the next gate's read. On a first pulse both lag banks must be written.
     - minor
     - Counts corrected. The accumulator writes straight from the adder. Both banks are cleared on the first pulse.
     - bench `workload`, `short_dwells`; other K by the model and synthesis only
   * - S1
     - A read whose address phase falls in the data phase of a write to the same register returns the old value, and a
       STATUS read right after APPLY shows no apply pending.
     - serious
     - Any transfer whose address phase falls in a write's data phase gets one wait state and is decoded after the
       write has taken effect.
     - bench `regs`
   * - S2
     - `hresetn` alone during a pending apply clears the request. A later APPLY is accepted and the acknowledge of the
       earlier one is taken for it, so a configuration is reported live but never used.
     - serious
     - Acknowledge right after the copy. A separate busy level, synchronized into the fabric with a synchronizer that
       resets to busy, stays set until the old bank has drained. APPLY is refused while any of them is set.
     - bench `hreset_pending`, `reset_sweep`
   * - S3
     - With `hresetn` taken through a synchronizer, a transfer issued in the first cycle after reset is lost, with
       either reset value of `hreadyout`.
     - serious
     - The AHB-Lite flops reset directly from `hresetn`, which AHB-Lite releases synchronously. `hresetn` is timed as a
       synchronous input with the AHB-Lite input budget of the locked limits, and recovery and removal checks.
     - bench `regs`, `reset_both`; sign-off timing (its port budget and the recovery and removal paths)
   * - F1
     - An out-of-range gate count or dwell length written over AHB-Lite cannot be refused, because the ERROR response must
       start in the first data-phase cycle, before `hwdata` is known.
     - minor
     - Both fields hold the value minus one, so every code is legal (1 to 512 gates, 1 to 64 pulses).
     - bench `regs`
   * - F2
     - A compute reset while the fabric is taking an acknowledge loses the copied bank although the fabric completed the
       handshake.
     - minor
     - Specified: a compute reset returns the compute side to its reset configuration, and software repeats the APPLY.
       PENDING reads 1 while the compute side is in reset.
     - bench `reset_compute`, `reset_sweep`
   * - F3
     - An apply waits for the first pulse of the next dwell, so it never completes while no samples arrive.
     - minor
     - Specified as intended behaviour, so that a dwell never mixes two configurations.
     - bench `apply_min`
   * - F4
     - A lag sum of exactly zero has no phase, and the CORDIC returns about 99.9 degrees for it.
     - minor
     - Specified bit-exactly. The magnitude is 0, so software can tell.
     - bench `short_dwells`, model self-test

Release 2.0
-----------

The plan as changed for release 2.0 (adders mapped by slack, the smaller outline, the channel between the lag banks
clocked from its open ends) was read again against the requirements in the same way. Its cases are V1 to V6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The two channel branches start about 0.97 ns apart on the plan's 100 um a buffer model. Each lag bank's
       read registers lie in both halves, so half of them would sit on a different branch from their `A_CLK`, with
       OCV on up to 1.25 ns of unshared tree.
     - serious
     - The branches are balanced with the rest of the tree at the tree stage, and the memory clock step leads each
       memory's `A_CLK` ahead of its read registers, whichever half they stand in. Stated in the specification.
     - tree stage log (`memory clock:` lines, read registers 0.002 to 0.137 ns after `A_CLK` on both lag banks);
       sign-off's SRAM skew and `make signoff-checks` (SRAM skew within 0.3 ns)
   * - V2
     - Hold at the lag banks' `A_DIN` and on scan links between registers on different channel branches, with a
       one-mux data path at fast.
     - minor
     - The memory hold step puts delay cells at each `A_DIN` that misses the macro's hold, as before. Scan links are
       timed in `shift` at fast.
     - sign-off timing, hold at fast in `func` and `shift`; ECO log (`memory hold` lines)
   * - V3
     - On the plan's model (a buffer every 100 um, 0.12 ns each) the south corners lie 2,284 um from `clk`, which
       would give 2.74 ns of insertion against the 2.5 ns allowed.
     - minor
     - The model is coarse: the tree uses `sg13g2_buf_8` and `sg13g2_buf_16` on Metal4 and Metal5 and reached
       2.5 ns in the larger release 1.1 die. The limit stays as specified and is measured. On routed wires the
       smaller die's tree came to 2.512 ns, and the ECO's insertion trim resizes tree buffers on the latest
       registers' clock paths until they lie within 2.47 ns.
     - `make signoff-checks` (clock tree, insertion at slow on sign-off's extraction): 2.469 ns on release 2.0
       (run `release-2.0`)
   * - V4
     - A channel half without registers would get a clock buffer with no load, and a moved memory would leave a
       buffer inside a macro.
     - minor
     - The buffers' places come from the two banks' queried outlines, and a half without registers gets no buffer.
       Registers on gated clocks are moved out of the channel before the tree.
     - tree stage log (`clock channel:` lines); `check_placement` in the tree stage
   * - V5
     - The floorplan text calls the band between the macro rows free of macros, but `u_acc_long` stands in it in the
       east column.
     - minor
     - The text now names the east column's band between `u_acc_long` and `u_acc_power`.
     - specification, Floorplan
   * - V6
     - The specification still gave the release 1.1 synthesis counts and not the release 2.0 adder choice.
     - minor
     - The Sizes section now gives the release 2.0 figures and the adder choice. K = 3 stays the nearest to the
       estimate.
     - run record "Area recovery"

Release 2.1
-----------

The plan for release 2.1 (spare groups, the revision field on tie cells, room in the lag-bank channel and the metal-only
ECO path) was read once against the requirements by a reader who had no part in it and got only the requirements and
the plan. Its cases are M1 to M12.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A metal-only ECO adds no cell, so the channel's free sites end as filler cells. The room serves only a repair
       before tape-out, and the partial blockage holds only in global placement, since the detailed placer keeps every
       cell out of any placement blockage.
     - major
     - The plan now says that the room serves the timing ECO before tape-out and that a metal fix in the channel uses
       its spare groups. The blockage guides global placement and is then taken out, and the channel's density is
       measured after placement.
     - run record "Release 2.1" (channel density at placement, ECO moves and kept cells); spare check (a group in the
       channel)
   * - M2
     - Taking the channel from 63% to 50% pushes a fifth of its cells (read registers, bank select, adders) out
       through the two open ends, up to 392 um, which the read path's 1.1 ns of wire and skew cannot take. "A fifth
       of the sites stay free" was wrong, and the channel's size was not given.
     - major
     - The plan gives the channel (62 um between the macros, 38 um inside the halos) and the right share. The read
       registers stay bound to their memory's `A_CLK` by the memory clock step and the SRAM skew check, and the room
       is judged at placement and after routing.
     - placement and global route of run `release-2.1`; `make sram-skew`; sign-off `slack`
   * - M3
     - The example ECO (STATUS bit 10) needs a net for "an accepted read of STATUS", which synthesis does not keep.
       Building it from spares takes about 19 inputs and several groups some 200 um apart.
     - major
     - STATUS bits 15:10 are reserved bits on kept tie cells, so the read logic holds their select. A new bit is one
       net moved from its tie.
     - metal ECO rehearsal (`make eco-rehearsal`, run record "Metal ECO rehearsal"); sign-off `bench` and `rtl` on
       release 2.1 with the reserved bits' ties
   * - M4
     - An AND of two separately synchronized status bits in `hclk` can see a combination that the `clk` side never
       had, and a sticky bit would keep it.
     - minor
     - The plan allows only an OR of such levels in `hclk`, and an AND must be formed on the `clk` side and cross as
       one bit. The rehearsal's ANY_ERR is an OR.
     - specification, Spare cells and metal ECO
   * - M5
     - A spare register is not a scan flop, so logic that an ECO adds behind it is not covered by scan.
     - minor
     - Kept as planned, since the spares must stay out of the chains. The plan states the loss of coverage.
     - not covered; listed in the README
   * - M6
     - A group holds 11 cells, not 10, and the area left out the `hclk` registers, with which the share can pass 1.5%.
     - minor
     - The group (now 12 cells with an antenna diode) and the `hclk` registers are counted, and the spare check
       holds the share on the final database.
     - spare check (share) on the placed and final databases
   * - M7
     - A group in one 35 um row puts its end cells 17 to 24 um from its centre, and a centre could fall in a halo or
       over a macro and be moved far by legalization.
     - minor
     - Three short rows, centres only on free sites, and the check measures from the placed cells' centres on the
       placed and the final database.
     - spare check (distance, group spread)
   * - M8
     - A spare register in the channel clocked from the root could get a clock net across a macro, against the
       channel's clocking from its two open ends.
     - minor
     - The spare registers' clocks are tied low, since on the tree the spares drew 0.85 mW. An ECO that uses one in
       the channel connects it to a leaf net of the channel's own branches.
     - spare check (ties); run record "Release 2.1" (power with the spares on the tree and tied)
   * - M9
     - A metal-only ECO cannot add antenna diodes, and a new 150 um net on a spare register's input can break the
       antenna rule.
     - minor
     - An `sg13g2_antennanp` in each group, tied low, and sign-off's antenna check on the ECO's wires.
     - spare check (content); rehearsal sign-off `antenna`
   * - M10
     - Rerouted nets can meet metal fill, so "the fill stays" would not hold if the block owned metal fill.
     - minor
     - The block carries no metal fill. Its filler cells are base layers and stay.
     - rehearsal sign-off `frozen` (base_layers), `drc`
   * - M11
     - The revision ties were not said to be kept or fixed, so tie repair or legalization could replace or separate
       them.
     - minor
     - The revision ties, the reserved bits' ties and their spares are kept from repair and fixed after placement.
     - spare check (revision ties, kept and fixed)
   * - M12
     - A used spare register keeps its spare name, which the equivalence check cannot pair with the changed RTL's
       register.
     - minor
     - None needed: the equivalence check pairs renamed registers by their logic, and the rehearsal's
       `spare_32_flop_hclk` was paired with the patched RTL's `any_error_q` under its spare name.
     - rehearsal sign-off `equiv`

Release 2.2
-----------

Release 2.1 lost an APPLY that `hresetn` followed within one `clk` period (H1). The plan as changed for it was read
once against the requirements by a reader who had no part in it and got only the requirements and the plan. Its cases
are H2 to H8.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - An APPLY completes at an `hclk` edge and `hresetn` falls before the next `clk` edge. `req` was cleared before
       any `clk` flop had sampled it, so the snapshot was never copied, PENDING fell to 0 and the next dwell used the
       old configuration without an error.
     - serious
     - `req` clears only while both reset pins are low, so it stays up through `hresetn` until the compute side has
       acknowledged it.
     - directed bench `make apply-reset` (`hresetn` 2 ps after the completing edge, over many `clk` phases), which
       fails on the unmended RTL (`make apply-reset-selftest`); bench `hreset_apply`, whose resets fall 8 or more
       lines after the APPLY and so never reach the window
   * - H2
     - `hresetn` asserts asynchronously. Falling near the edge that completes an APPLY write, it clears the
       configuration registers and the write strobe while the hold registers and `req` capture them, so a snapshot
       that mixes programmed and reset values could be copied without an error.
     - serious
     - A reset that falls at or after that edge, counted as the port budgets count it, must reach the captured
       inputs only after the capture. Timed as a hold check through the clear arcs at slow and fast. A write that
       `hresetn` cuts has no defined outcome, stated in the specification.
     - `make signoff-checks` (reset order on sign-off's extraction, release 2.2: hold slack +0.919 ns at slow,
       +0.308 ns at fast), which fails on a late hold clock (`make signoff-checks-selftest`)
   * - H3
     - With `rst_n` taken to `hclk` through a reset synchronizer, an `hresetn` up to two `hclk` cycles after `rst_n`
       rises still met the synchronized reset low and cleared `req`, so an APPLY taken before the compute reset was
       lost.
     - minor
     - `req` clears from the two reset pins themselves. When `rst_n` rises first, `req` and its next state are
       both 0, so the asynchronous release cannot change it.
     - sign-off `crossings` (the entry from `rst_n` to `req` carries this reason, not verified by the check)
   * - H4
     - An APPLY in the first two `hclk` cycles after `rst_n` falls gets OKAY, against "ERROR" in the interface.
     - minor
     - The interface notes give when PENDING rises and that such an APPLY is copied once the reset ends.
     - bench `regs` (STATUS and an APPLY three `hclk` cycles into a compute reset)
   * - H5
     - `rst_n` right after the copy, with `ack` already in the fabric's synchronizer, loses the apply, against
       "copied again once the reset ends".
     - minor
     - The specification (Resets) states when the fabric's synchronizer takes `ack`, that an apply that `rst_n`
       meets before then is copied again, and that it is lost afterwards.
     - model (an `rst_n` within 48 lines of the APPLY left undecided; a later one is taken as losing the apply, which
       is wrong after an `hresetn` that came while `req` was high and lasted past that); bench `reset_sweep`
   * - H6
     - After power-up or a scan test, `hresetn` and `rst_n` applied one after the other leave `req` and the hold
       registers unknown, so unknown values could be copied.
     - minor
     - Both resets must be low together for at least 2 `hclk` cycles after power-up and after a scan test.
     - gatesim's random starts. Every run's first reset holds both together, except `reset_compute`, which applies
       them one after the other and passes because the handshake clears a random request before `rst_n`
   * - H7
     - In test mode the reset synchronizer of H3 had no bypass, so `req`'s clear came from scan flops.
     - minor
     - No synchronizer (H3). The specification and integration notes hold both reset pins high during shift.
     - `make scan-shift`; sign-off `crossings` in `shift`
   * - H8
     - The interface did not give for how many cycles after `hresetn` PENDING reads 1, nor the reset values of
       BANK and the error flags, and said that every STATUS source lies in the `clk` domain, which `req` does not.
     - minor
     - The interface gives two cycles, BANK and the flags at 0, ERROR for an APPLY in those cycles, and `req` as
       the one local source.
     - bench `regs` (reset values and STATUS after `hresetn`)
