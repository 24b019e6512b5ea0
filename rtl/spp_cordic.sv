// Vectoring CORDIC with pre-rotation, two iterations per stage, shared by the short and long lag sums.
module spp_cordic #(
  parameter int TAG_WIDTH = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [31:0]          in_x,
  input  logic [31:0]          in_y,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [33:0]          out_magnitude,
  output logic [19:0]          out_phase,
  output logic                 active
);

  localparam int STAGES = 7;
  localparam int WIDTH = 34;
  localparam int PHASE_WIDTH = 20;
  localparam int SPAN = 7;              // adder bits steered by one direction copy
  localparam int WORD_COPIES = (WIDTH + SPAN - 1) / SPAN;
  localparam int PHASE_COPIES = (PHASE_WIDTH + SPAN - 1) / SPAN;
  localparam int COPIES = 2 * WORD_COPIES + PHASE_COPIES;   // x, then y, then phase

  // atan(2^-i) in 2^-20 turns
  function automatic logic [PHASE_WIDTH-1:0] angle(input int i);
    case (i)
      0:       return 20'd131072;
      1:       return 20'd77376;
      2:       return 20'd40884;
      3:       return 20'd20753;
      4:       return 20'd10417;
      5:       return 20'd5213;
      6:       return 20'd2607;
      7:       return 20'd1304;
      8:       return 20'd652;
      9:       return 20'd326;
      10:      return 20'd163;
      11:      return 20'd81;
      12:      return 20'd41;
      default: return 20'd20;
    endcase
  endfunction

  // One adder per step: the carry-in that turns an addition into a subtraction rides on an extra low bit.
  function automatic logic [WIDTH-1:0] add_or_subtract(
    input logic [WIDTH-1:0] base,
    input logic [WIDTH-1:0] operand,
    input logic [WIDTH-1:0] add
  );
    logic [WIDTH:0] sum;
    sum = {base, 1'b1} + {operand ^ ~add, ~add[0]};
    return sum[WIDTH:1];
  endfunction

  function automatic logic [PHASE_WIDTH-1:0] rotate_phase(
    input logic [PHASE_WIDTH-1:0] base,
    input logic [PHASE_WIDTH-1:0] operand,
    input logic [PHASE_WIDTH-1:0] add
  );
    logic [PHASE_WIDTH:0] sum;
    sum = {base, 1'b1} + {operand ^ ~add, ~add[0]};
    return sum[PHASE_WIDTH:1];
  endfunction

  // PIPELINE REGISTERS
  // Index 0 is the pre-rotation, index s + 1 the result of stage s.
  logic [STAGES:0]                  valid_q;
  logic [STAGES:0][TAG_WIDTH-1:0]   tag_q;
  logic [STAGES:0][WIDTH-1:0]       x_q;
  logic [STAGES-1:0][WIDTH-1:0]     y_q;
  logic [STAGES:0][PHASE_WIDTH-1:0] z_q;

  // Copies of the sign of y, each steering part of the next stage's first iteration
  (* keep *) logic [STAGES-1:0][COPIES-1:0] direction_q;

  // PRE-ROTATION
  logic [WIDTH-1:0]       in_x_wide;
  logic [WIDTH-1:0]       in_y_wide;
  logic [WIDTH-1:0]       rotated_x;
  logic [WIDTH-1:0]       rotated_y;
  logic [PHASE_WIDTH-1:0] rotated_z;

  assign in_x_wide = {{2{in_x[31]}}, in_x};
  assign in_y_wide = {{2{in_y[31]}}, in_y};

  always_comb begin
    if (in_x[31]) begin
      rotated_x = -in_x_wide;
      rotated_y = -in_y_wide;
      rotated_z = 20'h80000;
    end else begin
      rotated_x = in_x_wide;
      rotated_y = in_y_wide;
      rotated_z = '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q[0] <= 1'b0;
      tag_q[0] <= '0;
      x_q[0] <= '0;
      y_q[0] <= '0;
      z_q[0] <= '0;
    end else begin
      valid_q[0] <= in_valid;
      tag_q[0] <= in_tag;
      x_q[0] <= rotated_x;
      y_q[0] <= rotated_y;
      z_q[0] <= rotated_z;
    end
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_rotated_direction
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        direction_q[0][c] <= 1'b0;
      end else begin
        direction_q[0][c] <= ~rotated_y[WIDTH-1];
      end
    end
  end

  // ITERATION STAGES
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int FIRST = 2 * s;
    localparam int SECOND = 2 * s + 1;

    // First iteration, steered by the registered direction copies
    logic [WIDTH-1:0]       x_add;
    logic [WIDTH-1:0]       y_add;
    logic [PHASE_WIDTH-1:0] z_add;
    logic [WIDTH-1:0]       x_first;
    logic [WIDTH-1:0]       y_first;
    logic [PHASE_WIDTH-1:0] z_first;

    for (genvar b = 0; b < WIDTH; b++) begin : g_word_bit
      assign x_add[b] = direction_q[s][b / SPAN];
      assign y_add[b] = ~direction_q[s][WORD_COPIES + b / SPAN];
    end

    for (genvar b = 0; b < PHASE_WIDTH; b++) begin : g_phase_bit
      assign z_add[b] = direction_q[s][2 * WORD_COPIES + b / SPAN];
    end

    assign x_first = add_or_subtract(x_q[s], WIDTH'($signed(y_q[s]) >>> FIRST), x_add);
    assign y_first = add_or_subtract(y_q[s], WIDTH'($signed(x_q[s]) >>> FIRST), y_add);
    assign z_first = rotate_phase(z_q[s], angle(FIRST), z_add);

    // Second iteration, steered by the sign of the first
    logic                   direction_second;
    logic [WIDTH-1:0]       x_second;
    logic [PHASE_WIDTH-1:0] z_second;

    assign direction_second = ~y_first[WIDTH-1];
    assign x_second = add_or_subtract(x_first, WIDTH'($signed(y_first) >>> SECOND), {WIDTH{direction_second}});
    assign z_second = rotate_phase(z_first, angle(SECOND), {PHASE_WIDTH{direction_second}});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q[s+1] <= 1'b0;
        tag_q[s+1] <= '0;
        x_q[s+1] <= '0;
        z_q[s+1] <= '0;
      end else begin
        valid_q[s+1] <= valid_q[s];
        tag_q[s+1] <= tag_q[s];
        x_q[s+1] <= x_second;
        z_q[s+1] <= z_second;
      end
    end

    // The last stage delivers only magnitude and phase.
    if (s < STAGES - 1) begin : g_next
      logic [WIDTH-1:0] y_second;

      assign y_second = add_or_subtract(y_first, WIDTH'($signed(x_first) >>> SECOND), {WIDTH{y_first[WIDTH-1]}});

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          y_q[s+1] <= '0;
        end else begin
          y_q[s+1] <= y_second;
        end
      end

      for (genvar c = 0; c < COPIES; c++) begin : g_direction
        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            direction_q[s+1][c] <= 1'b0;
          end else begin
            direction_q[s+1][c] <= ~y_second[WIDTH-1];
          end
        end
      end
    end
  end

  // OUTPUTS
  assign out_valid = valid_q[STAGES];
  assign out_tag = tag_q[STAGES];
  assign out_magnitude = x_q[STAGES];
  assign out_phase = z_q[STAGES];
  assign active = |valid_q;

endmodule
