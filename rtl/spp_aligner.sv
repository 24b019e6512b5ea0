// Sample input register, gate alignment, pulse and dwell state, and coefficient column select.
module spp_aligner #(
  parameter int K = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // SAMPLE PORT
  input  logic                    smp_valid,
  input  logic [15:0]             smp_i,
  input  logic [15:0]             smp_q,
  input  logic                    smp_pulse_start,
  input  logic                    smp_interval,
  input  logic                    smp_dwell_end,

  // CONFIGURATION
  input  logic                    staged,
  input  logic                    live_bank,
  input  logic [1:0][8:0]         bank_gates_m1,
  input  logic [1:0][5:0]         bank_dwell_m1,
  input  logic [1:0][K*K*12-1:0]  bank_coef,
  output logic                    bank_switch,
  output logic                    pulse_err_set,
  output logic                    dwell_err_set,

  // ALIGNED SAMPLE, ONE COPY PER WHITENING ROW
  output logic [K-1:0][15:0]      sample_i_q,
  output logic [K-1:0][15:0]      sample_q_q,
  output logic [K-1:0][11:0]      coef_i_q,
  output logic [K-1:0][11:0]      coef_q_q,

  // GATE TAGS
  output logic [1:0]              column_first_q,
  output logic                    column_last_q,
  output logic [8:0]              gate_q,
  output logic                    first_pulse_q,
  output logic                    last_pulse_q,
  output logic                    interval_q,
  output logic                    bank_q
);

  localparam int INDEX_WIDTH = $clog2(K);

  // INPUT REGISTER
  logic        in_valid_q;
  logic [15:0] in_i_q;
  logic [15:0] in_q_q;
  logic        in_start_q;
  logic        in_interval_q;
  logic        in_dwell_end_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q     <= 1'b0;
      in_i_q         <= '0;
      in_q_q         <= '0;
      in_start_q     <= 1'b0;
      in_interval_q  <= 1'b0;
      in_dwell_end_q <= 1'b0;
    end else begin
      in_valid_q     <= smp_valid;
      in_i_q         <= smp_i;
      in_q_q         <= smp_q;
      in_start_q     <= smp_pulse_start;
      in_interval_q  <= smp_interval;
      in_dwell_end_q <= smp_dwell_end;
    end
  end

  // PULSE AND DWELL STATE
  logic                   started_q;       // a pulse start was seen since reset
  logic                   complete_q;      // all gates of the pulse are in
  logic [INDEX_WIDTH-1:0] sample_index_q;
  logic [8:0]             gate_index_q;
  logic [5:0]             pulse_index_q;   // pulse number within the dwell
  logic                   dwell_open_q;    // the next pulse continues the dwell
  logic                   pulse_first_q;
  logic                   pulse_last_q;
  logic                   pulse_interval_q;
  logic                   pulse_bank_q;

  logic                   start;
  logic                   accept;
  logic                   overflow;
  logic                   new_dwell;
  logic                   bank;
  logic [5:0]             pulse_index;
  logic                   count_reached;
  logic                   pulse_last;
  logic [INDEX_WIDTH-1:0] sample_index;
  logic [8:0]             gate_index;
  logic                   gate_done;

  always_comb begin
    start     = in_valid_q & in_start_q;
    accept    = start | (in_valid_q & started_q & ~complete_q);
    overflow  = in_valid_q & ~in_start_q & started_q & complete_q;
    new_dwell = start & ~dwell_open_q;

    bank        = new_dwell ? live_bank ^ staged : pulse_bank_q;
    pulse_index = new_dwell ? 6'd0 : pulse_index_q + 6'd1;

    // The N-th pulse ends the dwell even without its dwell-end tag.
    count_reached = pulse_index == bank_dwell_m1[bank];
    pulse_last    = in_dwell_end_q | count_reached;

    sample_index = start ? '0 : sample_index_q;
    gate_index   = start ? 9'd0 : gate_index_q;
    gate_done    = accept & (sample_index == INDEX_WIDTH'(K - 1));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q        <= 1'b0;
      complete_q       <= 1'b0;
      sample_index_q   <= '0;
      gate_index_q     <= '0;
      pulse_index_q    <= '0;
      dwell_open_q     <= 1'b0;
      pulse_first_q    <= 1'b0;
      pulse_last_q     <= 1'b0;
      pulse_interval_q <= 1'b0;
      pulse_bank_q     <= 1'b0;
    end else begin
      if (start) begin
        started_q        <= 1'b1;
        pulse_index_q    <= pulse_index;
        dwell_open_q     <= ~pulse_last;
        pulse_first_q    <= new_dwell;
        pulse_last_q     <= pulse_last;
        pulse_interval_q <= in_interval_q;
        pulse_bank_q     <= bank;
      end

      if (gate_done) begin
        sample_index_q <= '0;
        gate_index_q   <= gate_index + 9'd1;
        complete_q     <= gate_index == bank_gates_m1[bank];
      end else if (accept) begin
        sample_index_q <= sample_index + INDEX_WIDTH'(1);
        gate_index_q   <= gate_index;
        complete_q     <= 1'b0;
      end
    end
  end

  // CONFIGURATION EVENTS
  // The switch goes out in the cycle that decides it, so that live_bank and staged have moved before the next pulse
  // start can be decoded, even when a pulse is one sample long.
  assign bank_switch = new_dwell & staged;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_err_set <= 1'b0;
      dwell_err_set <= 1'b0;
    end else begin
      pulse_err_set <= (start & started_q & ~complete_q) | overflow;
      dwell_err_set <= start & (in_dwell_end_q ^ count_reached);
    end
  end

  // COEFFICIENT COLUMN
  logic [K-1:0][11:0] column;

  always_comb begin
    for (int row = 0; row < K; row++) begin
      column[row] = '0;
      for (int col = 0; col < K; col++) begin
        if (sample_index == INDEX_WIDTH'(col)) begin
          column[row] = bank_coef[bank][(K * row + col) * 12 +: 12];
        end
      end
    end
  end

  // ALIGNED SAMPLE AND TAGS
  // Samples that are not taken enter the whitening unit as zero, so its partial sums need no enable. Each row's
  // multipliers get their own copy of the sample and of the coefficient, in a process of its own so that synthesis
  // keeps the copies apart.
  (* keep *) logic [K-1:0][15:0] sample_i_copy_q;
  (* keep *) logic [K-1:0][15:0] sample_q_copy_q;
  (* keep *) logic [K-1:0][11:0] coef_i_copy_q;
  (* keep *) logic [K-1:0][11:0] coef_q_copy_q;

  for (genvar row = 0; row < K; row++) begin : g_row
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_i_copy_q[row] <= '0;
      end else begin
        sample_i_copy_q[row] <= accept ? in_i_q : 16'd0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_q_copy_q[row] <= '0;
      end else begin
        sample_q_copy_q[row] <= accept ? in_q_q : 16'd0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coef_i_copy_q[row] <= '0;
      end else begin
        coef_i_copy_q[row] <= column[row];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        coef_q_copy_q[row] <= '0;
      end else begin
        coef_q_copy_q[row] <= column[row];
      end
    end
  end

  // The first-column tag starts a new sum in every whitening row, so it has two copies as well.
  (* keep *) logic [1:0] column_first_copy_q;

  for (genvar c = 0; c < 2; c++) begin : g_column_first
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        column_first_copy_q[c] <= 1'b0;
      end else begin
        column_first_copy_q[c] <= accept & (sample_index == '0);
      end
    end
  end

  assign column_first_q = column_first_copy_q;
  assign sample_i_q = sample_i_copy_q;
  assign sample_q_q = sample_q_copy_q;
  assign coef_i_q   = coef_i_copy_q;
  assign coef_q_q   = coef_q_copy_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_last_q  <= 1'b0;
      gate_q         <= '0;
      first_pulse_q  <= 1'b0;
      last_pulse_q   <= 1'b0;
      interval_q     <= 1'b0;
      bank_q         <= 1'b0;
    end else begin
      column_last_q  <= gate_done;
      gate_q         <= gate_index;
      first_pulse_q  <= start ? new_dwell : pulse_first_q;
      last_pulse_q   <= start ? pulse_last : pulse_last_q;
      interval_q     <= start ? in_interval_q : pulse_interval_q;
      bank_q         <= bank;
    end
  end

endmodule
