Arcus-SPP integration notes
===========================

Arcus-SPP is delivered as one hard macro, `arcus_spp`, for the two polarization channels of the receiver chip. These
notes give what the chip needs to place it, feed it, clock it and time it. The ports and their behaviour are tabulated
in the interface notes (Arcus-SPP interface). Figures come from release 2.2, run `release-2.2` (README, section
Releases), unless a line names another run.

Views
-----

`make views` writes every view into `build/flow/views/` from the final database and the committed constraints, and
`make signoff` runs it. The LEF and the timing models are also committed in `views/` (`make views-update` copies
them there), and sign-off's rebuilt check holds the committed copies equal to those of every rebuild.

=======================  =============================  ============================================================
View                     File                           Contents
=======================  =============================  ============================================================
GDS                      `arcus_spp.gds`                the signed-off layout, the kit's cells and SRAM macros included
LEF abstract             `arcus_spp.lef`                outline, every signal pin on its layer, the TopMetal1 straps as
                                                        `VDD` and `VSS` pins, Metal1 to Metal5 obstructed outside the
                                                        pins, antenna gate and diffusion area of each signal pin
timing models            `arcus_spp_slow.lib`,          `func` mode at slow (1.08 V, 125 C), typical (1.20 V, 25 C)
                         `arcus_spp_typ.lib`,           and fast (1.32 V, -40 C).
                         `arcus_spp_fast.lib`,
                         `arcus_spp_shift_slow.lib`,    `shift` mode at slow and fast. Every model is written with only
                         `arcus_spp_shift_fast.lib`     its own corner loaded, without driving cells or loads, and with
                                                        the block's derate in its setup and hold arcs
netlists                 `arcus_spp.v`,                 the final netlist without fill cells, and the same with supply
                         `arcus_spp_pg.v`               pins for the chip's LVS
SPEF                     `arcus_spp_{slow,typ,fast}`    the kit's extraction rules at sign-off's corner capacitance
                         `.spef`                        (1.12, 1.00 and 0.88 times nominal)
SDC                      `arcus_spp_func_{slow,typ,`    each mode's constraints with the interface file merged in and
                         `fast}.sdc`,                   the port budgets as plain numbers at that corner, one file for
                         `arcus_spp_shift_{slow,`       each model
                         `fast}.sdc`
per-stage slack table    `runs/stage_slack.rst`         worst setup at slow and hold at fast of every register stage,
                                                        port group, memory access and the AHB-Lite slave
=======================  =============================  ============================================================

The reference registers, budgets and margins below are from the views of the release 2.2 database (`make views` in
run `release-2.2`, committed at 7a7fb28), and the self-test figures from `make views-selftest` on the views of run
`hreset-mend`, a layout of the same commit's flow that differs in one mirrored cell. All will change with a new
database.

Port budgets in the SDC
~~~~~~~~~~~~~~~~~~~~~~~

The committed constraints count each port budget from the register whose clock arrival lies nearest to the mean
over the registers, and that register is found on the loaded layout by the sign-off command's own SDC procedures
(`/opt/signoff/sdc.tcl`). The views' SDC reads in the chip's timing tool alone. For each mode and corner,
`flow/views_constraints.tcl` loads the final database with that corner's libraries and the views' extraction, reads
the committed constraints, and writes the reference register's clock arrival into each budget as a number. Under
the 5% derate the timer takes the register's late arrival for every `-max` budget and its early arrival for every
`-min` budget, so an input delay is the budget plus that arrival and an output delay the budget minus it. The clocks
are propagated, as after the tree. A file therefore holds only at its own corner.

=======  ======  ============================================  ==================  ============
Clock    Corner  Reference register                            Early / late        Mean over
                                                               arrival             registers
=======  ======  ============================================  ==================  ============
`clk`    slow    `u_moment.u_cordic.y_q[216]_reg`              2.189 / 2.419 ns    2.304 ns
`clk`    typ     `u_lag.square_q_q[12]_reg`                    1.371 / 1.516 ns    1.444 ns
`clk`    fast    `u_moment.long_select_q[2]_reg`               0.924 / 1.021 ns    0.973 ns
`hclk`   slow    `u_config_sync.hold_coef[81]_reg`             1.197 / 1.322 ns    1.259 ns
`hclk`   typ     `u_regs.cfg_vel_scale_short[1]_reg`           0.760 / 0.840 ns    0.800 ns
`hclk`   fast    `u_config_sync.hold_coef[103]_reg`            0.515 / 0.569 ns    0.542 ns
=======  ======  ============================================  ==================  ============

`shift` gives the same registers and arrivals at slow and fast. At slow, for example, the sample inputs carry
`-max 5.419` and `-min 2.189` against `clk`, and the moment outputs `-max 0.981` and `-min -2.189`.

Derates in the models
~~~~~~~~~~~~~~~~~~~~~

`write_timing_model` sets the derates aside while it writes, and a derate on cell delays leaves a setup or hold arc
as it is, so a model on its own reads the block's inputs without on-chip variation. Before it writes each model,
`flow/views_timing.tcl` times every input edge under that model's SDC with the 5% derate and without it. The budgets
there are fixed numbers, so the difference is what the derate costs inside the block, on the data path and the
capturing clock. It is added to the edge's setup or hold arc, and never taken off. The largest margins at slow are
0.411 ns in setup (`haddr[7]`, both modes) and 0.154 ns in hold (`smp_valid`; 0.166 ns on `scan_in[7]` in
`shift`), at typical 0.245 ns and 0.096 ns, and at fast 0.152 ns and 0.065 ns (0.068 ns in `shift`).

The clock-to-output arcs get no margin. They are delays, and the chip's 5% derate on cell delays scales them as the
block's own derate scales its launching clock and output path. The models are therefore meant to be timed under
that derate, applied to the macro as to any other cell, and not with a derate on constraint arcs
(`set_timing_derate -cell_check`), which would count the margins twice. The falling edge of `rst_n` (reset
assertion, bounded by its `set_max_delay`) has no arc in the `func` models.

Checks
~~~~~~

`make views` checks the views before it ends. The LEF's outline and pins must equal the final DEF's. For each model
a one-instance top is built from the LEF and the model and timed under the SDC of the model's mode and corner, with
its 5% derate. Each port group's worst setup and hold slack there must lie at most 25 ps above the routed block's
slack under the committed constraints, which is sign-off's reading, and at most 50 ps below it. The routed block is
also timed under the views' SDC, which must read every group within 2 ps of the committed constraints. An SDC that
still names the sign-off command's procedures, sources a file or holds a Tcl `if` fails before any timing. The reset
is shown and not compared, since its bound ignores the clock latency that a Liberty arc always includes.

==============  =================  ===========================  ===========================
Port group      Check              Model minus block, slow      Model minus block, fast
                                   without / with margins       with margins
==============  =================  ===========================  ===========================
sample inputs   setup              +0.165 / +0.014 ns           +0.010 ns
sample inputs   hold               +0.135 / -0.015 ns           -0.011 ns
bus inputs      setup              +0.422 / +0.015 ns           +0.010 ns
bus inputs      hold               +0.050 / -0.015 ns           -0.011 ns
moment outputs  setup, hold        -0.016, +0.015 ns            -0.010, +0.009 ns
bus outputs     setup, hold        -0.016, +0.014 ns            -0.011, +0.010 ns
==============  =================  ===========================  ===========================

The rows are for `func`; the outputs have no margins, so they read the same with and without. The slow column
without margins is the self-test's model written without them (below, run `hreset-mend`); a fast model without
margins was not written. Over all five models the top reads from 17 ps below to 15 ps above the block, and the views'
SDC reads the block within 1 ps of the committed constraints. A positive figure is optimistic.

`make views-selftest` shows the check failing on a LEF with one pin moved by a track, on a fast model written with
the slow corner also loaded (moment outputs 1.470 ns optimistic in hold), on a slow model written without the
margins (bus inputs 0.422 ns optimistic in setup), on the merged constraints that still source
`/opt/signoff/sdc.tcl`, and on an SDC whose sample-input setup budget has lost its clock arrival (2.420 ns off).

Signal pins
-----------

Every signal pin lies on the die edge. The sample port is on the west edge in bit order, the moment port on the east
edge. AHB-Lite, `hclk`, `hresetn` and the scan ports use the western part of the north edge, and `clk` and `rst_n`
stand in the gap between the two north macros, near the centre. Pins on the east and west edges are Metal3, pins on the
north edge Metal2. Signals inside the macro use Metal1 to Metal5 only, so the chip can route over it on TopMetal1
and TopMetal2 wherever no supply strap lies.

Clocks, latency and resets
--------------------------

=========  =========  ===================================================================================
Port       Period     Notes
=========  =========  ===================================================================================
`clk`      8.51 ns    compute clock; 40 ns in scan shift
`hclk`     20 ns      fabric clock, asynchronous to `clk`; 40 ns in scan shift
`rst_n`    none       compute reset, asserted asynchronously, released through a synchronizer in the macro
`hresetn`  none       fabric reset, released synchronously to `hclk` by the AHB-Lite fabric
=========  =========  ===================================================================================

Each clock has its own balanced tree inside the macro, rooted at its pin, and the port budgets of the constraints
count from the mean clock arrival at the macro's registers. The chip's tree balances to the `clk` and `hclk` pins,
and the insertion delay below comes on top. The figures are sign-off's own clock arrivals at every register of the
final database, on its extraction at each corner.

=======  ======  =================================  ========  =============================================
Clock    Corner  Insertion delay, min / mean / max  Skew      Source
=======  ======  =================================  ========  =============================================
`clk`    slow    2.166 / 2.304 / 2.425 ns           0.259 ns  `make signoff-checks` on sign-off's extraction
`clk`    typ     mean 1.443 ns                      -         sign-off's mean clock arrival at typical
`clk`    fast    0.921 / 0.973 / 1.031 ns           0.111 ns  `make signoff-checks` on sign-off's extraction
`hclk`   slow    1.218 / 1.259 / 1.294 ns           0.076 ns  `make signoff-checks` on sign-off's extraction
`hclk`   typ     mean 0.800 ns                      -         sign-off's mean clock arrival at typical
`hclk`   fast    0.529 / 0.542 / 0.565 ns           0.036 ns  `make signoff-checks` on sign-off's extraction
=======  ======  =================================  ========  =============================================

The memories' `A_CLK` pins are led on their read registers and arrive at 2.082 to 2.356 ns at slow. The 74 spare
registers have tied clocks and are not in these figures.

The moments of a gate leave on `mom_*` exactly 27 cycles after the cycle in which the gate's last sample was on
`smp_*` (24 + K cycles at K = 3), the same for every gate and dwell. The requirements bound it at 35 cycles at K = 3
(37 at K = 4). `rst_n` must be held low for at least 4 `hclk` cycles (80 ns) and `hresetn` for at least 2 `hclk`
cycles (40 ns), and both together after power-up and after a scan test, as the specification's section Resets gives.

Scan
----

All flops of the function are scan flops in nine chains, none crossing a clock domain. The spare registers are in no
chain. In `shift` both clocks run at 40 ns with
`scan_en` and `test_mode` at 1 and both reset pins high. In functional mode `scan_en` and `test_mode` must be held at 0 and every `scan_in`
low, since the functional constraints time the block with `scan_in` at 0.

==========  =======  =====  ====================================================
Chain       Clock    Flops  Ends
==========  =======  =====  ====================================================
0 to 6      `clk`    489    `scan_in[0..6]` to `scan_out[0..6]`
7           `clk`    486    `scan_in[7]` to `scan_out[7]`
8           `hclk`   440    `scan_in[8]` to `scan_out[8]`
==========  =======  =====  ====================================================

Supplies and IR drop
--------------------

The macro has one supply pair, `VDD` (1.2 V) and `VSS`. Its supply pins are the vertical TopMetal1 straps of its
own grid, 2.2 um wide and alternating between the two nets across the whole core, each net at a 30 um pitch. The chip
connects them from horizontal TopMetal2 straps with TopVia2 wherever a chip strap crosses a block strap of the same
net. The block has no horizontal supply layer above its Metal1 rails in the cell area, so a block strap that no chip
strap crosses is fed only through the rails.

Sign-off judges the block's static drop from feed points at an assumed chip grid of TopMetal2 straps at 150 um per
net, VSS half way between the VDD straps, with the workload's activity. The drop grows slowly with the chip's pitch,
because the block's TopMetal1 straps are wide and close:

===========================================  ==============  ==============  ===================================
Chip straps (feed points per net)            VDD             VSS             Run
===========================================  ==============  ==============  ===================================
150 um (616 VDD, 539 VSS), as signed off     0.044%          0.054%          `release-2.2`
600 um (154)                                 0.070%          0.064%          `hreset-mend` (2.1 die)
150 um (616 VDD, 539 VSS), as signed off     0.054%          0.071%          `release-2.1`
600 um (154)                                 0.076%          0.070%          `spares-tied` (2.1 die)
150 um (608 VDD, 532 VSS), as signed off     0.044%          0.066%          `release-2.0` (2.0 die)
600 um (152)                                 0.069%          0.065%          `area-eco-rounds` (2.0 die)
150 um (640), as signed off                  0.041%          0.044%          `unit-balance` (1.1 die)
300 um (320)                                 0.044%          0.047%          `final-eco` (1.1 die)
600 um (160)                                 0.062%          0.063%          `unit-balance` (1.1 die)
1200 um, one strap per net (80)              0.206%          0.234%          `final-eco`
one pair at the south edge (80)              0.330%          0.296%          `final-eco`
outermost block strap, west and east (16)    1.712%          1.770%          `final-eco`
two points at the southern corners (2)       4.805% (fails)  4.084% (fails)  `final-eco`
===========================================  ==============  ==============  ===================================

The release 2.2 rows are at the workload's 55.76 mW on the same die: sign-off's own run, and `make chip-grid-ir` on
run `hreset-mend`'s final database, which differs from the release's in one mirrored cell (VDD 0.837 mV, VSS
0.772 mV). The release 2.1 rows are at the workload's 55.93 mW on the 2325.60 x 1171.80 um die: sign-off's own run, and
`make chip-grid-ir` on run `spares-tied`'s final database, whose DEF the release rebuilt (folder
`build/chip-grid-600`; VDD 0.906 mV, VSS 0.844 mV). The release 2.0 rows are at the workload's 55.99 mW on the
2310.72 x 1168.02 um die: sign-off's own run, and
`make chip-grid-ir` at commit 95d9c28 on run `area-eco-rounds`' final database (folder `build/chip-grid-600`; VDD
0.832 mV, VSS 0.785 mV), which is byte-equal to the release's. The other rows are release 1.1's, on its larger die.
Each run is `signoff run signoff/chip_grid.toml --only power,ir` at the workload's 58.95 to 59.10 mW, with feed points
from `scripts/power_sources.tcl` (`make chip-grid-ir CHIP_GRID_PITCH=600` writes and runs the 600 um case). The
`final-eco` rows are on the database before the clock tree was balanced, whose 150 um run gave the signed-off
0.040% and 0.044% exactly; the 600 um run (`make chip-grid-ir` at commit 1a15b7c, folder `build/chip-grid-600`)
is on the final database of run `unit-balance`: 0.062% (0.744 mV) on VDD and 0.0625% (0.75 mV) on VSS over 160 feed
points a net, at 58.95 mW, the same as on run `balanced-tree`'s database.

We therefore ask the chip for TopMetal2 straps of each net at 600 um or less, crossing every block strap, which keeps
the block under 0.08% and leaves nearly all of the budget to the chip, since the two levels' drops add. On release
1.1's die the block's own 3% still held at one strap pair per net, and even when only the outermost block strap of
each net was fed on the west and east edges (1.71% VDD, 1.77% VSS); two feed points at the southern corners broke it
(4.81% VDD). Those sparser cases were not run on the 2.0 die.

An earlier estimate at placement read 3.30% with the grid fed at its pins. Three things separate it from sign-off's
figure, each measured by changing one input at a time on the same database. The estimate used OpenROAD's default
switching activity, which puts 517 mW on the final database at the slow corner against the workload's 59.04 mW at
typical; under it the hottest 50 x 25 um window draws 4.80 mW against 0.203 mW. It used the resistances that the
platform's RC file stores (Metal1 1.37 ohm/sq, vias 2 ohm) where sign-off takes the PDK's (0.135 ohm/sq, 20 ohm),
which lowers the drop 2.6 times under default activity. The feed points matter least: on the final database, default
activity read 1.71% fed at the pins and 1.82% at the 150 um crossings. The 3.30% belongs to an older placement; the
same method on today's placed database reads 1.66%.

Spare cells and metal ECO
-------------------------

The macro can take a fix in the metal and via masks alone. Its spare cells stand in groups spread over the core,
so that every register lies within 150 um of one (at most 145.8 um on release 2.2). Each group has a `sg13g2_nand2_1`,
`sg13g2_nor2_1`, `sg13g2_a21oi_1`, `sg13g2_o21ai_1`, two `sg13g2_inv_1`, a `sg13g2_mux2_1`, a `sg13g2_buf_2`, an
`sg13g2_antennanp`, an `sg13g2_dfrbpq_1` for `clk` and its own `sg13g2_tielo` and `sg13g2_tiehi`. On release 2.2 there
are 65 groups, and the 9 near `hclk` registers have a second register for `hclk`. Together with the revision spares
they take 9,580 um2, 1.28% of the final cell area.

=====================================  ==============================================================================
Item                                   Rule
=====================================  ==============================================================================
names                                  `spare_<group>_<cell>`, tie nets `spare_<group>_low` and `spare_<group>_high`
inputs                                 on the group's `sg13g2_tielo` through `spare_<group>_low`, `RESET_B` and `CLK` too
outputs                                unconnected
spare register clock                   tied low, off the tree; an ECO connects it to a nearby leaf with under 8 sinks
scan                                   not in any chain
placement                              fixed, kept from repair, resizing and removal
revision (ID bits 15:8)                a kept tie cell for each bit, with the opposite tie `spare_revision_<bit>` beside it
reserved STATUS bits 15:10             a kept `sg13g2_tielo` for each bit, read through the STATUS select
=====================================  ==============================================================================

A metal ECO starts from the released final database and changes only wires and vias. It moves a revision bit's net to
the opposite tie, connects spare gates and registers into the changed logic, joins a used spare register's clock to
a nearby leaf net, and routes the touched nets again. A new STATUS bit takes the place of a reserved bit's tie.
Its own sign-off configuration compares the result with the release under a `[frozen]` table (base layers, ports,
pins, pin order and outline). The rehearsal on release 2.1 (run record "Metal ECO rehearsal", `make eco-rehearsal`
at commit 0f53e98 on that release's database) is not a release. A register taken from the spares is not scanned.

What the chip must check
------------------------

* Antennas across the block edge. The LEF gives each signal pin's gate and diffusion area, but no partial metal areas
  or ratios, so the chip's antenna check must count the block's gates on the nets that it routes to the pins.
* Density with the chip's fill. The block holds no metal fill; its density over TopMetal1 and TopMetal2 and the
  chip's fill around the macro are the chip's to check.
* TopMetal2 over the block. The chip may route TopMetal2 across the block, and TopMetal1 between the supply straps;
  its straps must cross the block's at 600 um or less per net (above).
* Clock insertion and hold at the ports. The models' arcs count from the `clk` and `hclk` pins and expect the chip's
  5% derate on cell delays (section Views).
* Dynamic drop, which static IR does not cover. In release 1.1's static runs every worst spot lay at clock tree and
  memory hold buffers; release 2.0's were not located.
