Trial synthesis and the choice of OVERSAMPLE
============================================

The first synthesis of the full design at the planned K = 4 gave 56,212 cells without the buffers that ABC adds
(112,726 with them, 4,868 flops, five macros). The requirements estimate about 32,000 cells and allow K from 3 to 6,
so we synthesized every K with the same flow settings (`flow/synth.tcl`, slow-corner Liberty, Booth multipliers and
Kogge-Stone adders) and took the K nearest the estimate.

===  ===================  =======  ======
K    cells (no buffers)   flops    macros
===  ===================  =======  ======
3    54,883               4,329    5
4    56,212               4,868    5
5    58,417               5,531    6
6    64,101               6,310    6
===  ===================  =======  ======

Every K is well above the estimate. The multipliers and the CORDIC dominate: the moment unit alone is about 35,800
cells, of which the 34-bit CORDIC is 18,000, and a 16 x 16 Booth multiplier maps to about 1,950 cells. K moves only the
whitening unit (2K multipliers and K x K coefficients), so it changes the total by a few percent.

We set `OVERSAMPLE` = 3 in `rtl/arcus_spp.sv`, which is the nearest to 32,000. The flow and the vector generator read
the value from there. The fixed latency becomes 27 cycles. The K = 4 count comes from the flow's synthesis at commit
d2dcc19, and the other rows from the same script with the parameter changed, in scratch builds that are not kept.

Not done: the adder architecture was not traded for area. Kogge-Stone adders on every 34-bit CORDIC add/subtract are
the largest single cost, and a sparser prefix adder on the stages with slack could take several thousand cells off.
