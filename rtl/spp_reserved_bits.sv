// Reserved register bits held low by tie cells, so that a metal change can give a bit a source of its own.
module spp_reserved_bits #(
  parameter int WIDTH = 1
) (
  output logic [WIDTH-1:0] bits
);

  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    sg13g2_tielo u_tie (.L_LO(bits[index]));
  end

endmodule
