// Read-add-write of the power and lag accumulators of each gate, one SRAM macro per sum.
module spp_accum #(
  parameter int K = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // LOOKUP, CYCLE 4 + K
  input  logic [3:0]               lookup,          // one copy per macro, copy 3 for the gate tags
  input  logic [8:0]               gate,
  input  logic                     first_pulse,
  input  logic                     last_pulse,
  input  logic                     interval,
  input  logic                     bank,

  // GATE SUMS, CYCLE 7 + K
  input  logic [24+$clog2(K)-1:0]  partial_re,
  input  logic [24+$clog2(K)-1:0]  partial_im,
  input  logic [24+$clog2(K)-1:0]  partial_power,
  input  logic [23:0]              round_re,
  input  logic [23:0]              round_im,
  input  logic [23:0]              round_power,

  // RESULT, CYCLE 8 + K
  output logic                     acc_valid,
  output logic                     acc_bank,
  output logic [31:0]              acc_power,
  output logic [31:0]              acc_short_re,
  output logic [31:0]              acc_short_im,
  output logic [31:0]              acc_long_re,
  output logic [31:0]              acc_long_im
);

  localparam int PARTIAL_WIDTH = 24 + $clog2(K);
  localparam int MASK_SPAN     = 10;   // operand bits per mask copy
  localparam int LOAD_SPAN     = 10;   // result bits per load copy, each reaching two cells
  localparam int KEEP_COPIES   = (5 * 32 + MASK_SPAN - 1) / MASK_SPAN;
  localparam int ADD_COPIES    = (2 * (PARTIAL_WIDTH + 24) + MASK_SPAN - 1) / MASK_SPAN;
  localparam int LOAD_COPIES   = (5 * 32 + 1 + LOAD_SPAN - 1) / LOAD_SPAN;

  // GATE TAGS
  // One address copy per macro, held from the read in cycle 5 + K through the write in cycle 7 + K. Replicated
  // registers get one process per copy, so that synthesis keeps the copies apart.
  (* keep *) logic [2:0][8:0] address_q;
  (* keep *) logic [2:0]      read_q;
  logic                       first_pulse_q;
  logic                       last_pulse_q;
  logic                       interval_q;
  logic                       bank_q;

  for (genvar m = 0; m < 3; m++) begin : g_lookup
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        address_q[m] <= '0;
      end else if (lookup[m]) begin
        address_q[m] <= gate;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_q[m] <= 1'b0;
      end else begin
        read_q[m] <= lookup[m];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pulse_q <= 1'b0;
      last_pulse_q  <= 1'b0;
      interval_q    <= 1'b0;
      bank_q        <= 1'b0;
    end else if (lookup[3]) begin
      first_pulse_q <= first_pulse;
      last_pulse_q  <= last_pulse;
      interval_q    <= interval;
      bank_q        <= bank;
    end
  end

  // SCHEDULE
  // result_valid_q is kept apart from the equal load copies.
  logic                              add_q;
  (* keep *) logic [2:0]             write_q;
  (* keep *) logic [KEEP_COPIES-1:0] keep_old_q;
  (* keep *) logic [ADD_COPIES-1:0]  add_short_q;
  (* keep *) logic [ADD_COPIES-1:0]  add_long_q;
  (* keep *) logic [LOAD_COPIES-1:0] load_q;
  (* keep *) logic                   result_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_q          <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      add_q          <= read_q[0];
      result_valid_q <= add_q & last_pulse_q;
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_write
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_q[m] <= 1'b0;
      end else begin
        write_q[m] <= add_q;
      end
    end
  end

  for (genvar c = 0; c < KEEP_COPIES; c++) begin : g_keep_old
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        keep_old_q[c] <= 1'b0;
      end else begin
        keep_old_q[c] <= ~first_pulse_q;
      end
    end
  end

  for (genvar c = 0; c < ADD_COPIES; c++) begin : g_add
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        add_short_q[c] <= 1'b0;
      end else begin
        add_short_q[c] <= ~first_pulse_q & ~interval_q;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        add_long_q[c] <= 1'b0;
      end else begin
        add_long_q[c] <= ~first_pulse_q & interval_q;
      end
    end
  end

  for (genvar c = 0; c < LOAD_COPIES; c++) begin : g_load
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load_q[c] <= 1'b0;
      end else begin
        load_q[c] <= add_q & last_pulse_q;
      end
    end
  end

  // MACROS
  // Each accumulator is read in cycle 5 + K and written in 7 + K straight from the adder, so that at K = 3 the write
  // still comes before the next gate's read.
  logic [2:0][63:0] read_data;
  logic [2:0][63:0] write_data;

  spp_sram u_acc_power (
    .clk          (clk),
    .write_enable (write_q[0]),
    .read_enable  (read_q[0]),
    .address      (address_q[0]),
    .write_data   (write_data[0]),
    .write_mask   ({32'd0, 32'hffff_ffff}),
    .read_data    (read_data[0])
  );

  spp_sram u_acc_short (
    .clk          (clk),
    .write_enable (write_q[1]),
    .read_enable  (read_q[1]),
    .address      (address_q[1]),
    .write_data   (write_data[1]),
    .write_mask   ('1),
    .read_data    (read_data[1])
  );

  spp_sram u_acc_long (
    .clk          (clk),
    .write_enable (write_q[2]),
    .read_enable  (read_q[2]),
    .address      (address_q[2]),
    .write_data   (write_data[2]),
    .write_mask   ('1),
    .read_data    (read_data[2])
  );

  // READ REGISTERS
  logic [2:0][63:0] read_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= read_data;
    end
  end

  // ADDERS
  // Fields 0 to 4 are the power, short real and imaginary, long real and imaginary sums. On a first pulse the old
  // sums are dropped and both lag banks restart at zero.
  logic [4:0][31:0]            old_sum;
  logic [4:0][31:0]            keep_mask;
  logic [4:0][PARTIAL_WIDTH-1:0] partial;
  logic [4:0][23:0]            round;
  logic [4:0][PARTIAL_WIDTH-1:0] partial_mask;
  logic [4:0][23:0]            round_mask;
  logic [4:0][31:0]            new_sum;

  always_comb begin
    old_sum[0] = read_data_q[0][31:0];
    old_sum[1] = read_data_q[1][31:0];
    old_sum[2] = read_data_q[1][63:32];
    old_sum[3] = read_data_q[2][31:0];
    old_sum[4] = read_data_q[2][63:32];

    partial[0] = partial_power;
    partial[1] = partial_re;
    partial[2] = partial_im;
    partial[3] = partial_re;
    partial[4] = partial_im;

    round[0] = round_power;
    round[1] = round_re;
    round[2] = round_im;
    round[3] = round_re;
    round[4] = round_im;

    for (int f = 0; f < 5; f++) begin
      for (int b = 0; b < 32; b++) begin
        keep_mask[f][b] = keep_old_q[(f * 32 + b) / MASK_SPAN];
      end
    end

    partial_mask[0] = '1;
    round_mask[0]   = '1;
    for (int f = 1; f < 5; f++) begin
      for (int b = 0; b < PARTIAL_WIDTH; b++) begin
        partial_mask[f][b] = f < 3 ? add_short_q[((f - 1) * PARTIAL_WIDTH + b) / MASK_SPAN]
                                   : add_long_q[((f - 3) * PARTIAL_WIDTH + b) / MASK_SPAN];
      end
      for (int b = 0; b < 24; b++) begin
        round_mask[f][b] = f < 3 ? add_short_q[(2 * PARTIAL_WIDTH + (f - 1) * 24 + b) / MASK_SPAN]
                                 : add_long_q[(2 * PARTIAL_WIDTH + (f - 3) * 24 + b) / MASK_SPAN];
      end
    end

    for (int f = 0; f < 5; f++) begin
      new_sum[f] = (old_sum[f] & keep_mask[f])
                 + 32'($signed(partial[f] & partial_mask[f]))
                 + 32'($signed(round[f] & round_mask[f]));
    end

    write_data[0] = {32'd0, new_sum[0]};
    write_data[1] = {new_sum[2], new_sum[1]};
    write_data[2] = {new_sum[4], new_sum[3]};
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid    <= 1'b0;
      acc_bank     <= 1'b0;
      acc_power    <= '0;
      acc_short_re <= '0;
      acc_short_im <= '0;
      acc_long_re  <= '0;
      acc_long_im  <= '0;
    end else begin
      acc_valid <= result_valid_q;
      if (load_q[LOAD_COPIES-1]) begin
        acc_bank <= bank_q;
      end
      for (int b = 0; b < 32; b++) begin
        if (load_q[b / LOAD_SPAN]) begin
          acc_power[b] <= new_sum[0][b];
        end
        if (load_q[(32 + b) / LOAD_SPAN]) begin
          acc_short_re[b] <= new_sum[1][b];
        end
        if (load_q[(64 + b) / LOAD_SPAN]) begin
          acc_short_im[b] <= new_sum[2][b];
        end
        if (load_q[(96 + b) / LOAD_SPAN]) begin
          acc_long_re[b] <= new_sum[3][b];
        end
        if (load_q[(128 + b) / LOAD_SPAN]) begin
          acc_long_im[b] <= new_sum[4][b];
        end
      end
    end
  end

endmodule
