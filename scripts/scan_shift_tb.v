`timescale 1ns/1ps
module scan_shift_tb;

  localparam real PERIOD_NS = 40.0;
  localparam integer MAX_CYCLES = 1 << 16;

  reg         clk = 1'b0;
  reg         hclk = 1'b0;
  reg         rst_n = 1'b0;
  reg         hresetn = 1'b0;
  reg  [8:0]  scan_in = 9'd0;
  wire [8:0]  scan_out;

  wire        mom_valid;
  wire [31:0] mom_power;
  wire [15:0] mom_velocity;
  wire [15:0] mom_lag_short;
  wire [15:0] mom_lag_long;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;

  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) hclk = ~hclk;

  arcus_spp dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_valid       (1'b0),
    .smp_i           (16'd0),
    .smp_q           (16'd0),
    .smp_pulse_start (1'b0),
    .smp_interval    (1'b0),
    .smp_dwell_end   (1'b0),
    .mom_valid       (mom_valid),
    .mom_power       (mom_power),
    .mom_velocity    (mom_velocity),
    .mom_lag_short   (mom_lag_short),
    .mom_lag_long    (mom_lag_long),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (1'b0),
    .haddr           (12'd0),
    .htrans          (2'd0),
    .hwrite          (1'b0),
    .hsize           (3'd2),
    .hburst          (3'd0),
    .hprot           (4'd0),
    .hmastlock       (1'b0),
    .hwdata          (32'd0),
    .hready          (1'b1),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // SHIFT
  // scan_in changes on the falling edge, and scan_out is recorded there before it, so the bit driven in cycle n
  // is recorded in cycle n + L for a chain of L flops.
  reg [8:0]    stimulus [0:MAX_CYCLES-1];
  reg [1023:0] stimulus_file;
  reg [1023:0] response_file;
  integer      cycles;
  integer      response;
  integer      n;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift_tb: needs +stimulus, +response and +cycles");
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");

    // Both resets reach the flops directly in test mode.
    #(3.25 * PERIOD_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;

    for (n = 0; n < cycles; n = n + 1) begin
      @(negedge clk);
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[n];
    end
    @(negedge clk);
    $fdisplay(response, "%b", scan_out);
    $fclose(response);
    $display("scan_shift_tb: done after %0d cycles", cycles);
    $finish;
  end

endmodule
