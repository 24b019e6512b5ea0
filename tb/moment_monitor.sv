module moment_monitor (
  input logic        clk,
  input logic        rst_n,
  input logic        mom_valid,
  input logic [31:0] mom_power,
  input logic [15:0] mom_velocity,
  input logic [15:0] mom_lag_short,
  input logic [15:0] mom_lag_long,
  input longint      cycle
);

  typedef struct {
    longint    cycle;                             // cycle of the gate's last sample
    bit        check;
    bit [79:0] value;
  } moment_t;

  localparam int LATE_CYCLES = 8;                // a later moment counts as missing

  moment_t   pending[$];
  int        latency = 0;
  bit        armed = 0;
  bit        low_before = 0;
  bit [79:0] held = 0;

  int        checked = 0;
  int        skipped = 0;
  int        shortest = 0;
  int        longest = 0;

  int        errors = 0;
  string     first_error = "";

  function automatic void complain(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    $display("ERROR %0.1f ns moments: %s", $realtime, text);
  endfunction

  function automatic void expect_moment(longint sample_cycle, bit check, bit [79:0] value);
    moment_t moment;
    moment.cycle = sample_cycle;
    moment.check = check;
    moment.value = value;
    pending.push_back(moment);
  endfunction

  // Gates in flight when rst_n asserts give no moments.
  function automatic void flush();
    pending.delete();
  endfunction

  function automatic string fields(bit [79:0] value);
    return $sformatf("power %0d velocity %0d lag_short %0d lag_long %0d", value[79:48], $signed(value[47:32]), value[31:16],
                     value[15:0]);
  endfunction

  always @(posedge clk) begin
    bit [79:0] value;
    moment_t   moment;
    int        measured;
    value = {mom_power, mom_velocity, mom_lag_short, mom_lag_long};

    if (!rst_n) begin
      if (low_before && (mom_valid || value != 0))
        complain($sformatf("mom_valid %0d, %s while rst_n is low", mom_valid, fields(value)));
      low_before = 1;
      armed = 1;
      held = 0;
    end else if (armed) begin
      low_before = 0;
      if (mom_valid) begin
        if (pending.size() == 0) begin
          complain($sformatf("mom_valid in cycle %0d with no moment expected (%s)", cycle, fields(value)));
        end else begin
          moment = pending.pop_front();
          measured = int'(cycle - moment.cycle);
          if (checked + skipped == 0 || measured < shortest)
            shortest = measured;
          if (checked + skipped == 0 || measured > longest)
            longest = measured;
          if (measured != latency)
            complain($sformatf("moment of the gate that ended in cycle %0d came after %0d cycles, expected %0d", moment.cycle,
                               measured, latency));
          if (!moment.check)
            skipped++;
          else if (value != moment.value)
            complain($sformatf("moment of the gate that ended in cycle %0d: got %s, expected %s", moment.cycle, fields(value),
                               fields(moment.value)));
          else
            checked++;
        end
        held = value;
      end else if (value != held) begin
        complain($sformatf("mom_* changed with mom_valid low: %s, held %s", fields(value), fields(held)));
        held = value;
      end
      if (pending.size() != 0 && pending[0].cycle + latency + LATE_CYCLES <= cycle) begin
        complain($sformatf("no moment for the gate that ended in cycle %0d (due in cycle %0d)", pending[0].cycle,
                           pending[0].cycle + latency));
        void'(pending.pop_front());
      end
    end
  end

endmodule
