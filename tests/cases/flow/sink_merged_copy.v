// Two copies of one register merged into a single flop, whose 26 sinks pass the limit of 24.
module arcus_spp (clk, rst_n, d, y);
  input clk;
  input rst_n;
  input d;
  output [12:0] y;
  wire clk;
  wire rst_n;
  wire d;
  wire [12:0] y;
  wire copy;
  wire copy_buffered;
  sg13g2_sdfrbpq_1 \u_whiten.sample_copy_q[0]_reg  (.CLK(clk), .D(d), .Q(copy), .RESET_B(rst_n), .SCD(1'h0), .SCE(1'h0));
  sg13g2_buf_2 merged_buffer (.A(copy), .X(copy_buffered));
  sg13g2_nand2_1 load_0 (.A(copy_buffered), .B(copy_buffered), .Y(y[0]));
  sg13g2_nand2_1 load_1 (.A(copy_buffered), .B(copy_buffered), .Y(y[1]));
  sg13g2_nand2_1 load_2 (.A(copy_buffered), .B(copy_buffered), .Y(y[2]));
  sg13g2_nand2_1 load_3 (.A(copy_buffered), .B(copy_buffered), .Y(y[3]));
  sg13g2_nand2_1 load_4 (.A(copy_buffered), .B(copy_buffered), .Y(y[4]));
  sg13g2_nand2_1 load_5 (.A(copy_buffered), .B(copy_buffered), .Y(y[5]));
  sg13g2_nand2_1 load_6 (.A(copy_buffered), .B(copy_buffered), .Y(y[6]));
  sg13g2_nand2_1 load_7 (.A(copy_buffered), .B(copy_buffered), .Y(y[7]));
  sg13g2_nand2_1 load_8 (.A(copy_buffered), .B(copy_buffered), .Y(y[8]));
  sg13g2_nand2_1 load_9 (.A(copy_buffered), .B(copy_buffered), .Y(y[9]));
  sg13g2_nand2_1 load_10 (.A(copy_buffered), .B(copy_buffered), .Y(y[10]));
  sg13g2_nand2_1 load_11 (.A(copy_buffered), .B(copy_buffered), .Y(y[11]));
  sg13g2_nand2_1 load_12 (.A(copy_buffered), .B(copy_buffered), .Y(y[12]));
endmodule
