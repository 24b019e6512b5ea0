// Moves an applied configuration snapshot from hclk into the idle clk shadow bank.
module spp_config_sync #(
  parameter int K = 4
) (
  // FABRIC SIDE
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   compute_reset_n,   // rst_n port, before its synchronizer
  input  logic                   apply_strobe,
  input  logic [K*K*12-1:0]      cfg_coef,
  input  logic [8:0]             cfg_gates_m1,
  input  logic [5:0]             cfg_dwell_m1,
  input  logic [15:0]            cfg_vel_scale_short,
  input  logic [15:0]            cfg_vel_scale_long,
  input  logic [15:0]            cfg_weight_short,
  input  logic [15:0]            cfg_weight_long,
  input  logic [4:0]             cfg_lag_shift,
  output logic                   pending,
  output logic                   status_bank,
  output logic                   status_pulse_err,
  output logic                   status_dwell_err,

  // COMPUTE SIDE
  input  logic                   clk,
  input  logic                   rst_n,        // synchronized compute reset
  input  logic                   scan_en,
  output logic                   staged,
  output logic                   live_bank,
  input  logic                   bank_switch,
  input  logic                   pulse_err_set,
  input  logic                   dwell_err_set,
  output logic [1:0][K*K*12-1:0] bank_coef,
  output logic [1:0][8:0]        bank_gates_m1,
  output logic [1:0][5:0]        bank_dwell_m1,
  output logic [1:0][15:0]       bank_vel_scale_short,
  output logic [1:0][15:0]       bank_vel_scale_long,
  output logic [1:0][15:0]       bank_weight_short,
  output logic [1:0][15:0]       bank_weight_long,
  output logic [1:0][4:0]        bank_lag_shift
);

  localparam int DRAIN_CYCLES = 24 + K + 2;

  function automatic logic [K*K*12-1:0] identity_coef();
    logic [K*K*12-1:0] value;
    value = '0;
    for (int i = 0; i < K; i++) begin
      value[(K*i+i)*12 +: 12] = 12'd1024;
    end
    return value;
  endfunction

  // HOLD REGISTERS
  // The snapshot has no reset, so that an hresetn during a pending apply leaves the values the compute side copies.
  logic                hold_clk;
  logic [K*K*12-1:0]   hold_coef;
  logic [8:0]          hold_gates_m1;
  logic [5:0]          hold_dwell_m1;
  logic [15:0]         hold_vel_scale_short;
  logic [15:0]         hold_vel_scale_long;
  logic [15:0]         hold_weight_short;
  logic [15:0]         hold_weight_long;
  logic [4:0]          hold_lag_shift;

  spp_clock_gate u_hold_gate (
    .clk         (hclk),
    .rst_n       (1'b1),
    .enable      (apply_strobe),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_coef <= cfg_coef;
    hold_gates_m1 <= cfg_gates_m1;
    hold_dwell_m1 <= cfg_dwell_m1;
    hold_vel_scale_short <= cfg_vel_scale_short;
    hold_vel_scale_long <= cfg_vel_scale_long;
    hold_weight_short <= cfg_weight_short;
    hold_weight_long <= cfg_weight_long;
    hold_lag_shift <= cfg_lag_shift;
  end

  // REQUEST AND PENDING
  logic req_q;
  logic ack_sync;
  logic busy_sync;
  logic req_reset_n;

  // The request clears only while both reset pins are low. An APPLY that got OKAY just before hresetn may not have
  // reached the first clk stage yet, so the request stays up through hresetn until the compute side acknowledges it.
  // When rst_n rises first, its release is asynchronous to hclk, but the request and its next state are both 0 then.
  assign req_reset_n = hresetn | compute_reset_n;

  always_ff @(posedge hclk or negedge req_reset_n) begin
    if (!req_reset_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= apply_strobe | (req_q & ~ack_sync);
    end
  end

  assign pending = req_q | ack_sync | busy_sync;

  // CROSSINGS INTO HCLK
  logic ack_q;
  logic busy_q;
  logic live_bank_q;
  logic pulse_err_q;
  logic dwell_err_q;

  spp_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack_q),
    .q     (ack_sync)
  );

  // Busy reads 1 until the compute side has been seen idle, so after hresetn no acknowledge still on its way from an
  // earlier apply can be taken for a new one.
  spp_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (busy_q),
    .q     (busy_sync)
  );

  spp_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     ({dwell_err_q, pulse_err_q, live_bank_q}),
    .q     ({status_dwell_err, status_pulse_err, status_bank})
  );

  // CROSSING INTO CLK
  logic req_sync;

  spp_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_q),
    .q     (req_sync)
  );

  // HANDSHAKE, BANK STATE AND DRAIN
  logic       copy;
  logic       staged_q;
  logic       staged_next;
  logic [5:0] drain_q;        // cycles left until the last old-bank gate has left mom_*
  logic [5:0] drain_next;

  assign copy = req_sync & ~ack_q;
  assign staged_next = copy | (staged_q & ~bank_switch);

  always_comb begin
    if (bank_switch) begin
      drain_next = 6'(DRAIN_CYCLES);
    end else if (drain_q != 6'd0) begin
      drain_next = drain_q - 6'd1;
    end else begin
      drain_next = drain_q;
    end
  end

  // Busy rises at the copy edge itself, so that a copy of a request caught just before hresetn is already seen as
  // busy when the fabric leaves reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
      staged_q <= 1'b0;
      live_bank_q <= 1'b0;
      drain_q <= '0;
      busy_q <= 1'b1;
      pulse_err_q <= 1'b0;
      dwell_err_q <= 1'b0;
    end else begin
      ack_q <= req_sync;
      staged_q <= staged_next;
      live_bank_q <= live_bank_q ^ bank_switch;
      drain_q <= drain_next;
      busy_q <= staged_next | (drain_next != 6'd0);
      pulse_err_q <= pulse_err_set | (pulse_err_q & ~copy);
      dwell_err_q <= dwell_err_set | (dwell_err_q & ~copy);
    end
  end

  assign staged = staged_q;
  assign live_bank = live_bank_q;

  // SHADOW BANKS
  // The copy goes into the bank that no gate of the live dwell reads. Each bank's gate opens only for that copy.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic              bank_clk;
    logic [K*K*12-1:0] coef_q;
    logic [8:0]        gates_m1_q;
    logic [5:0]        dwell_m1_q;
    logic [15:0]       vel_scale_short_q;
    logic [15:0]       vel_scale_long_q;
    logic [15:0]       weight_short_q;
    logic [15:0]       weight_long_q;
    logic [4:0]        lag_shift_q;

    spp_clock_gate u_bank_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (copy & (live_bank_q != 1'(b))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        coef_q <= identity_coef();
        gates_m1_q <= 9'd511;
        dwell_m1_q <= 6'd63;
        vel_scale_short_q <= 16'h8000;
        vel_scale_long_q <= 16'h5555;
        weight_short_q <= 16'h4000;
        weight_long_q <= 16'h4000;
        lag_shift_q <= 5'd16;
      end else begin
        coef_q <= hold_coef;
        gates_m1_q <= hold_gates_m1;
        dwell_m1_q <= hold_dwell_m1;
        vel_scale_short_q <= hold_vel_scale_short;
        vel_scale_long_q <= hold_vel_scale_long;
        weight_short_q <= hold_weight_short;
        weight_long_q <= hold_weight_long;
        lag_shift_q <= hold_lag_shift;
      end
    end

    assign bank_coef[b] = coef_q;
    assign bank_gates_m1[b] = gates_m1_q;
    assign bank_dwell_m1[b] = dwell_m1_q;
    assign bank_vel_scale_short[b] = vel_scale_short_q;
    assign bank_vel_scale_long[b] = vel_scale_long_q;
    assign bank_weight_short[b] = weight_short_q;
    assign bank_weight_long[b] = weight_long_q;
    assign bank_lag_shift[b] = lag_shift_q;
  end

endmodule
