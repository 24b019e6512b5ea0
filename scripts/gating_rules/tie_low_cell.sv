// Functional model of the kit's tie-low cell, for Verilator, which cannot run the kit's UDP models.
module sg13g2_tielo (
  output logic L_LO
);

  assign L_LO = 1'b0;

endmodule
