// Whitened samples of the previous pulse, two per gate in each SRAM macro.
module spp_prev_buffer #(
  parameter int K = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  // GATE OF THE ALIGNED SAMPLE
  input  logic                column_last,
  input  logic [8:0]          gate,

  // WHITENED VECTOR
  input  logic [K-1:0][15:0]  white_i,
  input  logic [K-1:0][15:0]  white_q,

  // PREVIOUS PULSE
  output logic [K-1:0][15:0]  previous_i,
  output logic [K-1:0][15:0]  previous_q
);

  localparam int MACROS = (K + 1) / 2;

  // The whitened vector is held for K cycles from cycle 5, so every write below finds its data.
  logic [MACROS*2-1:0][15:0] word_i;
  logic [MACROS*2-1:0][15:0] word_q;
  logic [MACROS-1:0][63:0]   write_data;
  logic [MACROS-1:0][63:0]   write_mask;

  always_comb begin
    word_i     = '0;
    word_q     = '0;
    write_mask = '0;
    for (int s = 0; s < K; s++) begin
      word_i[s] = white_i[s];
      word_q[s] = white_q[s];
      write_mask[s / 2][(s % 2) * 32 +: 32] = '1;
    end
    for (int m = 0; m < MACROS; m++) begin
      write_data[m] = {word_q[2 * m + 1], word_i[2 * m + 1], word_q[2 * m], word_i[2 * m]};
    end
  end

  // GATE SCHEDULE
  // Bit c of the strobe chain is high in cycle 3 + c of a gate. Each address is passed on just before its macro's
  // read and held through the write, which comes before the next gate's read.
  localparam int STAGES = 2 * MACROS;

  // The strobes are kept apart from the equal tag registers of the whitening and lag units.
  (* keep *) logic [STAGES-1:0] strobe_q;
  logic [STAGES-1:0]            strobe_chain;
  logic [MACROS-1:0][8:0]       address_q;
  logic [MACROS-1:0]            read_enable;
  logic [MACROS-1:0]            write_enable;

  assign strobe_chain = {strobe_q[STAGES-2:0], column_last};

  for (genvar c = 0; c < STAGES; c++) begin : g_strobe
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        strobe_q[c] <= 1'b0;
      end else begin
        strobe_q[c] <= strobe_chain[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= '0;
    end else begin
      if (column_last) begin
        address_q[0] <= gate;
      end
      for (int m = 1; m < MACROS; m++) begin
        if (strobe_q[2 * m - 1]) begin
          address_q[m] <= address_q[m - 1];
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      read_enable[m]  = strobe_q[2 * m];
      write_enable[m] = strobe_q[m == 0 ? 2 : 2 * m + 1];
    end
  end

  // MACROS
  // u_prev_a reads in cycle 3 and writes in 5, u_prev_b reads in 5 and writes in 6, u_prev_c reads in 7 and writes in 8.
  logic [MACROS-1:0][63:0] read_data;

  spp_sram u_prev_a (
    .clk          (clk),
    .write_enable (write_enable[0]),
    .read_enable  (read_enable[0]),
    .address      (address_q[0]),
    .write_data   (write_data[0]),
    .write_mask   (write_mask[0]),
    .read_data    (read_data[0])
  );

  spp_sram u_prev_b (
    .clk          (clk),
    .write_enable (write_enable[1]),
    .read_enable  (read_enable[1]),
    .address      (address_q[1]),
    .write_data   (write_data[1]),
    .write_mask   (write_mask[1]),
    .read_data    (read_data[1])
  );

  if (K > 4) begin : g_third
    spp_sram u_prev_c (
      .clk          (clk),
      .write_enable (write_enable[2]),
      .read_enable  (read_enable[2]),
      .address      (address_q[2]),
      .write_data   (write_data[2]),
      .write_mask   (write_mask[2]),
      .read_data    (read_data[2])
    );
  end

  // READ REGISTERS
  // These load in every cycle, which keeps an enable off the short path from A_DOUT. The macro holds A_DOUT until
  // its next read, also across the write in between, so the second word of a read is still there one cycle later.
  logic [MACROS-1:0][63:0] read_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_q <= '0;
    end else begin
      read_data_q <= read_data;
    end
  end

  always_comb begin
    for (int s = 0; s < K; s++) begin
      previous_i[s] = read_data_q[s / 2][(s % 2) * 32 +: 16];
      previous_q[s] = read_data_q[s / 2][(s % 2) * 32 + 16 +: 16];
    end
  end

endmodule
