module gating_rules_probe #(
  parameter int  BANK_BITS = 1,
  parameter real SETTLE_NS = 0.25
) (
  input logic                      clk,
  input logic                      reset_n,        // synchronized compute reset
  input logic                      scan_en,
  input longint                    cycle,
  input logic                      sums_valid,     // a gate's sums at the moment unit, its cycle 8 + K
  input logic                      moment_valid,
  input logic                      moment_clock,
  input logic                      ack,
  input logic                      live_bank,
  input logic [1:0]                bank_clock,
  input logic [1:0][BANK_BITS-1:0] bank_value
);

  // The moment unit's clock rises at the end of the cycle in which a gate's sums arrive (8 + K) and of the 16 cycles
  // after it, the last of which holds the gate's moments on mom_*.
  localparam int LAST_EDGE = 16;

  // VERDICT
  int    violations = 0;
  string first_violation = "";

  function automatic void violation(string text);
    string line;
    line = $sformatf("%0.3f ns: %s", $realtime, text);
    violations++;
    if (violations == 1)
      first_violation = line;
    if (violations <= 10)
      $display("gating_rules: violation at %s", line);
  endfunction

  // TALLIES
  int gates = 0;
  int moment_edges = 0;
  int copies[2] = '{0, 0};
  int changing_copies = 0;

  // SAMPLES
  // The nets are read SETTLE_NS after each clk edge, once the flops behind the edge have settled. Nets of the clk
  // domain change only at a rising edge or at a reset, so the values read after the falling edge are the ones that
  // the next rising edge acts on.
  bit     armed = 0;                      // the first compute reset has been seen
  logic   rise_reset_n = 0;
  logic   fall_reset_n = 0;
  longint fall_cycle = 0;
  logic   fall_sums_valid = 0;
  logic   fall_moment_valid = 0;
  logic   fall_ack = 0;
  logic   fall_live_bank = 0;
  logic [1:0][BANK_BITS-1:0] rise_bank_value;
  logic [1:0][BANK_BITS-1:0] fall_bank_value;

  // GATED CLOCK EDGES
  realtime edge_time = 0;
  int      moment_rises = 0;
  realtime moment_rise_time = 0;
  int      bank_rises[2] = '{0, 0};
  realtime bank_rise_time[2] = '{0, 0};

  always @(posedge moment_clock) begin
    moment_rises++;
    moment_rise_time = $realtime;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    always @(posedge bank_clock[b]) begin
      bank_rises[b]++;
      bank_rise_time[b] = $realtime;
    end
  end

  // MOMENT UNIT STATE
  longint           last_sums = -1;        // cycle of the latest gate's sums, -1 with no gate in the unit
  bit [LAST_EDGE:0] sums_history = '0;     // bit d: sums arrived d cycles before the cycle just ended

  task automatic check_moment_clock(longint ended);
    bit     window;
    longint offset;

    sums_history = {sums_history[LAST_EDGE-1:0], fall_sums_valid};
    if (fall_sums_valid === 1'b1) begin
      gates++;
      last_sums = ended;
    end
    offset = ended - last_sums;
    window = last_sums >= 0 && offset <= LAST_EDGE;

    // The window is anchored on the sums, so it must agree with the moment seen at the port.
    if (fall_moment_valid !== sums_history[LAST_EDGE])
      violation($sformatf("mom_valid is %b in cycle %0d, but sums %s in cycle %0d", fall_moment_valid, ended,
                          sums_history[LAST_EDGE] ? "arrived" : "did not arrive", ended - LAST_EDGE));

    if (moment_rises > 1 || (moment_rises == 1 && moment_rise_time != edge_time))
      violation($sformatf("the moment unit's clock rose at %0.3f ns, away from the clk edge that ends cycle %0d",
                          moment_rise_time, ended));
    else if (moment_rises == 1 && !window && last_sums < 0)
      violation($sformatf("the moment unit's clock rose at the end of cycle %0d with no gate in the unit", ended));
    else if (moment_rises == 1 && !window)
      violation($sformatf("the moment unit's clock rose at the end of cycle %0d, cycle %0d + K of the last gate, whose sums arrived in cycle %0d",
                          ended, 8 + offset, last_sums));
    else if (moment_rises == 0 && window)
      violation($sformatf("the moment unit's clock did not rise at the end of cycle %0d, cycle %0d + K of a gate",
                          ended, 8 + offset));
    else if (moment_rises == 1)
      moment_edges++;
  endtask

  // SHADOW BANKS
  // Each bank may change and see its clock rise only at the rising edge at which ack rises while it is the idle bank.
  task automatic check_bank_copy(longint ended);
    bit copy_edge;
    bit target;
    bit changed;

    copy_edge = fall_ack === 1'b0 && ack === 1'b1;
    for (int b = 0; b < 2; b++) begin
      target = copy_edge && fall_live_bank !== 1'(b);
      changed = bank_value[b] !== fall_bank_value[b];
      if (bank_rises[b] > 1 || (bank_rises[b] == 1 && bank_rise_time[b] != edge_time))
        violation($sformatf("shadow bank %0d's clock rose at %0.3f ns, away from the clk edge that ends cycle %0d",
                            b, bank_rise_time[b], ended));
      else if (bank_rises[b] == 1 && !target)
        violation($sformatf("shadow bank %0d's clock rose at the end of cycle %0d, which is not its copy", b, ended));
      else if (bank_rises[b] == 0 && target)
        violation($sformatf("shadow bank %0d's clock did not rise at the end of cycle %0d, its copy", b, ended));
      if (changed && !target)
        violation($sformatf("shadow bank %0d changed at the end of cycle %0d, which is not its copy", b, ended));
      if (target) begin
        copies[b]++;
        if (changed)
          changing_copies++;
      end
    end
  endtask

  // RISING EDGE
  initial forever begin
    @(posedge clk);
    edge_time = $realtime;
    #(SETTLE_NS);
    if (reset_n === 1'b0)
      armed = 1;
    if (!armed || fall_reset_n !== 1'b1 || reset_n !== 1'b1) begin
      last_sums = -1;
      sums_history = '0;
    end else begin
      if (scan_en !== 1'b0)
        violation("scan_en is not low, so neither rule applies");
      check_moment_clock(fall_cycle);
      check_bank_copy(fall_cycle);
    end
    moment_rises = 0;
    bank_rises = '{0, 0};
    rise_reset_n = reset_n;
    rise_bank_value = bank_value;
  end

  // FALLING EDGE
  initial forever begin
    @(negedge clk);
    #(SETTLE_NS);
    if (reset_n === 1'b0)
      armed = 1;
    if (armed && rise_reset_n === 1'b1 && reset_n === 1'b1)
      for (int b = 0; b < 2; b++)
        if (bank_value[b] !== rise_bank_value[b])
          violation($sformatf("shadow bank %0d changed in the first half of cycle %0d, before the rising edge that ends it",
                              b, cycle));
    fall_reset_n = reset_n;
    fall_cycle = cycle;
    fall_sums_valid = sums_valid;
    fall_moment_valid = moment_valid;
    fall_ack = ack;
    fall_live_bank = live_bank;
    fall_bank_value = bank_value;
  end

  // SUMMARY
  final begin
    string unchecked;
    unchecked = "";
    if (!armed)
      unchecked = "no compute reset was seen";
    else if (gates == 0)
      unchecked = "no gate reached the moment unit";
    else if (copies[0] + copies[1] == 0)
      unchecked = "no copy reached a shadow bank";
    $display("gating_rules: %0d gates, %0d moment unit clock edges outside reset, %0d copies into bank 0 and %0d into bank 1, %0d of them changing the bank",
             gates, moment_edges, copies[0], copies[1], changing_copies);
    if (violations != 0)
      $display("gating_rules: FAIL at %s (%0d violations)", first_violation, violations);
    else if (unchecked != "")
      $display("gating_rules: FAIL, cannot check: %s", unchecked);
    else
      $display("gating_rules: PASS");
  end

endmodule
