module gating_rules_tb;

  arcus_spp_tb bench ();

  // SHADOW BANK CONTENTS
  `define GATING_RULES_BANK(b) {bench.dut.u_config_sync.g_bank[b].coef_q, bench.dut.u_config_sync.g_bank[b].gates_m1_q, \
    bench.dut.u_config_sync.g_bank[b].dwell_m1_q, bench.dut.u_config_sync.g_bank[b].vel_scale_short_q, \
    bench.dut.u_config_sync.g_bank[b].vel_scale_long_q, bench.dut.u_config_sync.g_bank[b].weight_short_q, \
    bench.dut.u_config_sync.g_bank[b].weight_long_q, bench.dut.u_config_sync.g_bank[b].lag_shift_q}

  // A bank is compared whole, zero-extended to a width that holds it for every K up to 6.
  localparam int BANK_BITS = 1024;

  logic [1:0][BANK_BITS-1:0] bank_value;

  assign bank_value[0] = BANK_BITS'(`GATING_RULES_BANK(0));
  assign bank_value[1] = BANK_BITS'(`GATING_RULES_BANK(1));

  initial begin
    if ($bits(`GATING_RULES_BANK(0)) > BANK_BITS)
      $fatal(1, "gating_rules: FAIL, a shadow bank holds %0d bits, more than %0d", $bits(`GATING_RULES_BANK(0)), BANK_BITS);
  end

  gating_rules_probe #(
    .BANK_BITS (BANK_BITS)
  ) probe (
    .clk          (bench.clk),
    .reset_n      (bench.dut.rst_sync_n),
    .scan_en      (bench.dut.scan_en),
    .cycle        (bench.cycle),
    .sums_valid   (bench.dut.acc_valid),
    .moment_valid (bench.mom_valid),
    .moment_clock (bench.dut.u_moment.gated_clk),
    .ack          (bench.dut.u_config_sync.ack_q),
    .live_bank    (bench.dut.u_config_sync.live_bank_q),
    .bank_clock   ({bench.dut.u_config_sync.g_bank[1].bank_clk, bench.dut.u_config_sync.g_bank[0].bank_clk}),
    .bank_value   (bank_value)
  );

  `undef GATING_RULES_BANK

endmodule
