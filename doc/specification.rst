Arcus-SPP specification
=======================

Arcus-SPP is one polarization channel of the moment processor in our weather-radar receiver. It takes range-oversampled
I/Q samples from the down-converter on its west edge, whitens the samples of each range gate, forms power and the lag-1
autocorrelation against the previous pulse, accumulates them over a dwell in separate short-interval and long-interval
banks, and on the last pulse of the dwell turns the sums into power, unfolded radial velocity and the two lag magnitudes
on its east edge. It is delivered as one hard macro on IHP SG13G2, closed at 117.5 MHz (8.51 ns) at the slow corner.

The design has one level, `arcus_spp`. Its ports and registers are tabulated in the interface notes (Arcus-SPP
interface). This document fixes the number formats, the arithmetic that the reference model reproduces bit for bit, the
pipeline and its latency, the memory schedule, the clocking and resets, and the floorplan.

Sizes
-----

The oversampling factor `OVERSAMPLE` (K below) is the number of samples in one range gate. It is a parameter of the top
level, allowed from 3 to 6. Trial synthesis gave 56,212 cells at the planned K = 4 and 54,883 at K = 3, both well above
the estimate of about 32,000, so the block is built at K = 3, the nearest (see the run records). Everything below is
written for a general K and the figures are given at K = 3.

Those counts came from Kogge-Stone adders throughout. Release 2.0 maps each adder with the sparsest prefix tree that its
stage's setup slack allows (Brent-Kung in the whitening unit and the smaller ones, Sklansky in the lag, accumulator,
moment and CORDIC units) and lets ABC map for area, which gives 39,202 cells and 643,437 um2 at K = 3 (run record "Area
recovery"). K = 3 is still the nearest to the estimate.

==============================  =====================================================
Item                            Value
==============================  =====================================================
samples per gate                K
gates per pulse (G)             1 to 512, programmed
pulses per dwell (N)            1 to 64, programmed
sample rate                     one sample per `clk` cycle, sustained
gate rate                       at most one gate every K cycles
fixed latency                   24 + K cycles (27 at K = 3)
latency bound                   37 cycles at K = 4, 35 at K = 3
==============================  =====================================================

Normal operation
----------------

Samples arrive as a valid-only stream with no backpressure. A pulse starts with the sample that carries
`smp_pulse_start` and holds G x K samples: gate 0 sample 0 first, then sample 1 of gate 0 and so on. `smp_interval` and
`smp_dwell_end` are read only on the sample that carries `smp_pulse_start` and apply to the whole pulse. All tags are
ignored on a cycle with `smp_valid` low, and samples may come with idle cycles between them.

A dwell is a run of pulses. Its first pulse is the first pulse after reset or after the last pulse of the previous dwell.
Its last pulse is the pulse that carries `smp_dwell_end`, or the N-th pulse, whichever comes first. `smp_interval` gives
the interval that ends at the pulse that carries it: 0 for the short interval and 1 for the long one. The pair formed by
pulse n and pulse n - 1 of the same dwell is accumulated into the bank that the interval of pulse n selects, so a 6-pulse
dwell has five pairs (three short and two long when the intervals alternate starting with short).

For every complete gate of every pulse the block computes:

1. the K whitened samples of the gate,
2. for each whitened sample, its power and its product with the conjugate of the same whitened sample of the previous
   pulse (lag product), each rounded to 24 bits, summed over the gate,
3. the accumulated power (every pulse) and the accumulated lag product (every pulse but the first, in the bank that the
   interval selects).

On the last pulse of the dwell the accumulated sums of each gate go to the moment unit, and the gate's four moments
appear on `mom_*` for exactly one cycle with `mom_valid` high, a fixed number of cycles after the gate's last sample.

Arithmetic
----------

Every operation below is exact integer arithmetic on two's complement values. `>>` is an arithmetic shift right (floor
division by a power of two). "Round half up by s bits" is `(v + 2^(s-1)) >> s`. `sat16` clamps to -32768..32767 and
`satu16` to 0..65535.

Whitening
~~~~~~~~~

The samples x_0 .. x_(K-1) of a gate are complex with 16-bit I and Q. The coefficients W[i][j] (row i, column j) are
12-bit signed with 10 fraction bits (range -2.0 to +1.999, 1.0 = 1024). The same real matrix is applied to I and to Q::

    acc_i = sum over j of W[i][j] * x_j          (31 bits, exact)
    y_i   = sat16((acc_i + 512) >> 10)

The hardware applies column j as sample j arrives, so it holds 2K multipliers (16 x 12) and K partial sums for I and
for Q. The reset value of W is the identity (1024 on the diagonal).

Lag products and power
~~~~~~~~~~~~~~~~~~~~~~

For whitened sample y_i of the current pulse and p_i, the whitened sample of the same gate and index of the previous
pulse::

    re_i  = yI*pI + yQ*pQ                        (33 bits)
    im_i  = yQ*pI - yI*pQ                        (33 bits)
    pw_i  = yI*yI + yQ*yQ                        (32 bits, unsigned)
    r_re_i = (re_i + 256) >> 9                   (24 bits)
    r_im_i = (im_i + 256) >> 9
    r_pw_i = (pw_i + 256) >> 9

The cut drops 9 bits from the 33-bit sum, so full-scale input cannot overflow. Whitened samples of -32768 in I and Q on two
consecutive pulses give re = 2^31, which rounds to +2^22 and stays positive in 24 bits. The largest magnitude of any
rounded product is 2^22. The gate sums are S_re, S_im and S_pw, the sums over i of the rounded values.

Accumulation
~~~~~~~~~~~~

Each gate has a power sum PW, a short-interval lag sum LS (real and imaginary) and a long-interval lag sum LL, each field
32 bits::

    first pulse of a dwell:   PW = S_pw          LS = 0           LL = 0
    later pulse, interval 0:  PW = PW + S_pw     LS = LS + S      LL unchanged
    later pulse, interval 1:  PW = PW + S_pw     LS unchanged     LL = LL + S

On the first pulse no lag product is used, because the previous pulse belongs to another dwell. At the longest dwell
(64 pulses) and the largest K (6) a lag field reaches at most 64 x 6 x 2^22, about 1.6 x 10^9, and PW at most the same,
so no field of a well-formed dwell can overflow at any allowed setting and no saturation is needed. A gate that is
missing from the first pulse of a dwell carries its sums over from the dwell before (see Malformed input), and its fields
then wrap modulo 2^32. After `rst_n`, the sums of such a gate are undefined.

Moments
~~~~~~~

**Power.** `mom_power` is PW, the raw 32-bit sum.

**CORDIC.** Each lag sum (x0, y0) = (real, imaginary) is converted to magnitude and phase by a vectoring CORDIC with 34-bit
x and y and a 20-bit phase in turns (2^20 = one full turn), wrapping modulo 2^20::

    z = 0
    if x0 < 0:  x0, y0, z = -x0, -y0, 2^19         (pre-rotation by half a turn)
    for i in 0 .. 13:
        if y >= 0:  x, y, z = x + (y >> i), y - (x >> i), z + A_i
        else:       x, y, z = x - (y >> i), y + (x >> i), z - A_i
    magnitude = x                                   (unsigned, gain 1.64676 included)
    phase     = ((z + 8) >> 4) modulo 2^16          (signed 16 bits, turns, -0.5 to +0.5)

The table A_i = round(atan(2^-i) / 2 pi x 2^20) is 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81,
41, 20. The 34-bit width covers the pre-rotation of -2^31 and the gain. A lag sum of exactly zero runs through the same
steps (every iteration takes the `y >= 0` branch), so its phase is the sum of the table, about 99.9 degrees, and its
magnitude is 0. The same rule gives a lag on the positive real axis a phase of +1 LSB and one on the negative real axis
-32767 when the lag sum's magnitude is 2^16 or more. Smaller sums read errors of up to about 1,800 LSBs, because the
shifts truncate, so a stationary target with a strong return reads a velocity of a few LSBs rather than exactly 0.

**Lag magnitudes.** With LAG_SHIFT = s from 0 to 31::

    mom_lag_short = satu16((magnitude_short + h) >> s),   h = 2^(s-1) for s > 0, else 0

and likewise `mom_lag_long`. The CORDIC gain is not removed. Software folds it into its own scaling.

**Velocity.** p_s and p_l are the phases of the short and long lag sums. The 2:3 ratio of the intervals makes the
difference of the two phases unambiguous over an interval twice as wide as the short-interval Nyquist interval. We take
the difference and choose the integer unfolding numbers k_s and k_l that bring each phase nearest to it::

    D   = (p_l - p_s) modulo 2^16, as signed 16 bits
    k_s = (2*D - p_s + 2^15) >> 16                  (-1, 0 or 1)
    k_l = (3*D - p_l + 2^15) >> 16                  (-2 to 2)
    t_s = p_s + k_s * 2^16                          (turns of the short phase)
    t_l = p_l + k_l * 2^16                          (turns of the long phase)

Without noise the rule reduces to the table below, in which t is the true velocity as a fraction of the extended Nyquist
velocity (twice the short-interval one) and D is given in turns.

=====================  ===================  =====  =====
t                      D                    k_s    k_l
=====================  ===================  =====  =====
-1 to -1/2             -1/2 to -1/4         -1     -1
-1/2 to -1/3           +3/4 wraps to -1/4   0      -1
-1/3 to +1/3           -1/6 to +1/6         0      0
+1/3 to +1/2           -3/4 wraps to +1/4   0      +1
+1/2 to +1             +1/4 to +1/2         +1     +1
=====================  ===================  =====  =====

Each unfolded phase is then scaled to velocity by its own scale factor (unsigned 16 bits, velocity LSBs per turn of that
phase), and the two estimates are combined with the programmed variance weights (unsigned 16 bits, 15 fraction bits)::

    v_s = (t_s * VEL_SCALE_SHORT + 2^15) >> 16
    v_l = (t_l * VEL_SCALE_LONG + 2^15) >> 16
    mom_velocity = sat16((v_s * WEIGHT_SHORT + v_l * WEIGHT_LONG + 2^14) >> 15)

The reset values (VEL_SCALE_SHORT = 32768, VEL_SCALE_LONG = 21845, both weights 16384) give the velocity as a signed
fraction of the extended Nyquist velocity, with the two estimates weighted equally. Software sets the weights from the
expected variances of the two estimates so that they add up to 1.0.

Malformed input
---------------

The block never stalls, so malformed input is handled without changing the latency of any gate.

* A gate is processed only when its K-th sample arrives. A partial gate, cut short by `smp_pulse_start`, is dropped.
* `smp_pulse_start` always starts a new pulse at gate 0, sample 0. If the previous pulse had fewer than G complete gates,
  the missing gates are not processed on that pulse. Their accumulators and previous-pulse samples keep the values of the
  last pulse that reached them, and on a last pulse they give no moments. PULSE_ERR is set.
* Valid samples after the G-th gate of a pulse and before the next `smp_pulse_start` are dropped, and PULSE_ERR is set.
* Valid samples before the first `smp_pulse_start` after `rst_n` are dropped without an error, since the stream may be in
  the middle of a pulse when the reset ends.
* A dwell whose last pulse carries `smp_dwell_end` at a pulse count other than N, or whose N-th pulse lacks it, sets
  DWELL_ERR. The dwell still ends at the first of the two, and its moments are output as usual. The pulses after a forced
  end form the next dwell.

PULSE_ERR and DWELL_ERR are sticky on the compute side. They are cleared by `rst_n` and in the cycle in which the compute
side copies a new configuration into a shadow bank (step 2 of the transfer below), and are read through the STATUS
register. An error in the same cycle as the copy sets the flag.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which a gate's last sample is on `smp_*`. The table gives the cycle in which each result is held in
a register, for a general K. Each gate carries its pipeline tags (valid, first pulse, last pulse, interval and
configuration bank) from the aligner onwards, and every stage acts on its own gate's tags.

==========================================  ====================  ==============
Result                                      Unit                  Cycle
==========================================  ====================  ==============
input register                              `spp_aligner`         1
aligned sample, coefficient column, tags    `spp_aligner`         2
whitening products                          `spp_whiten`          3
partial sums                                `spp_whiten`          4
whitened, rounded and saturated vector      `spp_whiten`          5
lag input y_i and previous-pulse p_i        `spp_lag`             6 + i
lag products of sample i                    `spp_lag`             7 + i
rounded sums of products of sample i        `spp_lag`             8 + i
accumulated sums (read, add, write)         `spp_accum`           8 + K
pre-rotation, short then long lag           `spp_cordic`          9 + K, 10 + K
CORDIC stages 1 to 7 (two iterations each)  `spp_cordic`          10 + K .. 17 + K
phase to velocity, unfolding, weighting     `spp_moment`          18 + K .. 23 + K
output register                             `spp_moment`          24 + K
==========================================  ====================  ==============

The fixed latency is therefore 24 + K cycles: 27 at K = 3 and 28 at the planned K = 4. The requirements' bound is 37
cycles at K = 4 and two cycles fewer for each sample fewer, so 35 cycles at the built K = 3, and the design is 8 cycles
inside it at K = 3 and 9 at K = 4. It is the same for every gate and
dwell, and does not depend on the gap between samples. The accumulator's stage takes the rounding of the last lag
product's sum, the gate sum, the bank select and the 32-bit add, so the whitening multiply, lag multiply, accumulate and
CORDIC stages have about the same depth.

Every register that steers a whole word (the sample and coefficient broadcast into the whitening multipliers, the
serialized sample and previous-pulse bits in the lag unit, the CORDIC direction bits, the bank select and the pipeline
tags) is replicated, with a keep attribute, so that no copy has more than 24 sinks after routing. The synthesized
netlist is held to 23, since scan stitching gives every register but a chain's last the next flop's scan input as one
more sink. The lag unit's lookup strobe has four copies: one for each accumulator macro's address register and one
for the gate tags.

Memories
--------

All five memories are `RM_IHPSG13_1P_512x64_c2_bm_bist` single-port SRAMs addressed by the gate index. Each does exactly
one read and one write for every gate, at fixed offsets from the gate's cycle 0, and registers its read data in
flip-flops placed at the macro pins.

=============  ===================================================  ======  =======
Instance       Contents                                             Read    Write
=============  ===================================================  ======  =======
`u_prev_a`     whitened samples 0 and 1 (I and Q, 16 bits each)     3       5
`u_prev_b`     whitened samples 2 and 3 (2 only at K = 3)               5       6
`u_prev_c`     whitened samples 4 and 5 (only for K > 4)            7       8
`u_acc_power`  PW in bits 31:0, bits 63:32 masked                   5 + K   7 + K
`u_acc_short`  LS real in bits 31:0, imaginary in bits 63:32        5 + K   7 + K
`u_acc_long`   LL real in bits 31:0, imaginary in bits 63:32        5 + K   7 + K
=============  ===================================================  ======  =======

A read issued in cycle r (address held during r, macro clocked at its end) is in the read register in cycle r + 2. The
write is issued in the cycle given. The accumulator writes straight from the adder in the same cycle as the add. For
every macro the write follows the read by 1 or 2 cycles, which is less than K, so two gates can never meet on one port,
even with idle cycles between samples. The next pulse reads a gate at least G x K cycles after the previous pulse read
it, which is after that pulse's write for every G from 1 upwards. The smallest gate count is therefore 1. On the first
pulse of a dwell the accumulators are written without using the read data.

Configuration and clocking
--------------------------

`clk` runs the whole datapath. `hclk` runs only the AHB-Lite slave and the registers behind it.

Software programs the configuration registers and then writes APPLY. The transfer works as follows:

1. The APPLY write copies every configuration register into hold registers. Only this write loads them. The request
   level `req` rises at the same edge.
2. The compute side sees `req` through a two-flop synchronizer, copies the hold registers into the idle one of its two
   shadow banks, marks that bank as staged and raises the acknowledge level `ack`. The hold registers have been stable
   for at least two `clk` cycles by then. The copy is made at the third `clk` edge after the APPLY write completes, or
   at the fourth when `req` rises close to a `clk` edge. A dwell whose first sample is taken at or after that edge uses
   the new bank.
3. The fabric sees `ack` through a two-flop synchronizer and lowers `req`. The compute side then lowers `ack`.
4. The first pulse of the next dwell switches to the staged bank and tags its gates with it. Gates of the old dwell
   still in the pipeline keep their own bank tag, so every stage reads the bank of its own gate.
5. The compute side stays busy from the copy until 24 + K + 2 cycles after the switch, when every gate tagged with the
   old bank has left `mom_*`. The `busy` level reaches the fabric through a two-flop synchronizer that resets to 1.

STATUS.PENDING is `req`, the synchronized `ack` or the synchronized `busy`. A write to CTRL while PENDING is set is refused
with an ERROR response and has no effect. Writes to the other registers are accepted at any time and affect only the next
APPLY. The apply takes effect at the start of the next dwell, so it waits for as long as no new dwell starts.

Crossings
~~~~~~~~~

============================  ===========  ===========  ==========================================
Signal                        From         To           Scheme
============================  ===========  ===========  ==========================================
`req`                         `hclk`       `clk`        two-flop synchronizer
hold registers                `hclk`       `clk`        held stable, loaded under synchronized `req`
`ack`                         `clk`        `hclk`       two-flop synchronizer
`busy`                        `clk`        `hclk`       two-flop synchronizer, resets to 1
BANK, PULSE_ERR, DWELL_ERR    `clk`        `hclk`       two-flop synchronizer each (static levels)
`rst_n`                       port         `clk`        reset synchronizer
`rst_n`                       port         `req`        clears `req` only while `hresetn` is also low
============================  ===========  ===========  ==========================================

Every path between the clocks is bounded at 8.0 ns, less than one `clk` period, from the launching register to the first
synchronizer stage or to the shadow bank. The hold registers change only while `req` and `ack` are low at the compute
side, and the shadow bank loads at least two `clk` cycles after `req` rises, so no bit is taken while it changes.

Resets
~~~~~~

Both resets are active low and assert asynchronously.

* `rst_n` leaves through a two-flop reset synchronizer on `clk`. While it is low, and until the next `smp_pulse_start`
  after it, the sample port drops every sample. Samples are taken from the third `clk` edge after `rst_n` rises, or
  from the fourth when `rst_n` rises close to an edge. A pulse that starts earlier is dropped whole. The reset clears
  the whole pipeline, so gates in flight give no moments, and `mom_valid` is low. The shadow banks return to the reset
  configuration and a staged bank is lost, so software repeats the APPLY after a compute reset. An apply that the
  compute side has not copied yet is copied once the reset ends. One that it has copied is lost, unless the reset
  comes before the fabric's synchronizer has taken `ack`, and is then copied again. The synchronizer takes `ack` at the
  first `hclk` edge after the copy, or the next when the copy falls close to that edge, or, when `hresetn` came while
  `req` was still high, at the first `hclk` edge after `hresetn` rises. `busy` is 1 in reset, so PENDING rises and
  APPLY is refused while the compute side is in reset, from the cycle in which the fabric sees `busy`. The fabric
  registers are not affected.
* `hresetn` resets the AHB-Lite slave and the configuration registers directly, without a synchronizer, because AHB-Lite
  releases HRESETn synchronously to HCLK. A transfer issued in the first cycle after `hresetn` rises is therefore taken
  normally. The hold registers and `req` keep their values, because `req` is cleared only while both reset pins are
  low. An APPLY that got OKAY is therefore copied and used at the next dwell, however soon `hresetn` falls after the
  edge that completes its write (the edge from which the port budgets count). The reset's path through the
  registers that it clears is longer than the hold registers' clock path, which is checked on every layout, so that
  edge still captures the whole snapshot. A write that `hresetn` cuts has no defined outcome. The APPLY can be
  dropped or copied, and when `hresetn` falls shortly before the edge, its snapshot can mix programmed and reset
  values. The synchronized `ack` and `busy` restart at 0 and 1, and the compute side keeps working with its live
  bank. PENDING stays set until the compute side is idle, so an acknowledge from before the reset can never be taken
  for a later APPLY.
* Both together return the whole block to its reset state. After power-up and after a scan test they must be low
  together for at least 2 `hclk` cycles, because the hold registers and `req` are unknown then and `hresetn` alone
  keeps them. The hold registers are never copied while `req` is 0.

=========  ================================  ==================================================================
Reset      Minimum length                    Reason
=========  ================================  ==================================================================
`hresetn`  2 `hclk` cycles (40 ns)           the flops that it clears do so at the assertion, and the handshake goes on
                                             through it, so nothing has to drain
`rst_n`    4 `hclk` cycles (80 ns)           the fabric's `busy` synchronizer must see the compute side in reset
=========  ================================  ==================================================================

In `shift` mode (`test_mode` = 1) the reset synchronizer is bypassed so that `rst_n` controls the flops directly.

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

Clock gates (`sg13g2_slgcp_1`, in `spp_clock_gate`) sit on the moment unit's pipeline, on each shadow bank, on the hold
registers and on the register file. The moment unit's enable is the OR of the valid tags of its own stages and of the gate entering it, so the
clock runs until the last gate has left. With `scan_en` low, the moment unit's clock rises at the end of a cycle only
while the compute side is in reset or some gate is in its cycles 8 + K to 24 + K (17 edges for a lone gate), and it
stays low from cycle 25 + K of the last gate until the next gate's sums arrive. Each shadow bank's gate opens only for
its copy, the hold registers' gate only for an accepted APPLY, and each configuration register's gate only for its
write. Apart from `rst_n`, a shadow bank therefore changes only at the rising `clk` edge that ends the cycle of its copy,
the edge at which `ack` rises, and keeps its old value through the falling edge before it. The test enable of every
gate is `scan_en`.

All flops of the function are scan flops (`sg13g2_sdfrbpq`) in nine chains: chains 0 to 7 on `clk` and chain 8 on
`hclk`, so no chain crosses a domain. In `shift` both clocks run at 40 ns with `scan_en` and `test_mode` at 1 and both reset pins high. The spare
registers (Spare cells and metal ECO) are plain `sg13g2_dfrbpq_1` flops and stay out of the chains.

Floorplan
---------

The outline is a 2:1 rectangle, long side east-west, sized so that the synthesized cells and the five macros fill 53% of
the core. Release 2.1 fixed it at 2325.60 x 1171.80 um, and later releases keep it, so that the macro stays a drop-in
replacement. Release 2.2's synthesized cells, with the spares' share, and the macros fill 52.7% of that core. Data
flow from west to east.

* `u_prev_a` stands on the north edge and `u_prev_b` on the south edge over the west-centre, with whitening to their
  west and the lag unit in the band between them.
* `u_acc_power` stands on the north edge and `u_acc_short` on the south edge over the east-centre. `u_acc_long` stands
  directly above `u_acc_short` with its pins facing down, so the two lag banks share one channel that holds their read
  registers, the bank select and the adder.
* The moment unit sits at the east end and in the band under `u_acc_power`, with the output registers at the east edge.
* Every macro's pins face the core: R0 on the north edge, MX on the south edge. The band between the rows is kept free
  of macros so that the west-to-east buses cross there on Metal1 to Metal4, and on Metal5 over the macros. In the east
  column the band lies between `u_acc_long` and `u_acc_power`.
* Samples enter on the west edge in bit order and moments leave on the east edge. AHB-Lite, `hclk`, `hresetn` and scan
  use the free stretch of the north edge to the west, and `clk` and `rst_n` the gap between the two north macros.

The channel between `u_acc_short` and `u_acc_long` is 62 um high between the macros and 38 um inside their 12 um
halos, over the banks' 784 um width. It holds the lag banks' read registers, the bank select and the adders of the
read-add-write, which are the cells that the timing ECO upsizes most. At the stock density the placer filled it to 63%,
and the ECO then found no free site near those cells. A partial placement blockage over the channel between the halos
therefore guides global placement to about half that density, so that half of the channel's sites stay free for the
cells that the timing ECO resizes or adds before tape-out. The detailed placer treats every placement blockage as hard,
so the blockage is taken out once global placement has spread the cells. The channel's density is measured at
placement, and the room is judged there (setup at slow within 5% of the period) and at global route (no overflow). The
read registers stay at the memory pins, since the memory clock step and the SRAM clock skew check hold them to their
memory's `A_CLK`. A metal-only fix in the channel uses its spare groups, since the free sites are filled by filler
cells.

Signals route on Metal1 to Metal5. The power grid has Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps, which are the block's `VDD` and `VSS` pins. Metal5 straps are placed by query over each macro's Metal4 supply
pins, which lie at a different height in each orientation. TopMetal2 is left to the chip. The static drop on each rail is
held within 3% of the supply, fed where the chip's TopMetal2 straps cross the TopMetal1 pins.

Spare cells and metal ECO
-------------------------

A fault found after tape-out must be fixable in the metal and via masks alone. The block therefore carries spare cells
in groups spread over the core, and the revision field of the ID register comes from tie cells that a metal change can
swap.

Spare group
~~~~~~~~~~~

The content of a group follows from the fixes that this design could need. The control paths (the request decode and
response of the AHB-Lite slave, the APPLY handshake, the sample port's pulse and dwell tags, the accumulator's bank
select and first-pulse flags, and the moment unit's valid pipeline) are two-level logic of small gates, and the kit's
complex gates cover a changed condition in one cell.

=====================================================  ==============================  =========
Fix                                                    Cells                           Area um2
=====================================================  ==============================  =========
a term added to or dropped from a condition            `sg13g2_nand2_1`,                32.7
                                                       `sg13g2_nor2_1`,
                                                       `sg13g2_a21oi_1`,
                                                       `sg13g2_o21ai_1`
an inverted or gated signal                            2 x `sg13g2_inv_1`              10.9
                                                       (gating with the NAND or NOR)
a changed mux select or a second data source           `sg13g2_mux2_1`                 18.1
one more register                                      `sg13g2_dfrbpq_1` for `clk`      49.0
a buffer on a slow or a hold-critical net              `sg13g2_buf_2`                  9.1
an antenna diode for a long new net                    `sg13g2_antennanp`              5.4
ties for every input above                             `sg13g2_tielo`, `sg13g2_tiehi`  14.5
=====================================================  ==============================  =========

A group holds 12 cells and 139.7 um2. A group within 150 um of an `hclk` register also holds a second
`sg13g2_dfrbpq_1`, for `hclk` (188.7 um2 in all), so that both domains can gain a register wherever they have
registers. The `hclk` registers are the register file's, the hold registers and the synchronizers into `hclk`, which
stand near the AHB-Lite pins in the north-west and along the configuration buses.

Every input of a spare cell is tied through the group's own tie cells, never straight to a rail, so that a metal
change can free it. All go to `sg13g2_tielo`, the spare registers' `D`, `RESET_B` and `CLK` too, so that a spare
register is held in reset with its output at 0 and its clock still. A tied clock keeps the spares off the tree: the
first run of this plan had the spare registers on their domains' trees as sinks, and they drew 0.85 mW of clock and
register power on the workload (1.5% of the block). Sign-off's timing checks take a register with a tied clock as
untimed, and our own design check leaves the spare registers' clock pins out of its unclocked list.

To use a spare register, an ECO connects `CLK` to a leaf net of its domain's tree near the group that drives fewer
than eight sinks (the library's fanout limit), `D` to the new logic, `RESET_B` to its domain's reset net (the `clk`
side's synchronized reset, or `hresetn`'s buffered net) and `Q` to its loads. The instance keeps its spare name,
since sign-off's equivalence check pairs renamed registers by their logic (run record "Metal ECO rehearsal"). A
register that must sit behind a clock gate takes that gate's leaf net. The clock targets are then judged again with the new sink. Every net that the ECO
touches is routed again, and its setup, hold, slew and antennas are judged by sign-off on the new extraction. A spare
register is not in a scan chain, so logic that an ECO adds behind one is not covered by scan.

A condition in `hclk` formed from two status bits must not need both at once, because each bit crosses through its
own synchronizer and `hclk` can see a combination that never existed on the `clk` side. An OR of such levels is safe,
an AND must be formed on the `clk` side and cross as one bit.

Spread
~~~~~~

The groups are spread from the placed registers, by script, after global placement and scan stitching. Every register
must lie within 150 um (Manhattan) of a group's centre, the mean of its cells' centres. The script picks centres on a
10 um lattice of free sites (inside a row and outside every halo and hard blockage), each time the point that reaches
the most registers not yet within 135 um of a group, until every register is reached. The 15 um kept back covers the
moves of detailed placement and of the tree's legalization. The lag-bank channel, the west and east port registers,
the north edge's AHB-Lite registers and the register file are all reached by this rule, and the check names each of
them. The cells of a group stand in three short rows at its centre and are fixed after detailed placement, which
moves them among the cells already placed. Every cell of a group must then lie within 30 um of its centre, and each
revision spare within 15 um of its bit's tie. The check runs on the placed and on the final database.

On release 2.2's placed registers the rule gives 65 groups, 9 of them with an `hclk` register, or 9,580 um2 with the
revision spares and 1.28% of the final cell area. It would reach 1.6% if every group held an `hclk` register. The
bound is 1.5% of the standard-cell area on the final database, and the check holds it. The core was sized for the synthesized cells and the spares' planned 1.2% together at
53% starting utilization, which added about 0.6% to the outline (2,725,138 um2 against the bound of 2,750,000).

Spares are named `spare_<group>_<cell>`, and their tie nets `spare_<group>_low` and `spare_<group>_high`. They are
kept from repair, resizing and removal (`set_dont_touch`), are not in the scan chains, and are in the DEF, GDS,
netlist and LVS like every other cell.

Revision field and reserved bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ID register's bits 15:8 hold the revision. They come from eight tie cells in `spp_revision`, one for each bit
(`sg13g2_tiehi` for a 1 and `sg13g2_tielo` for a 0), which synthesis keeps as cells, so the read logic takes each bit
from a net of its own. After placement each revision tie gets the opposite tie cell next to it, named
`spare_revision_<bit>`, so that any revision can be set by moving each bit's net from one tie to the other in metal
and vias. The read value is unchanged.

STATUS bits 15:10 are reserved and read 0. They come from six kept `sg13g2_tielo` cells in `spp_reserved_bits`, so
the read logic holds each bit's STATUS select already. A new status bit is then one net moved from its tie to the new
register's output, and needs no spare gates for the address decode, which synthesis has merged into the read logic
of every other bit. The revision ties, the reserved bits' ties and their spares are kept from repair and fixed in
place like the spare groups.

ECO path
~~~~~~~~

A metal-only ECO starts from the released final database, which make rebuilds from the released RTL and scripts. Its
RTL and testbench change is a patch in `eco/` that make applies to a copy of the sources, and the patched RTL is
synthesized there as the reference netlist. The ECO itself is a script on the database. It swaps revision ties,
connects spare cells into the changed logic, destroys the wires of every net whose pins changed, routes those nets
again incrementally, and writes the database, DEF, GDS and netlist. No cell is added, moved or removed, so the base
layers and the filler cells stay as released. The block carries no metal fill of its own. The ECO has its own sign-off configuration, with the same locked limits, a
`[frozen]` table that starts from the release's final database and keeps `base_layers`, `ports`, `pins`, `pin_order`
and `outline`, and an equivalence check of its netlist against the patched RTL's synthesis.

Timing targets
--------------

====================================  ==========================================================
Item                                  Value
====================================  ==========================================================
`clk`                                 8.51 ns in `func`, 40 ns in `shift`
`hclk`                                20 ns in `func`, 40 ns in `shift`, asynchronous to `clk`
setup uncertainty                     3% of the period
hold uncertainty                      0.05 ns
on-chip variation                     5% derate, early and late, on cells and nets
corners                               slow 1.08 V 125 C (setup and hold), fast 1.32 V -40 C (hold)
`smp_*` input delay                   3.0 ns
`mom_*` output delay                  3.4 ns
AHB-Lite input and output delay       11 ns, `hresetn` included
`scan_in`, `scan_out` in `shift`      10 ns
drivers and loads                     `sg13g2_buf_8` on clocks, `sg13g2_buf_2` on other inputs, 20 fF on outputs
unit depth spread after routing       within 1.5 ns (whitening, lag product, accumulate, CORDIC)
register sinks after routing          at most 24 for every register of the main pipeline
SRAM clock skew                       within 0.3 ns between each `A_CLK` and its read registers
`clk` tree skew                       within 0.35 ns over all registers, 0.25 ns within a unit, at slow
`clk` insertion delay                 at most 2.5 ns from the pin to any register, at slow
`hclk` tree skew and insertion delay  within 0.35 ns, at most 2.5 ns, at slow
====================================  ==========================================================

Port delays count from the mean clock arrival at the registers. Either clock may run slower than rated, in any ratio to
the other. The reset lengths count cycles of `hclk` as it runs.

The SRAM read path sets the tightest margin. The macro gives data 6.4 ns after its clock at the slow corner, 6.8 ns with
derate, and with 0.26 ns of uncertainty and 0.33 ns of setup about 1.1 ns remains for wire and skew. This is why the read
registers stand at the macro pins and the skew is held within 0.3 ns.

The clock tree targets follow from the same budget. The uncertainty of 3% is kept for jitter and for the chip's own
clock, so the skew of the block's tree comes out of the stages' logic time. At 0.35 ns it costs a path launched at the
latest register and captured at the earliest 4% of the period, and it stays well under the 1.1 ns that the memory read
leaves for wire and skew. The critical stages sit inside single units, whose registers share the lower levels of the
tree, so a unit is held to 0.25 ns. The insertion delay follows from the core's size. At a fanout of 8 and a buffer
every 100 um the tree needs 12 to 13 buffer levels of about 0.12 ns at the slow corner, and the clock gates of the
moment unit and the configuration banks add about 0.2 ns on their branches, so about 2.3 ns is needed and 2.5 ns is
allowed. The chip balances its own tree to the `clk` and `hclk` pins and must allow for this delay behind them.
Gated and free branches are balanced to the same mean, so the gates' delay is not a skew.

The channel between `u_acc_short` and `u_acc_long` is walled on two sides by the lag banks, which block Metal1 to
Metal4. Its registers are therefore clocked from the channel's two open ends. Before the tree is built, each half of the
channel gets a clock buffer just outside its end, and the registers in that half hang on it, so the tree builder grows
each half's branch inside the channel and no clock net to them crosses a macro. Both branches sit on the memories'
clock tree and are balanced with the rest of the tree like the gated branches. The memories' own `A_CLK` pins stay on
that tree. The memory clock step moves each memory's `A_CLK` up its branch while its latest read register is clocked
less than 0.1 ns after it, and puts a buffer in front of the pin while that register is more than 0.22 ns after it,
whichever half the register stands in. The buffers' places are taken from the two banks' outlines, and a half without
registers gets no buffer. No delay cell is used in the tree.
