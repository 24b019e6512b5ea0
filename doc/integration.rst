Arcus-SPP integration notes
===========================

Arcus-SPP is delivered as one hard macro, `arcus_spp`, for the two polarization channels of the receiver chip. These
notes give what the chip needs to place it, feed it and clock it. The ports and their behaviour are tabulated in the
interface notes (Arcus-SPP interface).

Views
-----

The views below are written by `make gds`, all from the same routed database.

==================  ===============================================================
View                Contents
==================  ===============================================================
GDS                 the full layout, the kit's cells and SRAM macros included
DEF, netlist        the final placement and routing, and the Verilog netlist without fill cells
SPEF                parasitics extracted from the final database
SDC                 `constraints/func.sdc` and `constraints/shift.sdc`
==================  ===============================================================

Signal pins
-----------

Every signal pin lies on the die edge. The sample port is on the west edge in bit order, the moment port on the east
edge. AHB-Lite, `hclk`, `hresetn` and the scan ports use the western part of the north edge, and `clk` and `rst_n`
stand in the gap between the two north macros, near the centre. Pins on the east and west edges are Metal3, pins on the
north edge Metal2. Signals inside the macro use Metal1 to Metal5 only, so the chip can route over it on TopMetal1
and TopMetal2 wherever no supply strap lies.

Supplies
--------

The macro has one supply pair, `VDD` (1.2 V) and `VSS`. Its supply pins are the vertical TopMetal1 straps of its
own grid, 2.2 um wide and alternating between the two nets across the whole core, each net at a 30 um pitch. The chip
connects them from horizontal TopMetal2 straps with TopVia2 wherever a chip strap crosses a block strap of the same net.

We assumed a chip grid of VDD and VSS TopMetal2 straps at 150 um per net, the VSS straps half way between the VDD ones,
so that a feed point stands at every such crossing. The static drop of the block is judged from these points, and its
3% budget is for the block alone. On the first routed database sign-off read 0.46 mV on VDD and 0.56 mV on VSS at
the workload's 58.6 mW. A coarser chip grid lengthens the path on the block's TopMetal1 and raises the drop.

Clocks and resets
-----------------

=========  =========  ===================================================================================
Port       Period     Notes
=========  =========  ===================================================================================
`clk`      8.51 ns    compute clock; 40 ns in scan shift
`hclk`     20 ns      fabric clock, asynchronous to `clk`; 40 ns in scan shift
`rst_n`    none       compute reset, asserted asynchronously, released through a synchronizer in the macro
`hresetn`  none       fabric reset, released synchronously to `hclk` by the AHB-Lite fabric
=========  =========  ===================================================================================

Each clock has its own balanced tree inside the macro, rooted at its pin, and the port budgets of the constraints count
from the mean clock arrival at the macro's registers. The chip's tree therefore balances to the `clk` and `hclk` pins,
and the insertion delay inside the macro comes on top.
