// Lag-1 products against the previous pulse and power, one whitened sample per cycle, summed over the gate.
module spp_lag #(
  parameter int K = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // WHITENED VECTOR AND ITS TAGS
  input  logic [K-1:0][15:0]          white_i,
  input  logic [K-1:0][15:0]          white_q,
  input  logic [1:0]                  vector_load,   // tag registers, then the serializer
  input  logic [8:0]                  gate,
  input  logic                        first_pulse,
  input  logic                        last_pulse,
  input  logic                        interval,
  input  logic                        bank,

  // PREVIOUS PULSE
  input  logic [K-1:0][15:0]          previous_i,
  input  logic [K-1:0][15:0]          previous_q,

  // ACCUMULATOR LOOKUP, CYCLE 4 + K
  output logic [3:0]                  lookup_q,         // one copy per accumulator macro, one for the tags
  output logic [8:0]                  gate_q,
  output logic                        first_pulse_q,
  output logic                        last_pulse_q,
  output logic                        interval_q,
  output logic                        bank_q,

  // GATE SUMS, CYCLE 7 + K
  output logic [24+$clog2(K)-1:0]     partial_re_q,
  output logic [24+$clog2(K)-1:0]     partial_im_q,
  output logic [24+$clog2(K)-1:0]     partial_power_q,
  output logic [23:0]                 round_re_q,
  output logic [23:0]                 round_im_q,
  output logic [23:0]                 round_power_q
);

  localparam int PARTIAL_WIDTH = 24 + $clog2(K);
  localparam int SPAN          = 20;   // word bits per select or clear copy
  localparam int SELECT_COPIES = (64 + SPAN - 1) / SPAN;
  localparam int CLEAR_COPIES  = (3 * PARTIAL_WIDTH + SPAN - 1) / SPAN;

  // GATE TAGS
  // Held from cycle 5 to 4 + K, after which the next gate may load them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_q        <= '0;
      first_pulse_q <= 1'b0;
      last_pulse_q  <= 1'b0;
      interval_q    <= 1'b0;
      bank_q        <= 1'b0;
    end else if (vector_load[0]) begin
      gate_q        <= gate;
      first_pulse_q <= first_pulse;
      last_pulse_q  <= last_pulse;
      interval_q    <= interval;
      bank_q        <= bank;
    end
  end

  // SERIALIZER
  // Row s of select_q is high in cycle 5 + s and picks sample s of both pulses. The last copy of each row starts
  // the next row and carries fewer word bits than the others. Replicated registers get one process per copy, so
  // that synthesis keeps the copies apart.
  (* keep *) logic [K-1:0][SELECT_COPIES-1:0] select_q;
  logic [K-1:0]                               select_chain;

  always_comb begin
    select_chain[0] = vector_load[1];
    for (int s = 1; s < K; s++) begin
      select_chain[s] = select_q[s - 1][SELECT_COPIES-1];
    end
  end

  for (genvar s = 0; s < K; s++) begin : g_select_row
    for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_copy
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          select_q[s][c] <= 1'b0;
        end else begin
          select_q[s][c] <= select_chain[s];
        end
      end
    end
  end

  // The accumulator's lookup strobe is a further copy of the last row, one for each macro's address register and one
  // for the gate tags. With the tags on the first macro's copy, area mapping gave that copy 24 sinks, and the scan
  // chain's next flop made 25 on the routed netlist.
  (* keep *) logic [3:0] lookup_copy_q;

  for (genvar c = 0; c < 4; c++) begin : g_lookup
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lookup_copy_q[c] <= 1'b0;
      end else begin
        lookup_copy_q[c] <= select_chain[K-1];
      end
    end
  end

  assign lookup_q = lookup_copy_q;

  logic [63:0] word;

  always_comb begin
    word = '0;
    for (int s = 0; s < K; s++) begin
      for (int b = 0; b < 16; b++) begin
        word[b]      = word[b]      | (white_i[s][b]    & select_q[s][b / SPAN]);
        word[16 + b] = word[16 + b] | (white_q[s][b]    & select_q[s][(16 + b) / SPAN]);
        word[32 + b] = word[32 + b] | (previous_i[s][b] & select_q[s][(32 + b) / SPAN]);
        word[48 + b] = word[48 + b] | (previous_q[s][b] & select_q[s][(48 + b) / SPAN]);
      end
    end
  end

  // LAG INPUT
  // One copy per multiplier operand. Copies 0 and 1 of the current sample meet the previous pulse, copies 2 and 3
  // are the two operands of its square.
  (* keep *) logic [3:0][15:0] y_i_q;
  (* keep *) logic [3:0][15:0] y_q_q;
  (* keep *) logic [1:0][15:0] p_i_q;
  (* keep *) logic [1:0][15:0] p_q_q;

  for (genvar c = 0; c < 4; c++) begin : g_current
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        y_i_q[c] <= '0;
      end else begin
        y_i_q[c] <= word[15:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        y_q_q[c] <= '0;
      end else begin
        y_q_q[c] <= word[31:16];
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_previous
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p_i_q[c] <= '0;
      end else begin
        p_i_q[c] <= word[47:32];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        p_q_q[c] <= '0;
      end else begin
        p_q_q[c] <= word[63:48];
      end
    end
  end

  // PRODUCTS
  logic [31:0] product_ii_q;
  logic [31:0] product_qq_q;
  logic [31:0] product_qi_q;
  logic [31:0] product_iq_q;
  logic [31:0] square_i_q;
  logic [31:0] square_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_ii_q <= '0;
      product_qq_q <= '0;
      product_qi_q <= '0;
      product_iq_q <= '0;
      square_i_q   <= '0;
      square_q_q   <= '0;
    end else begin
      product_ii_q <= $signed(y_i_q[0]) * $signed(p_i_q[0]);
      product_qq_q <= $signed(y_q_q[0]) * $signed(p_q_q[0]);
      product_qi_q <= $signed(y_q_q[1]) * $signed(p_i_q[1]);
      product_iq_q <= $signed(y_i_q[1]) * $signed(p_q_q[1]);
      square_i_q   <= $signed(y_i_q[2]) * $signed(y_i_q[3]);
      square_q_q   <= $signed(y_q_q[2]) * $signed(y_q_q[3]);
    end
  end

  // ROUNDING
  // The two products are summed in 34 bits, since -32768 on both pulses gives 2^31, and the cut keeps bits 32 to 9.
  function automatic logic [23:0] round_cut(input logic [31:0] a, input logic [31:0] b, input logic subtract);
    logic signed [33:0] sum;
    sum = subtract ? 34'($signed(a)) - 34'($signed(b)) + 34'sd256 : 34'($signed(a)) + 34'($signed(b)) + 34'sd256;
    return 24'(sum >>> 9);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_re_q    <= '0;
      round_im_q    <= '0;
      round_power_q <= '0;
    end else begin
      round_re_q    <= round_cut(product_ii_q, product_qq_q, 1'b0);
      round_im_q    <= round_cut(product_qi_q, product_iq_q, 1'b1);
      round_power_q <= round_cut(square_i_q, square_q_q, 1'b0);
    end
  end

  // GATE SUM
  // The partial sum holds samples 0 to s - 1 while sample s is in the rounding register, and is cleared as sample 0
  // leaves the products. first_input_q marks sample 0 at the lag input and is kept apart from the equal select
  // copies of sample 1.
  (* keep *) logic                    first_input_q;
  (* keep *) logic [CLEAR_COPIES-1:0] clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_input_q <= 1'b0;
    end else begin
      first_input_q <= select_q[0][SELECT_COPIES-1];
    end
  end

  for (genvar c = 0; c < CLEAR_COPIES; c++) begin : g_clear
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clear_q[c] <= 1'b0;
      end else begin
        clear_q[c] <= first_input_q;
      end
    end
  end

  logic [2:0][PARTIAL_WIDTH-1:0] partial;
  logic [2:0][PARTIAL_WIDTH-1:0] hold;

  always_comb begin
    partial[0] = partial_re_q + PARTIAL_WIDTH'($signed(round_re_q));
    partial[1] = partial_im_q + PARTIAL_WIDTH'($signed(round_im_q));
    partial[2] = partial_power_q + PARTIAL_WIDTH'($signed(round_power_q));
    for (int f = 0; f < 3; f++) begin
      for (int b = 0; b < PARTIAL_WIDTH; b++) begin
        hold[f][b] = ~clear_q[(f * PARTIAL_WIDTH + b) / SPAN];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_re_q    <= '0;
      partial_im_q    <= '0;
      partial_power_q <= '0;
    end else begin
      partial_re_q    <= partial[0] & hold[0];
      partial_im_q    <= partial[1] & hold[1];
      partial_power_q <= partial[2] & hold[2];
    end
  end

endmodule
