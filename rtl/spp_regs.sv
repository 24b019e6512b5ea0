// AHB-Lite slave on hclk holding the control, status and configuration registers.
module spp_regs #(
  parameter int K = 4
) (
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              scan_en,

  // AHB-LITE SLAVE
  input  logic              hsel,
  input  logic [11:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic [2:0]        hburst,      // not used
  input  logic [3:0]        hprot,       // not used
  input  logic              hmastlock,   // not used
  input  logic [31:0]       hwdata,
  input  logic              hready,
  output logic              hreadyout,
  output logic              hresp,
  output logic [31:0]       hrdata,

  // PROGRAMMED CONFIGURATION
  output logic [K*K*12-1:0] cfg_coef,
  output logic [8:0]        cfg_gates_m1,
  output logic [5:0]        cfg_dwell_m1,
  output logic [15:0]       cfg_vel_scale_short,
  output logic [15:0]       cfg_vel_scale_long,
  output logic [15:0]       cfg_weight_short,
  output logic [15:0]       cfg_weight_long,
  output logic [4:0]        cfg_lag_shift,

  // CONFIGURATION TRANSFER
  output logic              apply_strobe,
  input  logic              pending,
  input  logic              status_bank,
  input  logic              status_pulse_err,
  input  logic              status_dwell_err
);

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL            = 12'h000;
  localparam logic [11:0] ADDR_STATUS          = 12'h004;
  localparam logic [11:0] ADDR_ID              = 12'h008;
  localparam logic [11:0] ADDR_GATES           = 12'h010;
  localparam logic [11:0] ADDR_DWELL           = 12'h014;
  localparam logic [11:0] ADDR_VEL_SCALE_SHORT = 12'h018;
  localparam logic [11:0] ADDR_VEL_SCALE_LONG  = 12'h01C;
  localparam logic [11:0] ADDR_WEIGHT_SHORT    = 12'h020;
  localparam logic [11:0] ADDR_WEIGHT_LONG     = 12'h024;
  localparam logic [11:0] ADDR_LAG_SHIFT       = 12'h028;
  localparam logic [11:0] ADDR_COEF            = 12'h100;

  localparam int          COEFS    = K * K;
  localparam logic [15:0] ID_PART  = 16'h5350;

  // REVISION
  logic [7:0] revision;

  spp_revision u_revision (
    .revision (revision)
  );

  // RESERVED STATUS BITS
  logic [5:0] status_reserved;   // STATUS bits 15:10

  spp_reserved_bits #(
    .WIDTH (6)
  ) u_status_reserved (
    .bits (status_reserved)
  );

  // REQUEST SOURCE
  // A transfer whose address phase falls in a write's data phase is held for one wait state and decoded at its end,
  // after the write has landed, so that a read returns the new value and an APPLY is already pending.
  logic        bus_request;
  logic        hold;
  logic        decode;
  logic        held_valid_q;
  logic        held_write_q;
  logic [11:0] held_address_q;
  logic [2:0]  held_size_q;
  logic        request_write;
  logic [11:0] request_address;
  logic [2:0]  request_size;
  logic [9:0]  request_word;
  logic        write_pending_q;
  logic [6:0]  write_word_q;     // word address of the write in its data phase

  assign bus_request = hsel & hready & htrans[1];
  assign hold = write_pending_q & bus_request;
  assign decode = held_valid_q | (bus_request & ~write_pending_q);

  assign request_write = held_valid_q ? held_write_q : hwrite;
  assign request_address = held_valid_q ? held_address_q : haddr;
  assign request_size = held_valid_q ? held_size_q : hsize;
  assign request_word = request_address[11:2];

  // ADDRESS DECODE AND READ DATA
  logic        mapped;
  logic        writable;
  logic [31:0] read_data;

  always_comb begin
    mapped = 1'b1;
    writable = 1'b1;
    read_data = '0;
    case (request_word)
      ADDR_CTRL[11:2]: begin
        read_data = '0;
      end
      ADDR_STATUS[11:2]: begin
        writable = 1'b0;
        read_data = {16'b0, status_reserved, status_dwell_err, status_pulse_err, 6'b0, status_bank, pending};
      end
      ADDR_ID[11:2]: begin
        writable = 1'b0;
        read_data = {ID_PART, revision, 8'(K)};
      end
      ADDR_GATES[11:2]: begin
        read_data = {23'b0, cfg_gates_m1};
      end
      ADDR_DWELL[11:2]: begin
        read_data = {26'b0, cfg_dwell_m1};
      end
      ADDR_VEL_SCALE_SHORT[11:2]: begin
        read_data = {16'b0, cfg_vel_scale_short};
      end
      ADDR_VEL_SCALE_LONG[11:2]: begin
        read_data = {16'b0, cfg_vel_scale_long};
      end
      ADDR_WEIGHT_SHORT[11:2]: begin
        read_data = {16'b0, cfg_weight_short};
      end
      ADDR_WEIGHT_LONG[11:2]: begin
        read_data = {16'b0, cfg_weight_long};
      end
      ADDR_LAG_SHIFT[11:2]: begin
        read_data = {27'b0, cfg_lag_shift};
      end
      default: begin
        mapped = 1'b0;
        for (int n = 0; n < COEFS; n++) begin
          if (request_word == ADDR_COEF[11:2] + 10'(n)) begin
            mapped = 1'b1;
            read_data = {20'b0, cfg_coef[n*12 +: 12]};
          end
        end
      end
    endcase
  end

  // RESPONSE
  logic request_error;
  logic access_error;
  logic accept_write;
  logic accept_read;
  logic error_cycle_q;   // first cycle of a two-cycle ERROR response
  logic hreadyout_q;
  logic hresp_q;
  logic [31:0] hrdata_q;

  // CTRL is refused while pending at decode, before hwdata is known, so any write to it gets ERROR then.
  assign request_error = (request_size != 3'b010)
                       | (request_address[1:0] != 2'b00)
                       | ~mapped
                       | (request_write & ~writable)
                       | (request_write & (request_word == ADDR_CTRL[11:2]) & pending);

  assign access_error = decode & request_error;
  assign accept_write = decode & ~request_error & request_write;
  assign accept_read = decode & ~request_error & ~request_write;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      held_valid_q <= 1'b0;
      held_write_q <= 1'b0;
      held_address_q <= '0;
      held_size_q <= '0;
      write_pending_q <= 1'b0;
      write_word_q <= '0;
      error_cycle_q <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= '0;
    end else begin
      held_valid_q <= hold;
      held_write_q <= hwrite;
      held_address_q <= haddr;
      held_size_q <= hsize;
      write_pending_q <= accept_write;
      write_word_q <= request_word[6:0];
      error_cycle_q <= access_error;
      hreadyout_q <= ~hold & ~access_error;
      hresp_q <= access_error | error_cycle_q;
      if (accept_read) begin
        hrdata_q <= read_data;
      end
    end
  end

  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign hrdata = hrdata_q;

  // APPLY
  assign apply_strobe = write_pending_q & (write_word_q == ADDR_CTRL[8:2]) & hwdata[0];

  // CONFIGURATION REGISTERS
  // Each word is clocked through its own gate, which opens only in the data phase of a write to that word.
  logic gates_clk;
  logic dwell_clk;
  logic vel_scale_short_clk;
  logic vel_scale_long_clk;
  logic weight_short_clk;
  logic weight_long_clk;
  logic lag_shift_clk;

  spp_clock_gate u_gates_gate (
    .clk         (hclk),
    .rst_n       (hresetn),
    .enable      (write_pending_q & (write_word_q == ADDR_GATES[8:2])),
    .test_enable (scan_en),
    .gated_clk   (gates_clk)
  );

  always_ff @(posedge gates_clk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_gates_m1 <= 9'd511;
    end else begin
      cfg_gates_m1 <= hwdata[8:0];
    end
  end

  spp_clock_gate u_dwell_gate (
    .clk         (hclk),
    .rst_n       (hresetn),
    .enable      (write_pending_q & (write_word_q == ADDR_DWELL[8:2])),
    .test_enable (scan_en),
    .gated_clk   (dwell_clk)
  );

  always_ff @(posedge dwell_clk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_dwell_m1 <= 6'd63;
    end else begin
      cfg_dwell_m1 <= hwdata[5:0];
    end
  end

  spp_clock_gate u_vel_scale_short_gate (
    .clk         (hclk),
    .rst_n       (hresetn),
    .enable      (write_pending_q & (write_word_q == ADDR_VEL_SCALE_SHORT[8:2])),
    .test_enable (scan_en),
    .gated_clk   (vel_scale_short_clk)
  );

  always_ff @(posedge vel_scale_short_clk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_vel_scale_short <= 16'h8000;
    end else begin
      cfg_vel_scale_short <= hwdata[15:0];
    end
  end

  spp_clock_gate u_vel_scale_long_gate (
    .clk         (hclk),
    .rst_n       (hresetn),
    .enable      (write_pending_q & (write_word_q == ADDR_VEL_SCALE_LONG[8:2])),
    .test_enable (scan_en),
    .gated_clk   (vel_scale_long_clk)
  );

  always_ff @(posedge vel_scale_long_clk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_vel_scale_long <= 16'h5555;
    end else begin
      cfg_vel_scale_long <= hwdata[15:0];
    end
  end

  spp_clock_gate u_weight_short_gate (
    .clk         (hclk),
    .rst_n       (hresetn),
    .enable      (write_pending_q & (write_word_q == ADDR_WEIGHT_SHORT[8:2])),
    .test_enable (scan_en),
    .gated_clk   (weight_short_clk)
  );

  always_ff @(posedge weight_short_clk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_weight_short <= 16'h4000;
    end else begin
      cfg_weight_short <= hwdata[15:0];
    end
  end

  spp_clock_gate u_weight_long_gate (
    .clk         (hclk),
    .rst_n       (hresetn),
    .enable      (write_pending_q & (write_word_q == ADDR_WEIGHT_LONG[8:2])),
    .test_enable (scan_en),
    .gated_clk   (weight_long_clk)
  );

  always_ff @(posedge weight_long_clk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_weight_long <= 16'h4000;
    end else begin
      cfg_weight_long <= hwdata[15:0];
    end
  end

  spp_clock_gate u_lag_shift_gate (
    .clk         (hclk),
    .rst_n       (hresetn),
    .enable      (write_pending_q & (write_word_q == ADDR_LAG_SHIFT[8:2])),
    .test_enable (scan_en),
    .gated_clk   (lag_shift_clk)
  );

  always_ff @(posedge lag_shift_clk or negedge hresetn) begin
    if (!hresetn) begin
      cfg_lag_shift <= 5'd16;
    end else begin
      cfg_lag_shift <= hwdata[4:0];
    end
  end

  // COEFFICIENTS
  for (genvar n = 0; n < COEFS; n++) begin : g_coef
    localparam logic [11:0] RESET_VALUE = (n / K == n % K) ? 12'd1024 : 12'd0;

    logic        coef_clk;
    logic [11:0] coef_q;

    spp_clock_gate u_coef_gate (
      .clk         (hclk),
      .rst_n       (hresetn),
      .enable      (write_pending_q & (write_word_q == ADDR_COEF[8:2] + 7'(n))),
      .test_enable (scan_en),
      .gated_clk   (coef_clk)
    );

    always_ff @(posedge coef_clk or negedge hresetn) begin
      if (!hresetn) begin
        coef_q <= RESET_VALUE;
      end else begin
        coef_q <= hwdata[11:0];
      end
    end

    assign cfg_coef[n*12 +: 12] = coef_q;
  end

endmodule
