// Functional model of the kit's tie-high cell, for Verilator, which cannot run the kit's UDP models.
module sg13g2_tiehi (
  output logic L_HI
);

  assign L_HI = 1'b1;

endmodule
