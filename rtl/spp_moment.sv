// Moment unit turning a gate's accumulated sums into power, lag magnitudes and unfolded velocity.
module spp_moment #(
  parameter int K = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // ACCUMULATED SUMS
  input  logic            acc_valid,
  input  logic            acc_bank,
  input  logic [31:0]     acc_power,
  input  logic [31:0]     acc_short_re,
  input  logic [31:0]     acc_short_im,
  input  logic [31:0]     acc_long_re,
  input  logic [31:0]     acc_long_im,

  // SHADOW BANKS
  input  logic [1:0][15:0] bank_vel_scale_short,
  input  logic [1:0][15:0] bank_vel_scale_long,
  input  logic [1:0][15:0] bank_weight_short,
  input  logic [1:0][15:0] bank_weight_long,
  input  logic [1:0][4:0]  bank_lag_shift,

  // MOMENTS
  output logic            mom_valid,
  output logic [31:0]     mom_power,
  output logic [15:0]     mom_velocity,
  output logic [15:0]     mom_lag_short,
  output logic [15:0]     mom_lag_long
);

  // Power waits in a ring of slots until the output register takes it 14 cycles later. Gates come at least K cycles
  // apart, and one more slot is taken by the write in progress.
  localparam int POWER_SLOTS = (13 + K - 1) / K + 1;

  // Register copies steer at most SPAN bits each
  localparam int SPAN = 6;
  localparam int WORD_COPIES = (32 + SPAN - 1) / SPAN;
  localparam int FIELD_COPIES = (16 + SPAN - 1) / SPAN;
  localparam int OUTPUT_COPIES = (80 + SPAN - 1) / SPAN;

  // CLOCK GATE
  logic gated_clk;
  logic pipeline_enable;
  logic cordic_active;
  logic round_valid_q;
  logic difference_valid_q;
  logic unfold_valid_q;
  logic scale_valid_q;
  logic estimate_valid_q;

  // These two tags load the same values as the long select and output load copies. The keep attribute stops
  // synthesis from merging them into one copy, which would then carry the tag's sinks as well.
  (* keep *) logic long_valid_q;
  (* keep *) logic weight_valid_q;

  assign pipeline_enable = acc_valid | long_valid_q | cordic_active | round_valid_q | difference_valid_q |
                           unfold_valid_q | scale_valid_q | estimate_valid_q | weight_valid_q | mom_valid;

  spp_clock_gate u_clock_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pipeline_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // LONG LAG HOLD
  // The long lag sum enters the shared CORDIC one cycle after the short one.
  logic [31:0] long_re_q;
  logic [31:0] long_im_q;
  logic        long_bank_q;

  (* keep *) logic [2*WORD_COPIES-1:0] long_select_q;   // real part, then imaginary part

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      long_valid_q <= 1'b0;
      long_bank_q <= 1'b0;
      long_re_q <= '0;
      long_im_q <= '0;
    end else begin
      long_valid_q <= acc_valid;
      long_bank_q <= acc_bank;
      long_re_q <= acc_long_re;
      long_im_q <= acc_long_im;
    end
  end

  for (genvar c = 0; c < 2 * WORD_COPIES; c++) begin : g_long_select
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        long_select_q[c] <= 1'b0;
      end else begin
        long_select_q[c] <= acc_valid;
      end
    end
  end

  // CORDIC
  logic [31:0] lag_re;
  logic [31:0] lag_im;
  logic        lag_bank;
  logic        cordic_valid;
  logic [1:0]  cordic_tag;             // long lag, bank
  logic [33:0] cordic_magnitude;
  logic [19:0] cordic_phase;

  for (genvar b = 0; b < 32; b++) begin : g_lag_bit
    assign lag_re[b] = long_select_q[b / SPAN] ? long_re_q[b] : acc_short_re[b];
    assign lag_im[b] = long_select_q[WORD_COPIES + b / SPAN] ? long_im_q[b] : acc_short_im[b];
  end

  assign lag_bank = long_valid_q ? long_bank_q : acc_bank;

  spp_cordic #(
    .TAG_WIDTH (2)
  ) u_cordic (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .in_valid      (acc_valid | long_valid_q),
    .in_tag        ({long_valid_q, lag_bank}),
    .in_x          (lag_re),
    .in_y          (lag_im),
    .out_valid     (cordic_valid),
    .out_tag       (cordic_tag),
    .out_magnitude (cordic_magnitude),
    .out_phase     (cordic_phase),
    .active        (cordic_active)
  );

  // PHASE ROUNDING AND LAG SHIFT
  // Short and long lag pass one cycle apart through these two stages as through the CORDIC. The magnitude is shifted
  // right by LAG_SHIFT - 1 here and rounded by one more bit in the next stage, which gives the same result as adding
  // half an LSB before the full shift. The shift amount comes straight from the bank so that no register steers the
  // shifter.
  logic [4:0]  lag_shift;
  logic        round_long_q;
  logic        round_bank_q;
  logic [15:0] round_phase_q;
  logic [34:0] round_half_q;           // magnitude / 2^(LAG_SHIFT - 1)

  assign lag_shift = bank_lag_shift[cordic_tag[0]];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_valid_q <= 1'b0;
      round_long_q <= 1'b0;
      round_bank_q <= 1'b0;
      round_phase_q <= '0;
      round_half_q <= '0;
    end else begin
      round_valid_q <= cordic_valid;
      round_long_q <= cordic_tag[1];
      round_bank_q <= cordic_tag[0];
      round_phase_q <= cordic_phase[19:4] + 16'(cordic_phase[3]);
      round_half_q <= {cordic_magnitude, 1'b0} >> lag_shift;
    end
  end

  // LAG MAGNITUDE
  // With LAG_SHIFT = 0 the shifted value is even, so the increment is dropped again.
  logic [34:0] lag_rounded;
  logic [15:0] lag_q;
  logic [15:0] short_phase_q;
  logic [15:0] short_lag_q;

  assign lag_rounded = round_half_q + 35'd1;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_q <= '0;
      short_phase_q <= '0;
      short_lag_q <= '0;
    end else begin
      lag_q <= (|lag_rounded[34:17]) ? 16'hffff : lag_rounded[16:1];
      short_phase_q <= round_phase_q;
      short_lag_q <= lag_q;
    end
  end

  // PHASE DIFFERENCE
  // Both phases meet here, the long one straight from the rounding stage. Each phase is held twice, one copy for the
  // unfolding sum and one for the unfolded phase, because one register for both drives up to 25 cells per bit.
  logic [15:0] difference_q;
  logic        difference_bank_q;

  (* keep *) logic [1:0][15:0] difference_short_q;   // unfolding sum, unfolded phase
  (* keep *) logic [1:0][15:0] difference_long_q;    // unfolding sum, unfolded phase

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid_q <= 1'b0;
      difference_q <= '0;
      difference_bank_q <= 1'b0;
    end else begin
      difference_valid_q <= round_valid_q & round_long_q;
      difference_q <= round_phase_q - short_phase_q;
      difference_bank_q <= round_bank_q;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_difference_phase
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        difference_short_q[c] <= '0;
      end else begin
        difference_short_q[c] <= short_phase_q;
      end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        difference_long_q[c] <= '0;
      end else begin
        difference_long_q[c] <= round_phase_q;
      end
    end
  end

  // UNFOLDED PHASES
  // The unfolding numbers k_s and k_l are the top bits of the sums. They add whole turns above the 16-bit phase.
  logic signed [18:0] unfold_short_sum;
  logic signed [18:0] unfold_long_sum;
  logic signed [17:0] turns_short;
  logic signed [18:0] turns_long;
  logic signed [17:0] unfold_turns_short_q;
  logic signed [18:0] unfold_turns_long_q;
  logic [15:0]        unfold_lag_short_q;
  logic [15:0]        unfold_lag_long_q;

  (* keep *) logic [2*FIELD_COPIES-1:0] unfold_bank_q;   // short scale, then long scale

  assign unfold_short_sum = 19'sd2 * 19'($signed(difference_q)) - 19'($signed(difference_short_q[0])) + 19'sd32768;
  assign unfold_long_sum = 19'sd3 * 19'($signed(difference_q)) - 19'($signed(difference_long_q[0])) + 19'sd32768;
  assign turns_short = 18'($signed(difference_short_q[1])) + {unfold_short_sum[17:16], 16'd0};
  assign turns_long = 19'($signed(difference_long_q[1])) + {unfold_long_sum[18:16], 16'd0};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      unfold_valid_q <= 1'b0;
      unfold_turns_short_q <= '0;
      unfold_turns_long_q <= '0;
      unfold_lag_short_q <= '0;
      unfold_lag_long_q <= '0;
    end else begin
      unfold_valid_q <= difference_valid_q;
      unfold_turns_short_q <= turns_short;
      unfold_turns_long_q <= turns_long;
      unfold_lag_short_q <= short_lag_q;
      unfold_lag_long_q <= lag_q;
    end
  end

  for (genvar c = 0; c < 2 * FIELD_COPIES; c++) begin : g_unfold_bank
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        unfold_bank_q[c] <= 1'b0;
      end else begin
        unfold_bank_q[c] <= difference_bank_q;
      end
    end
  end

  // VELOCITY SCALING
  // The scale factors are selected from the banks straight into the multipliers, so that no register of this unit
  // drives their partial products.
  logic [15:0]        scale_short;
  logic [15:0]        scale_long;
  logic signed [34:0] scale_product_short_q;
  logic signed [35:0] scale_product_long_q;
  logic               scale_bank_q;
  logic [15:0]        scale_lag_short_q;
  logic [15:0]        scale_lag_long_q;

  for (genvar b = 0; b < 16; b++) begin : g_scale_bit
    assign scale_short[b] = bank_vel_scale_short[unfold_bank_q[b / SPAN]][b];
    assign scale_long[b] = bank_vel_scale_long[unfold_bank_q[FIELD_COPIES + b / SPAN]][b];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid_q <= 1'b0;
      scale_product_short_q <= '0;
      scale_product_long_q <= '0;
      scale_bank_q <= 1'b0;
      scale_lag_short_q <= '0;
      scale_lag_long_q <= '0;
    end else begin
      scale_valid_q <= unfold_valid_q;
      scale_product_short_q <= unfold_turns_short_q * $signed({1'b0, scale_short});
      scale_product_long_q <= unfold_turns_long_q * $signed({1'b0, scale_long});
      scale_bank_q <= unfold_bank_q[0];
      scale_lag_short_q <= unfold_lag_short_q;
      scale_lag_long_q <= unfold_lag_long_q;
    end
  end

  // VELOCITY ESTIMATES
  logic signed [17:0] estimate_short_q;
  logic signed [18:0] estimate_long_q;
  logic [15:0]        estimate_lag_short_q;
  logic [15:0]        estimate_lag_long_q;

  (* keep *) logic [2*FIELD_COPIES-1:0] estimate_bank_q;   // short weight, then long weight

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_valid_q <= 1'b0;
      estimate_short_q <= '0;
      estimate_long_q <= '0;
      estimate_lag_short_q <= '0;
      estimate_lag_long_q <= '0;
    end else begin
      estimate_valid_q <= scale_valid_q;
      estimate_short_q <= 18'(scale_product_short_q[34:16]) + 18'(scale_product_short_q[15]);
      estimate_long_q <= 19'(scale_product_long_q[35:16]) + 19'(scale_product_long_q[15]);
      estimate_lag_short_q <= scale_lag_short_q;
      estimate_lag_long_q <= scale_lag_long_q;
    end
  end

  for (genvar c = 0; c < 2 * FIELD_COPIES; c++) begin : g_estimate_bank
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        estimate_bank_q[c] <= 1'b0;
      end else begin
        estimate_bank_q[c] <= scale_bank_q;
      end
    end
  end

  // WEIGHTED ESTIMATES
  // The weights are selected from the banks as the scale factors are.
  logic [15:0]        weight_short;
  logic [15:0]        weight_long;
  logic signed [34:0] weight_product_short_q;
  logic signed [34:0] weight_product_long_q;
  logic [15:0]        weight_lag_short_q;
  logic [15:0]        weight_lag_long_q;

  (* keep *) logic [OUTPUT_COPIES-1:0] output_load_q;   // power, velocity, short lag, long lag

  for (genvar b = 0; b < 16; b++) begin : g_weight_bit
    assign weight_short[b] = bank_weight_short[estimate_bank_q[b / SPAN]][b];
    assign weight_long[b] = bank_weight_long[estimate_bank_q[FIELD_COPIES + b / SPAN]][b];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid_q <= 1'b0;
      weight_product_short_q <= '0;
      weight_product_long_q <= '0;
      weight_lag_short_q <= '0;
      weight_lag_long_q <= '0;
    end else begin
      weight_valid_q <= estimate_valid_q;
      weight_product_short_q <= estimate_short_q * $signed({1'b0, weight_short});
      weight_product_long_q <= estimate_long_q * $signed({1'b0, weight_long});
      weight_lag_short_q <= estimate_lag_short_q;
      weight_lag_long_q <= estimate_lag_long_q;
    end
  end

  for (genvar c = 0; c < OUTPUT_COPIES; c++) begin : g_output_load
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        output_load_q[c] <= 1'b0;
      end else begin
        output_load_q[c] <= estimate_valid_q;
      end
    end
  end

  // POWER SLOTS
  // The slot under the write pointer loads the power register in every cycle, and the pointer moves on once it holds a
  // gate's power. No write enable then depends on acc_valid, which already steers the long lag select. Each pointer
  // is copied for the slot bits, and the copies load the pointer's next state.
  logic [31:0]                  power_q;
  logic [POWER_SLOTS-1:0][31:0] power_slot_q;
  logic [POWER_SLOTS-1:0]       write_pointer;
  logic [POWER_SLOTS-1:0]       read_pointer;

  (* keep *) logic [POWER_SLOTS-1:0]                  write_pointer_q;   // one-hot
  (* keep *) logic [POWER_SLOTS-1:0]                  read_pointer_q;    // one-hot
  (* keep *) logic [POWER_SLOTS-1:0][WORD_COPIES-1:0] write_slot_q;
  (* keep *) logic [POWER_SLOTS-1:0][WORD_COPIES-1:0] read_slot_q;

  always_comb begin
    write_pointer = write_pointer_q;
    read_pointer = read_pointer_q;
    if (long_valid_q) begin
      write_pointer = {write_pointer_q[POWER_SLOTS-2:0], write_pointer_q[POWER_SLOTS-1]};
    end
    if (weight_valid_q) begin
      read_pointer = {read_pointer_q[POWER_SLOTS-2:0], read_pointer_q[POWER_SLOTS-1]};
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      power_q <= '0;
      write_pointer_q <= POWER_SLOTS'(1);
      read_pointer_q <= POWER_SLOTS'(1);
    end else begin
      power_q <= acc_power;
      write_pointer_q <= write_pointer;
      read_pointer_q <= read_pointer;
    end
  end

  for (genvar s = 0; s < POWER_SLOTS; s++) begin : g_power_slot
    for (genvar c = 0; c < WORD_COPIES; c++) begin : g_copy
      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          write_slot_q[s][c] <= (s == 0);
        end else begin
          write_slot_q[s][c] <= write_pointer[s];
        end
      end

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          read_slot_q[s][c] <= (s == 0);
        end else begin
          read_slot_q[s][c] <= read_pointer[s];
        end
      end
    end

    for (genvar b = 0; b < 32; b++) begin : g_bit
      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          power_slot_q[s][b] <= 1'b0;
        end else if (write_slot_q[s][b / SPAN]) begin
          power_slot_q[s][b] <= power_q[b];
        end
      end
    end
  end

  logic [31:0] power_read;

  always_comb begin
    power_read = '0;
    for (int s = 0; s < POWER_SLOTS; s++) begin
      for (int b = 0; b < 32; b++) begin
        power_read[b] = power_read[b] | (power_slot_q[s][b] & read_slot_q[s][b / SPAN]);
      end
    end
  end

  // OUTPUT REGISTER
  logic signed [35:0] velocity_sum;
  logic signed [20:0] velocity_scaled;
  logic [15:0]        velocity;

  assign velocity_sum = 36'(weight_product_short_q) + 36'(weight_product_long_q) + 36'sd16384;
  assign velocity_scaled = 21'(velocity_sum >>> 15);

  always_comb begin
    if (velocity_scaled > 21'sd32767) begin
      velocity = 16'h7fff;
    end else if (velocity_scaled < -21'sd32768) begin
      velocity = 16'h8000;
    end else begin
      velocity = velocity_scaled[15:0];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mom_valid <= 1'b0;
    end else begin
      mom_valid <= weight_valid_q;
    end
  end

  logic [79:0] moment_next;
  logic [79:0] moment_q;

  assign moment_next = {weight_lag_long_q, weight_lag_short_q, velocity, power_read};

  for (genvar b = 0; b < 80; b++) begin : g_output_bit
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        moment_q[b] <= 1'b0;
      end else if (output_load_q[b / SPAN]) begin
        moment_q[b] <= moment_next[b];
      end
    end
  end

  assign mom_power = moment_q[31:0];
  assign mom_velocity = moment_q[47:32];
  assign mom_lag_short = moment_q[63:48];
  assign mom_lag_long = moment_q[79:64];

endmodule
