`timescale 1ns/1ps
module four_state_tb;

  localparam real CLK_PERIOD_NS = 8.51;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real HOLD_NS = 1.0;
  localparam real RST_MIN_NS = 80.0;
  localparam integer HRESET_MIN_CYCLES = 2;
  localparam integer IDLE_CYCLES = 400;
  localparam integer TAIL_CYCLES = 100;
  localparam integer READS = 8;

  reg clk = 1'b0;
  reg hclk = 1'b1;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;

  reg  [11:0] haddr = 12'd0;
  reg  [1:0]  htrans = 2'd0;
  reg         hsel = 1'b0;
  wire        hreadyout;
  wire        hresp;
  wire [31:0] hrdata;

  wire        mom_valid;
  wire [31:0] mom_power;
  wire [15:0] mom_velocity;
  wire [15:0] mom_lag_short;
  wire [15:0] mom_lag_long;
  wire [8:0]  scan_out;

  // The phases of the two clocks are set apart so that their edges never meet.
  initial begin
    #(0.3 * CLK_PERIOD_NS);
    forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  end

  always #(HCLK_PERIOD_NS / 2) hclk = ~hclk;

  // Only one slave sits on the bus, so its own ready is the bus's.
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
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (1'b0),
    .hsize           (3'd2),
    .hburst          (3'd0),
    .hprot           (4'd3),
    .hmastlock       (1'b0),
    .hwdata          (32'd0),
    .hready          (hreadyout),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (9'd0),
    .scan_out        (scan_out)
  );

  // OUTPUT RECORD
  reg [1023:0] response_file;
  integer      response;
  reg          recording = 1'b0;

  task record;
    input [8*4-1:0] edge_name;
    begin
      $fdisplay(response, "%0.3f %0s %b %b %b %b %b %b %b %b %b", $realtime, edge_name, mom_valid, hreadyout,
                hresp, mom_power, mom_velocity, mom_lag_short, mom_lag_long, hrdata, scan_out);
    end
  endtask

  always @(negedge clk) begin
    if (recording) record("clk");
  end

  always @(negedge hclk) begin
    if (recording) record("hclk");
  end

  // AHB-LITE READS
  // ID, STATUS, five configuration registers and one unmapped word, which answers with ERROR.
  reg [11:0] read_address [0:READS-1];
  integer    n;

  initial begin
    read_address[0] = 12'h008;
    read_address[1] = 12'h004;
    read_address[2] = 12'h010;
    read_address[3] = 12'h014;
    read_address[4] = 12'h018;
    read_address[5] = 12'h028;
    read_address[6] = 12'h100;
    read_address[7] = 12'h0F0;
  end

  task read_word;
    input [11:0] address;
    begin
      @(posedge hclk);
      #(HOLD_NS);
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = address;
      @(posedge hclk);
      #(HOLD_NS);
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = 12'd0;
      while (hreadyout !== 1'b1) begin
        @(posedge hclk);
        #(HOLD_NS);
      end
      $display("four_state_tb: read %h hrdata %h hresp %b", address, hrdata, hresp);
    end
  endtask

  // SEQUENCE
  // Both resets are held for their minimum lengths, hresetn released just after an hclk edge as AHB-Lite does.
  initial begin
    if (!$value$plusargs("response=%s", response_file)) begin
      $display("four_state_tb: needs +response");
      $finish;
    end
    response = $fopen(response_file, "w");

    #(HRESET_MIN_CYCLES * HCLK_PERIOD_NS + HOLD_NS);
    hresetn = 1'b1;
  end

  initial begin
    #(RST_MIN_NS);
    rst_n = 1'b1;
    recording = 1'b1;
    $display("four_state_tb: resets released at %0.3f ns", $realtime);

    repeat (IDLE_CYCLES) @(posedge clk);
    for (n = 0; n < READS; n = n + 1) begin
      read_word(read_address[n]);
    end
    repeat (TAIL_CYCLES) @(posedge clk);

    #(HOLD_NS);
    recording = 1'b0;
    $fclose(response);
    $display("four_state_tb: done at %0.3f ns", $realtime);
    $finish;
  end

endmodule
