Arcus-SPP interface
===================

These notes give what is seen at the ports and registers of `arcus_spp`. Number formats and the arithmetic behind each
result are in the specification (Arcus-SPP specification, sections Arithmetic and Pipeline and latency).

Ports
-----

========================  =====  =====  ======  ==========================================================
Port                      Dir    Width  Edge    Function
========================  =====  =====  ======  ==========================================================
`clk`                     in     1      north   compute clock, 117.5 MHz
`rst_n`                   in     1      north   compute reset, active low, asynchronous
`smp_valid`               in     1      west    sample valid
`smp_i`                   in     16     west    in-phase sample, two's complement
`smp_q`                   in     16     west    quadrature sample, two's complement
`smp_pulse_start`         in     1      west    first sample of a pulse
`smp_interval`            in     1      west    interval ending at this pulse: 0 short, 1 long
`smp_dwell_end`           in     1      west    this pulse is the last of its dwell
`mom_valid`               out    1      east    moments of one gate, one cycle
`mom_power`               out    32     east    power sum PW, unsigned
`mom_velocity`            out    16     east    velocity, signed
`mom_lag_short`           out    16     east    short-interval lag magnitude, unsigned
`mom_lag_long`            out    16     east    long-interval lag magnitude, unsigned
`hclk`                    in     1      north   fabric clock, 50 MHz, asynchronous to `clk`
`hresetn`                 in     1      north   fabric reset, active low, released synchronously to `hclk`
`hsel`                    in     1      north   AHB-Lite slave select
`haddr`                   in     12     north   byte address
`htrans`                  in     2      north   transfer type
`hwrite`                  in     1      north   write
`hsize`                   in     3      north   transfer size, only 32 bits (2) is accepted
`hburst`                  in     3      north   not used, every beat is decoded alone
`hprot`                   in     4      north   not used
`hmastlock`               in     1      north   not used
`hwdata`                  in     32     north   write data
`hready`                  in     1      north   previous transfer complete
`hreadyout`               out    1      north   this slave's ready
`hresp`                   out    1      north   0 OKAY, 1 ERROR
`hrdata`                  out    32     north   read data
`scan_en`                 in     1      north   scan shift enable
`test_mode`               in     1      north   test mode, bypasses the reset synchronizer
`scan_in`                 in     9      north   scan chain inputs, chains 0 to 7 on `clk`, 8 on `hclk`
`scan_out`                out    9      north   scan chain outputs
========================  =====  =====  ======  ==========================================================

All outputs are driven from flops. The `smp_*` inputs go straight into the input register. The AHB-Lite inputs are
decoded straight into the output and register flops, without an input register, so that a read returns in its own data
phase. In functional mode `scan_en`, `test_mode` and `scan_in` must be 0.

Sample stream
-------------

The stream is sampled on every rising edge of `clk`. A sample is taken when `smp_valid` is high. The tags
`smp_pulse_start`, `smp_interval` and `smp_dwell_end` are read on a valid sample, and the last two only on the sample
that carries `smp_pulse_start`. There is no backpressure, and idle cycles between samples are allowed anywhere.

Moment stream
-------------

`mom_valid` is high for one cycle for each complete gate of the last pulse of a dwell, exactly 24 + K cycles (27 at
K = 3) after the cycle in which that gate's last sample was on `smp_*`. The requirements bound this latency at 37 cycles
at K = 4 and two cycles fewer for each sample fewer, so 35 cycles at the built K = 3. Gates leave in the order they
arrived. The data
outputs hold their last values while `mom_valid` is low, and are 0 after `rst_n`.

AHB-Lite transfers
------------------

A transfer is taken when `hsel`, `hready` and `htrans[1]` are high (NONSEQ or SEQ). IDLE and BUSY transfers, and cycles
without `hsel`, get a zero-wait OKAY and change nothing.

* A read without a preceding write data phase completes with zero wait states. `hrdata` is loaded at the end of the address
  phase and holds its value until the next read.
* A write completes with zero wait states. The register is updated at the end of the data phase.
* A transfer whose address phase falls in the data phase of a write that this slave accepts gets one wait state
  (`hreadyout` low for one cycle). A refused write, or a write to another slave, adds no wait state. The transfer is
  decoded at the end of that wait state, after the write has taken effect, so a read returns the newly written value and
  sees the state that the write caused (for example PENDING after an APPLY).
* A transfer with `hsize` other than 2, with `haddr[1:0]` other than 0, to an unmapped address, a write to a read-only
  register, or a write to CTRL while PENDING is set gets the two-cycle ERROR response (`hresp` high with `hreadyout` low,
  then `hresp` high with `hreadyout` high) and changes nothing. A read that gets ERROR leaves `hrdata` unchanged.
* While `hresetn` is low no transfer is taken, `hreadyout` is 1 and `hresp` is 0. A transfer in the first cycle after
  `hresetn` rises is taken normally. `hrdata` is 0 from `hresetn` until the next read.

Registers
---------

Every register is 32 bits wide. Unused bits read as 0 and are ignored on writes. Reads of the configuration registers
return the programmed values, which become live only through APPLY.

=========  ================  ======  ============  ============================================================
Address    Name              Access  Reset         Fields
=========  ================  ======  ============  ============================================================
0x000      CTRL              W       0             bit 0 APPLY: 1 starts a configuration transfer; reads as 0
0x004      STATUS            R       see below     bit 0 PENDING, bit 1 BANK, bit 8 PULSE_ERR, bit 9 DWELL_ERR
0x008      ID                R       0x5350_01KK   bits 7:0 K, bits 15:8 revision 1, bits 31:16 0x5350
0x010      GATES             RW      511           bits 8:0 gates per pulse minus 1 (G = 1 to 512)
0x014      DWELL             RW      63            bits 5:0 pulses per dwell minus 1 (N = 1 to 64)
0x018      VEL_SCALE_SHORT   RW      0x8000        bits 15:0 velocity LSBs per turn of the short-interval phase
0x01C      VEL_SCALE_LONG    RW      0x5555        bits 15:0 velocity LSBs per turn of the long-interval phase
0x020      WEIGHT_SHORT      RW      0x4000        bits 15:0 weight of the short estimate, 15 fraction bits
0x024      WEIGHT_LONG       RW      0x4000        bits 15:0 weight of the long estimate, 15 fraction bits
0x028      LAG_SHIFT         RW      16            bits 4:0 right shift of both lag magnitudes
0x100 +    COEF_i_j          RW      identity      bits 11:0 W[i][j], signed, 10 fraction bits;
4(Ki + j)                                          i = 0..K-1 row (output sample), j = 0..K-1 column (input sample)
=========  ================  ======  ============  ============================================================

At K = 3 the coefficients fill 0x100 to 0x120. Addresses from 0x100 + 4K^2 upwards, and every address not listed, are
unmapped.

STATUS:

* PENDING is set from the APPLY write until the compute side has copied the configuration and no gate tagged with the old
  bank remains in the pipeline. It reads 1 while the compute side is in reset, from at most three `hclk` cycles
  after `rst_n` falls.
* BANK is the shadow bank used by the newest dwell (0 after `rst_n`).
* PULSE_ERR and DWELL_ERR report malformed pulses and dwells since the compute side last took a configuration or was reset.
* Bits 15:10 are reserved and read 0, like the other bits that the table does not name.

For the first two `hclk` cycles after `hresetn` rises, PENDING reads 1 and BANK, PULSE_ERR and DWELL_ERR read 0, so an
APPLY in those cycles gets ERROR.

Apart from `req`, which the APPLY write sets, the sources of STATUS are in the `clk` domain and reach it through
two-flop synchronizers, so they follow the compute side by two or three `hclk` cycles.

Where requests meet
-------------------

=============================================================  =============================================================
Case                                                           Outcome
=============================================================  =============================================================
read of a register right after a write to it, back to back     one wait state, returns the written value
read of STATUS right after the APPLY write                     one wait state, PENDING reads 1
write right after a write                                      one wait state, both take effect in order
APPLY while PENDING is set                                     ERROR, no effect, the pending apply goes on
configuration write while PENDING is set                       OKAY, the register changes, the pending apply keeps the
                                                               snapshot taken at its APPLY write
APPLY during `rst_n` low                                       ERROR once PENDING has risen. An APPLY taken before that
                                                               is copied once the reset ends.
`hresetn` while an apply is pending                            the registers reset, the snapshot is still used at the next
                                                               dwell, PENDING stays set until the compute side is idle,
                                                               also when `hresetn` falls right after the APPLY write
transfer in the first cycle after `hresetn` rises              taken normally
samples while `rst_n` is low or before the next pulse start    dropped
`rst_n` while gates are in flight                              those gates give no moments
dwell end and APPLY in the same cycle                          order free: the new bank is used from the next dwell that
                                                               starts after the copy
=============================================================  =============================================================
