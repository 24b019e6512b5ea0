// Latch-based clock gate around the library's integrated gating cell.
module spp_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate stays open in reset, so that the flops behind it see clock edges while their reset is low.
  sg13g2_slgcp_1 u_cell (
    .GATE (enable | ~rst_n),
    .SCE  (test_enable),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
