// Whitening transform applied column by column, rounded half up and saturated to 16 bits.
module spp_whiten #(
  parameter int K = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // ALIGNED SAMPLE
  input  logic [K-1:0][15:0]   sample_i,
  input  logic [K-1:0][15:0]   sample_q,
  input  logic [K-1:0][11:0]   coef_i,
  input  logic [K-1:0][11:0]   coef_q,
  input  logic [1:0]           column_first,   // two copies for the clear copies
  input  logic                 column_last,
  input  logic [8:0]           gate,
  input  logic                 first_pulse,
  input  logic                 last_pulse,
  input  logic                 interval,
  input  logic                 bank,

  // WHITENED VECTOR, HELD UNTIL THE NEXT GATE
  output logic [K-1:0][15:0]   white_i_q,
  output logic [K-1:0][15:0]   white_q_q,

  // TAGS, ONE CYCLE AHEAD OF THE VECTOR
  output logic [1:0]           vector_load_q,     // tag registers, then the serializer
  output logic [8:0]           gate_q,
  output logic                 first_pulse_q,
  output logic                 last_pulse_q,
  output logic                 interval_q,
  output logic                 bank_q
);

  localparam int SUM_WIDTH    = 28 + $clog2(K);
  localparam int CLEAR_SPAN   = 10;   // sum bits per clear copy, each reaching two adder cells
  localparam int LOAD_SPAN    = 14;   // vector bits per load copy
  localparam int CLEAR_COPIES = (2 * K * SUM_WIDTH + CLEAR_SPAN - 1) / CLEAR_SPAN;
  localparam int LOAD_COPIES  = (2 * K * 16 + LOAD_SPAN - 1) / LOAD_SPAN;

  // PRODUCTS
  // The coefficient is the first operand, so that synthesis Booth-encodes the sample. The sign bit of each group then
  // steers a 13-bit row instead of a 17-bit one, which keeps every register copy within 24 sinks.
  logic [K-1:0][27:0] product_i_q;
  logic [K-1:0][27:0] product_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i_q <= '0;
      product_q_q <= '0;
    end else begin
      for (int row = 0; row < K; row++) begin
        product_i_q[row] <= $signed(coef_i[row]) * $signed(sample_i[row]);
        product_q_q[row] <= $signed(coef_q[row]) * $signed(sample_q[row]);
      end
    end
  end

  // PARTIAL SUMS
  // Replicated registers get one process per copy, so that synthesis keeps the copies apart.
  (* keep *) logic [CLEAR_COPIES-1:0] clear_q;
  logic                               last_product_q;

  for (genvar c = 0; c < CLEAR_COPIES; c++) begin : g_clear
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        clear_q[c] <= 1'b0;
      end else begin
        clear_q[c] <= column_first[c % 2];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_product_q <= 1'b0;
    end else begin
      last_product_q <= column_last;
    end
  end

  logic [K-1:0][SUM_WIDTH-1:0] hold_i;
  logic [K-1:0][SUM_WIDTH-1:0] hold_q;

  always_comb begin
    for (int row = 0; row < K; row++) begin
      for (int b = 0; b < SUM_WIDTH; b++) begin
        hold_i[row][b] = ~clear_q[(2 * row * SUM_WIDTH + b) / CLEAR_SPAN];
        hold_q[row][b] = ~clear_q[((2 * row + 1) * SUM_WIDTH + b) / CLEAR_SPAN];
      end
    end
  end

  logic [K-1:0][SUM_WIDTH-1:0] sum_i_q;
  logic [K-1:0][SUM_WIDTH-1:0] sum_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i_q <= '0;
      sum_q_q <= '0;
    end else begin
      for (int row = 0; row < K; row++) begin
        sum_i_q[row] <= (sum_i_q[row] & hold_i[row]) + SUM_WIDTH'($signed(product_i_q[row]));
        sum_q_q[row] <= (sum_q_q[row] & hold_q[row]) + SUM_WIDTH'($signed(product_q_q[row]));
      end
    end
  end

  // ROUND AND SATURATE
  function automatic logic [15:0] round_saturate(input logic [SUM_WIDTH-1:0] sum);
    logic signed [SUM_WIDTH:0] rounded;
    rounded = ($signed({sum[SUM_WIDTH-1], sum}) + (SUM_WIDTH + 1)'(512)) >>> 10;
    if (rounded > (SUM_WIDTH + 1)'(32767)) begin
      return 16'h7fff;
    end
    if (rounded < -(SUM_WIDTH + 1)'(32768)) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // The lag unit's two copies of the load strobe are kept apart from these, which steer the vector bits.
  (* keep *) logic [LOAD_COPIES-1:0] load_q;
  (* keep *) logic [1:0]             vector_load_copy_q;

  for (genvar c = 0; c < LOAD_COPIES; c++) begin : g_load
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load_q[c] <= 1'b0;
      end else begin
        load_q[c] <= last_product_q;
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_vector_load
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        vector_load_copy_q[c] <= 1'b0;
      end else begin
        vector_load_copy_q[c] <= last_product_q;
      end
    end
  end

  assign vector_load_q = vector_load_copy_q;

  logic [K-1:0][15:0] rounded_i;
  logic [K-1:0][15:0] rounded_q;
  logic [K-1:0][15:0] load_white_i;
  logic [K-1:0][15:0] load_white_q;

  always_comb begin
    for (int row = 0; row < K; row++) begin
      rounded_i[row] = round_saturate(sum_i_q[row]);
      rounded_q[row] = round_saturate(sum_q_q[row]);
      for (int b = 0; b < 16; b++) begin
        load_white_i[row][b] = load_q[(2 * row * 16 + b) / LOAD_SPAN];
        load_white_q[row][b] = load_q[((2 * row + 1) * 16 + b) / LOAD_SPAN];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      white_i_q <= '0;
      white_q_q <= '0;
    end else begin
      for (int row = 0; row < K; row++) begin
        for (int b = 0; b < 16; b++) begin
          if (load_white_i[row][b]) begin
            white_i_q[row][b] <= rounded_i[row][b];
          end
          if (load_white_q[row][b]) begin
            white_q_q[row][b] <= rounded_q[row][b];
          end
        end
      end
    end
  end

  // TAG PIPELINE
  logic [8:0] gate_product_q;
  logic       first_product_q;
  logic       last_pulse_product_q;
  logic       interval_product_q;
  logic       bank_product_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_product_q       <= '0;
      first_product_q      <= 1'b0;
      last_pulse_product_q <= 1'b0;
      interval_product_q   <= 1'b0;
      bank_product_q       <= 1'b0;
      gate_q               <= '0;
      first_pulse_q        <= 1'b0;
      last_pulse_q         <= 1'b0;
      interval_q           <= 1'b0;
      bank_q               <= 1'b0;
    end else begin
      gate_product_q       <= gate;
      first_product_q      <= first_pulse;
      last_pulse_product_q <= last_pulse;
      interval_product_q   <= interval;
      bank_product_q       <= bank;
      gate_q               <= gate_product_q;
      first_pulse_q        <= first_product_q;
      last_pulse_q         <= last_pulse_product_q;
      interval_q           <= interval_product_q;
      bank_q               <= bank_product_q;
    end
  end

endmodule
