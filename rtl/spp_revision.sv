// Revision number of the ID register, held in tie cells so that a metal change can set any value.
module spp_revision (
  output logic [7:0] revision
);

  // REVISION 1
  sg13g2_tiehi u_bit_0 (.L_HI(revision[0]));
  sg13g2_tielo u_bit_1 (.L_LO(revision[1]));
  sg13g2_tielo u_bit_2 (.L_LO(revision[2]));
  sg13g2_tielo u_bit_3 (.L_LO(revision[3]));
  sg13g2_tielo u_bit_4 (.L_LO(revision[4]));
  sg13g2_tielo u_bit_5 (.L_LO(revision[5]));
  sg13g2_tielo u_bit_6 (.L_LO(revision[6]));
  sg13g2_tielo u_bit_7 (.L_LO(revision[7]));

endmodule
