module arcus_spp_tb;

  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real HOLD_NS = 1.0;                  // inputs change this long after the rising edge
  localparam real RST_MIN_NS = 80.0;
  localparam real HRESET_MIN_NS = 2 * HCLK_PERIOD_NS;
  localparam int  RESTART_CYCLES = 8;             // from the end of rst_n to the next pulse start
  localparam int  MAX_LINES = 1 << 20;
  localparam int  MAX_MOMENTS = 1 << 17;
  localparam int  MAX_WRITES = 1 << 14;
  localparam int  SWEEP_CYCLES = 20;

  // REGISTERS
  localparam bit [11:0] CTRL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] ID = 12'h008;
  localparam bit [11:0] GATES = 12'h010;
  localparam bit [11:0] DWELL = 12'h014;
  localparam bit [11:0] VEL_SCALE_SHORT = 12'h018;
  localparam bit [11:0] VEL_SCALE_LONG = 12'h01C;
  localparam bit [11:0] WEIGHT_SHORT = 12'h020;
  localparam bit [11:0] WEIGHT_LONG = 12'h024;
  localparam bit [11:0] LAG_SHIFT = 12'h028;
  localparam bit [11:0] COEF = 12'h100;

  localparam bit [31:0] PENDING = 32'h0000_0001;
  localparam bit [31:0] BANK = 32'h0000_0002;
  localparam bit [31:0] ALL = 32'hFFFF_FFFF;

  // EVENT CODES
  localparam int LOAD = 1;
  localparam int APPLY = 2;
  localparam int RST = 3;
  localparam int HRST = 4;
  localparam int BOTH = 5;
  localparam int APPLY_ERR = 6;
  localparam int STATUS_CHECK = 7;
  localparam int WRITE_CFG = 8;
  localparam int WAIT_IDLE = 9;

  // CORDIC angles, turns times 2^20
  localparam longint ANGLE[14] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20};

  real    clk_period_ns = 8.51;
  string  test = "";
  string  phase = "start";
  int     oversample = 0;
  bit [31:0] id_value = 0;

  int     errors = 0;
  string  first_error = "";

  // CLOCKS
  logic clk = 0;
  logic hclk = 0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    #(0.37 * clk_period_ns);
    forever begin
      clk = 1;
      #(clk_period_ns / 2);
      clk = 0;
      #(clk_period_ns / 2);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #3.1;
    forever begin
      hclk = 1;
      #(HCLK_PERIOD_NS / 2);
      hclk = 0;
      #(HCLK_PERIOD_NS / 2);
    end
  end

  // DESIGN
  logic        rst_n = 1;
  logic        smp_valid = 0;
  logic [15:0] smp_i = 0;
  logic [15:0] smp_q = 0;
  logic        smp_pulse_start = 0;
  logic        smp_interval = 0;
  logic        smp_dwell_end = 0;
  logic        mom_valid;
  logic [31:0] mom_power;
  logic [15:0] mom_velocity;
  logic [15:0] mom_lag_short;
  logic [15:0] mom_lag_long;
  logic        hresetn = 1;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [2:0]  hburst;
  logic [3:0]  hprot;
  logic        hmastlock;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic [8:0]  scan_out;

  arcus_spp dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_pulse_start (smp_pulse_start),
    .smp_interval    (smp_interval),
    .smp_dwell_end   (smp_dwell_end),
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
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hmastlock       (hmastlock),
    .hwdata          (hwdata),
    .hready          (hreadyout),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (9'd0),
    .scan_out        (scan_out)
  );

  ahb_master master (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hmastlock (hmastlock),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  moment_monitor monitor (
    .clk           (clk),
    .rst_n         (rst_n),
    .mom_valid     (mom_valid),
    .mom_power     (mom_power),
    .mom_velocity  (mom_velocity),
    .mom_lag_short (mom_lag_short),
    .mom_lag_long  (mom_lag_long),
    .cycle         (cycle)
  );

  // VERDICT
  function automatic void complain(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    $display("ERROR %0.1f ns bench: %s", $realtime, text);
  endfunction

  function automatic int all_errors();
    return errors + master.errors + monitor.errors;
  endfunction

  function automatic string earliest_error();
    if (errors != 0)
      return first_error;
    if (master.errors != 0)
      return master.first_error;
    return monitor.first_error;
  endfunction

  // The run stops shortly after its first error, so that a few more lines show the context.
  initial begin
    string reason;
    wait (errors + master.errors + monitor.errors != 0);
    reason = {earliest_error(), " (in ", phase, ")"};
    #200;
    $display("BENCH FAIL %s", reason);
    $finish;
  end

  real watchdog_ns = 0.0;

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    complain($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
  end

  // COMPUTE RESET
  real    compute_release_at = 0.0;
  int     compute_resets = 0;
  longint compute_released_cycle = 0;

  event   compute_reset_event;

  // The reset processes and the waits for a release never wait on rst_n or hresetn themselves: Verilator 5.046 shares
  // the previous value of a signal between its edge trigger and such a wait, and the design then misses the edge.
  function automatic void compute_reset_start(real low_ns, bit flush);
    rst_n = 0;
    master.resets++;
    compute_release_at = $realtime + low_ns;
    compute_resets++;
    if (flush)
      monitor.flush();
    -> compute_reset_event;
  endfunction

  initial forever begin
    @(compute_reset_event);
    while ($realtime < compute_release_at)
      #(compute_release_at - $realtime);
    rst_n = 1;
    compute_released_cycle = cycle;
  end

  // FABRIC RESET
  // hresetn asserts at once and is released just after the first rising edge of hclk at which it has been low for the
  // given time, ahead of the master's next address phase.
  real fabric_release_at = 0.0;

  event fabric_reset_event;

  function automatic void fabric_reset_start(real low_ns);
    hresetn = 0;
    master.resets++;
    fabric_release_at = $realtime + low_ns;
    -> fabric_reset_event;
  endfunction

  initial forever begin
    @(fabric_reset_event);
    @(posedge hclk);
    while ($realtime < fabric_release_at)
      @(posedge hclk);
    #(HOLD_NS / 2);
    hresetn = 1;
  end

  task automatic wait_released();
    while (!(rst_n && hresetn))
      @(posedge hclk);
  endtask

  // SAMPLE PORT
  task automatic next_cycle();
    @(posedge clk);
    #(HOLD_NS);
  endtask

  // Tags and data are random while smp_valid is low, since the block must ignore them.
  function automatic void drive_gap();
    smp_valid = 0;
    smp_i = 16'($urandom);
    smp_q = 16'($urandom);
    smp_pulse_start = 1'($urandom);
    smp_interval = 1'($urandom);
    smp_dwell_end = 1'($urandom);
  endfunction

  task automatic gap(int cycles);
    repeat (cycles) begin
      next_cycle();
      drive_gap();
    end
  endtask

  // REFERENCE FOR ONE-PULSE DWELLS
  // A one-pulse dwell has zero lag sums, so with the reset configuration its moments follow from the power sum alone.
  function automatic void cordic(longint x0, longint y0, output longint magnitude, output longint phase_out);
    longint x;
    longint y;
    longint z;
    longint x_next;
    x = x0;
    y = y0;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 1 << 19;
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + ANGLE[i];
      end else begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - ANGLE[i];
      end
      x = x_next;
    end
    magnitude = x;
    z = z & 64'hF_FFFF;
    phase_out = longint'($signed(16'((z + 8) >>> 4)));
  endfunction

  function automatic bit [15:0] lag_magnitude(longint magnitude, int shift);
    longint rounded;
    rounded = (magnitude + (shift > 0 ? longint'(1) << (shift - 1) : 0)) >>> shift;
    return rounded > 65535 ? 16'hFFFF : 16'(rounded);
  endfunction

  function automatic bit [15:0] velocity(longint phase_short, longint phase_long, longint scale_short, longint scale_long,
                                         longint weight_short, longint weight_long);
    longint difference;
    longint unfold_short;
    longint unfold_long;
    longint velocity_short;
    longint velocity_long;
    longint combined;
    difference = longint'($signed(16'(phase_long - phase_short)));
    unfold_short = (2 * difference - phase_short + 32768) >>> 16;
    unfold_long = (3 * difference - phase_long + 32768) >>> 16;
    velocity_short = ((phase_short + unfold_short * 65536) * scale_short + 32768) >>> 16;
    velocity_long = ((phase_long + unfold_long * 65536) * scale_long + 32768) >>> 16;
    combined = (velocity_short * weight_short + velocity_long * weight_long + 16384) >>> 15;
    if (combined > 32767)
      combined = 32767;
    if (combined < -32768)
      combined = -32768;
    return 16'(combined);
  endfunction

  function automatic bit [79:0] one_pulse_moments(longint power_sum);
    longint magnitude;
    longint lag_phase;
    bit [15:0] lag;
    cordic(0, 0, magnitude, lag_phase);
    lag = lag_magnitude(magnitude, 16);
    return {32'(power_sum), velocity(lag_phase, lag_phase, 32768, 21845, 16384, 16384), lag, lag};
  endfunction

  // One gate in a pulse that is a whole dwell. Identity whitening passes the samples through unchanged.
  task automatic one_gate_dwell(bit start, bit counted);
    longint power_sum;
    longint i_value;
    longint q_value;
    int     resets_before;
    power_sum = 0;
    resets_before = compute_resets;
    for (int s = 0; s < oversample; s++) begin
      next_cycle();
      smp_valid = 1;
      smp_i = 16'($urandom);
      smp_q = 16'($urandom);
      smp_pulse_start = s == 0 ? start : 1'b0;
      smp_interval = 1'($urandom);
      smp_dwell_end = s == 0 ? 1'b1 : 1'($urandom);
      i_value = longint'($signed(smp_i));
      q_value = longint'($signed(smp_q));
      power_sum += (i_value * i_value + q_value * q_value + 256) >>> 9;
      if (s == oversample - 1 && counted && resets_before == compute_resets && rst_n)
        monitor.expect_moment(cycle, 1, one_pulse_moments(power_sum));
    end
  endtask

  // AHB HELPERS
  task automatic read_register(bit [11:0] addr, output bit [31:0] value, output bit error);
    int id;
    id = master.read(addr, 0, 0, 0, -1, "read");
    master.wait_done(id);
    value = master.read_data[id];
    error = master.got_error[id] || master.aborted[id];
  endtask

  task automatic wait_for_idle(string why, real limit_ns);
    realtime   start;
    bit [31:0] value;
    bit        error;
    start = $realtime;
    forever begin
      read_register(STATUS, value, error);
      if (!error && value[0] == 0)
        break;
      if ($realtime - start > limit_ns) begin
        complain($sformatf("STATUS.PENDING still set %0.0f ns after %s", limit_ns, why));
        break;
      end
      repeat (4) @(posedge hclk);
    end
  endtask

  task automatic wait_ahb();
    while (!master.idle())
      @(posedge hclk);
  endtask

  function automatic bit [11:0] coef_address(int row, int column);
    return COEF + 12'(4 * (oversample * row + column));
  endfunction

  // RESETS
  // The ID read waits in the master's queue and goes out in the first cycle after hresetn rises.
  function automatic void queue_id_read(string why);
    void'(master.read(ID, id_value, ALL, 0, 0, $sformatf("ID in the first cycle after hresetn (%s)", why)));
  endfunction

  task automatic reset_both(string why);
    compute_reset_start(RST_MIN_NS, 1);
    fabric_reset_start(RST_MIN_NS);
    queue_id_read(why);
    wait_released();
    wait_ahb();
  endtask

  task automatic read_id();
    int id;
    id = master.read(ID, 0, 0, 0, 0, "ID in the first cycle after hresetn");
    wait_released();
    master.wait_done(id);
    id_value = master.read_data[id];
    oversample = id_value[7:0];
    if (master.got_error[id] || master.aborted[id] || id_value[31:8] != 24'h5350_01 || oversample < 3 || oversample > 6) begin
      complain($sformatf("ID reads 0x%08h, expected 0x535001 and K from 3 to 6", id_value));
      oversample = 4;
    end
    monitor.latency = 24 + oversample;
  endtask

  // Every run starts from the random state with both resets at their minimum length. The compute reset run applies each
  // reset alone, the fabric first, because a random request level could otherwise pass random hold registers across.
  task automatic initial_reset();
    phase = "initial reset";
    #1;
    if (test == "reset_compute") begin
      fabric_reset_start(HRESET_MIN_NS);
      read_id();
      repeat (5) @(posedge hclk);
      compute_reset_start(RST_MIN_NS, 1);
      wait_released();
    end else begin
      compute_reset_start(RST_MIN_NS, 1);
      fabric_reset_start(RST_MIN_NS);
      read_id();
      wait_released();
    end
    gap(RESTART_CYCLES);
    wait_for_idle("the initial reset", 5000.0);
  endtask

  // REGISTER CHECKS
  typedef struct {
    bit [11:0] addr;
    bit [31:0] mask;
    bit [31:0] reset;
    string     name;
  } register_t;

  register_t registers[$];

  function automatic void add_register(bit [11:0] addr, bit [31:0] mask, bit [31:0] reset, string name);
    register_t entry;
    entry.addr = addr;
    entry.mask = mask;
    entry.reset = reset;
    entry.name = name;
    registers.push_back(entry);
  endfunction

  function automatic void list_registers();
    registers.delete();
    add_register(GATES, 32'h1FF, 511, "GATES");
    add_register(DWELL, 32'h3F, 63, "DWELL");
    add_register(VEL_SCALE_SHORT, 32'hFFFF, 32'h8000, "VEL_SCALE_SHORT");
    add_register(VEL_SCALE_LONG, 32'hFFFF, 32'h5555, "VEL_SCALE_LONG");
    add_register(WEIGHT_SHORT, 32'hFFFF, 32'h4000, "WEIGHT_SHORT");
    add_register(WEIGHT_LONG, 32'hFFFF, 32'h4000, "WEIGHT_LONG");
    add_register(LAG_SHIFT, 32'h1F, 16, "LAG_SHIFT");
    for (int row = 0; row < oversample; row++)
      for (int column = 0; column < oversample; column++)
        add_register(coef_address(row, column), 32'hFFF, row == column ? 32'h400 : 32'h0, $sformatf("COEF_%0d_%0d", row, column));
  endfunction

  task automatic check_reset_values(string why);
    foreach (registers[r])
      void'(master.read(registers[r].addr, registers[r].reset, ALL, 0, -1, $sformatf("%s reset value %s", registers[r].name, why)));
    void'(master.read(CTRL, 0, ALL, 0, -1, "CTRL reads 0"));
    void'(master.read(ID, id_value, ALL, 0, -1, "ID"));
    wait_ahb();
  endtask

  task automatic restore_reset_values();
    foreach (registers[r])
      void'(master.write(registers[r].addr, registers[r].reset, 0, -1, "restore"));
    check_reset_values("after restore");
  endtask

  task automatic register_checks();
    bit [31:0] pattern;
    bit [11:0] unmapped[$];
    int        write_id;
    int        pulses;
    list_registers();

    phase = "register reset values";
    check_reset_values("after hresetn");
    void'(master.read(STATUS, 0, ALL, 0, 0, "STATUS after reset"));
    wait_ahb();

    // Each read follows its write back to back, so it takes one wait state and must return the new value.
    phase = "read right after write";
    foreach (registers[r])
      for (int p = 0; p < 4; p++) begin
        pattern = p == 0 ? ALL : p == 1 ? 32'h0 : p == 2 ? 32'hA5A5_5A5A ^ {20'h0, registers[r].addr} : $urandom;
        void'(master.write(registers[r].addr, pattern, 0, 0, {registers[r].name, " write"}));
        void'(master.read(registers[r].addr, pattern & registers[r].mask, ALL, 0, 1, {registers[r].name, " read after write"}));
      end
    void'(master.write(CTRL, 0, 0, 0, "CTRL write of 0"));
    void'(master.read(CTRL, 0, ALL, 0, 1, "CTRL read after write"));
    void'(master.write(GATES, 32'h055, 0, 0, "first of two writes"));
    void'(master.write(GATES, 32'h0AA, 0, 1, "second of two writes"));
    void'(master.read(GATES, 32'h0AA, ALL, 0, 1, "GATES after two writes"));
    void'(master.write(DWELL, 3, 0, 0, "DWELL before GATES"));
    void'(master.write(GATES, 9, 0, 1, "GATES after DWELL"));
    void'(master.read(DWELL, 3, ALL, 0, 1, "DWELL after two writes"));
    void'(master.read(GATES, 9, ALL, 0, 0, "GATES after two writes"));
    wait_ahb();

    phase = "cycles without a transfer";
    void'(master.no_transfer(0, 2'b10, GATES, 32'h1F0, "write with hsel low"));
    void'(master.no_transfer(1, 2'b00, GATES, 32'h1F1, "IDLE write"));
    void'(master.no_transfer(1, 2'b01, GATES, 32'h1F2, "BUSY write"));
    void'(master.read(GATES, 9, ALL, 0, 0, "GATES after cycles without a transfer"));
    void'(master.sequential_write(GATES, 32'h1F3, "SEQ write"));
    void'(master.read(GATES, 32'h1F3, ALL, 0, 1, "GATES after SEQ write"));
    wait_ahb();

    phase = "error responses";
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        void'(master.write(GATES, 32'h011, 1, -1, $sformatf("write of size %0d", size), 3'(size)));
        void'(master.read(GATES, 0, 0, 1, -1, $sformatf("read of size %0d", size), 3'(size)));
      end
    for (int offset = 1; offset < 4; offset++) begin
      void'(master.write(GATES + 12'(offset), 32'h012, 1, -1, "unaligned write"));
      void'(master.read(DWELL + 12'(offset), 0, 0, 1, -1, "unaligned read"));
    end
    unmapped = '{12'h00C, 12'h02C, 12'h030, 12'h0FC, COEF + 12'(4 * oversample * oversample), 12'h1FC, 12'h800, 12'hFFC};
    foreach (unmapped[a]) begin
      void'(master.write(unmapped[a], ALL, 1, -1, "unmapped write"));
      void'(master.read(unmapped[a], 0, 0, 1, -1, "unmapped read"));
    end
    void'(master.write(STATUS, ALL, 1, -1, "write to STATUS"));
    void'(master.write(ID, 0, 1, -1, "write to ID"));
    void'(master.read(ID, id_value, ALL, 0, -1, "ID after a write to it"));
    void'(master.read(STATUS, 0, ALL, 0, 0, "STATUS after a write to it"));
    void'(master.read(GATES, 32'h1F3, ALL, 0, 0, "GATES after refused writes"));
    void'(master.read(DWELL, 3, ALL, 0, 0, "DWELL after refused writes"));
    wait_ahb();

    // The snapshot holds the reset values, so the reference for one-pulse dwells stays true whichever bank is live.
    phase = "apply";
    restore_reset_values();
    void'(master.write(CTRL, 1, 0, 0, "APPLY"));
    void'(master.read(STATUS, PENDING, PENDING, 0, 1, "STATUS right after APPLY"));
    void'(master.write(CTRL, 1, 1, -1, "APPLY while pending"));
    void'(master.write(CTRL, 0, 1, -1, "CTRL write while pending"));
    void'(master.write(GATES, 7, 0, -1, "GATES write while pending"));
    void'(master.read(GATES, 7, ALL, 0, 1, "GATES after a write while pending"));
    void'(master.read(STATUS, PENDING, PENDING, 0, 0, "STATUS while pending"));
    wait_ahb();

    phase = "hresetn in mid-transfer";
    write_id = master.write(GATES, 3, 0, -1, "GATES write cut by hresetn", 3'd2, 1);
    void'(master.read(GATES, 0, 0, 0, -1, "GATES read cut by hresetn", 3'd2, 1));
    wait (master.data_id == write_id);
    #5;
    fabric_reset_start(HRESET_MIN_NS);
    void'(master.read(GATES, 511, ALL, 0, 0, "GATES in the first cycle after hresetn"));
    void'(master.read(STATUS, PENDING, PENDING, 0, 0, "STATUS after hresetn with an apply pending"));
    void'(master.write(CTRL, 1, 1, -1, "APPLY after hresetn with an apply pending"));
    wait_released();
    wait_ahb();
    check_reset_values("after hresetn in mid-transfer");
    repeat (20) @(posedge hclk);
    void'(master.read(STATUS, PENDING, PENDING | BANK, 0, -1, "STATUS before the next dwell"));
    wait_ahb();

    phase = "pending apply after hresetn";
    one_gate_dwell(1, 1);
    gap(monitor.latency + 4);
    wait_for_idle("the dwell that takes the staged bank", 20000.0);
    void'(master.read(STATUS, BANK, PENDING | BANK, 0, -1, "STATUS once the staged bank is live"));
    wait_ahb();

    // Samples stay dropped while rst_n is low and until a pulse starts after it.
    phase = "rst_n in mid-traffic";
    pulses = 0;
    fork
      repeat (30) begin
        if (rst_n == 0 && compute_release_at - $realtime > clk_period_ns)
          one_gate_dwell(1, 0);
        else if (rst_n == 0 || cycle - compute_released_cycle < RESTART_CYCLES)
          one_gate_dwell(0, 0);
        else
          one_gate_dwell(1, 1);
        gap(3);
        pulses++;
      end
      begin
        wait (pulses == 10);
        @(posedge clk);
        #3;
        compute_reset_start(RST_MIN_NS, 1);
        repeat (3) @(posedge hclk);
        void'(master.read(STATUS, PENDING, PENDING, 0, -1, "STATUS while rst_n is low"));
        void'(master.write(CTRL, 1, 1, -1, "APPLY while rst_n is low"));
        void'(master.read(ID, id_value, ALL, 0, 0, "ID while rst_n is low"));
        wait_released();
        void'(master.read(ID, id_value, ALL, 0, -1, "ID right after rst_n"));
        void'(master.read(STATUS, 0, 0, 0, 0, "STATUS right after rst_n"));
      end
    join
    gap(monitor.latency + 4);
    wait_for_idle("rst_n in mid-traffic", 20000.0);
    void'(master.read(STATUS, 0, PENDING | BANK, 0, -1, "STATUS after rst_n"));
    wait_ahb();
  endtask

  // RESET SWEEP
  // A reset of each kind lands in each cycle of an apply, from its data phase on. The snapshot holds the reset values, so
  // the moments are known whatever the reset did to the transfer, and the next apply must be accepted.
  task automatic reset_sweep();
    string kinds[3] = '{"rst_n", "hresetn", "both resets"};
    int    apply_id;
    for (int kind = 0; kind < 3; kind++)
      for (int offset = -1; offset < SWEEP_CYCLES; offset++) begin
        phase = $sformatf("reset sweep, %s in cycle %0d of an apply", kinds[kind], offset);
        apply_id = master.write(CTRL, 1, 0, -1, "APPLY in the reset sweep", 3'd2, kind != 0);
        if (offset < 0) begin
          wait (master.data_id == apply_id);
          #2;
        end else begin
          master.wait_done(apply_id);
          repeat (offset) @(posedge clk);
          #2;
        end
        if (kind != 1)
          compute_reset_start(RST_MIN_NS, 1);
        if (kind != 0) begin
          fabric_reset_start(kind == 1 ? HRESET_MIN_NS : RST_MIN_NS);
          queue_id_read(phase);
        end
        wait_released();
        if (kind == 0)
          void'(master.read(STATUS, 0, 0, 0, -1, "STATUS right after rst_n"));
        wait_ahb();
        gap(RESTART_CYCLES);
        one_gate_dwell(1, 1);
        gap(3);
        one_gate_dwell(1, 1);
        gap(monitor.latency + 4);
        wait_for_idle(phase, 20000.0);
      end
  endtask

  // VECTORS
  logic [63:0] stimulus[MAX_LINES];
  logic [79:0] expected[MAX_MOMENTS];
  logic [47:0] writes[MAX_WRITES];
  int          stimulus_lines = 0;
  int          expected_lines = 0;
  int          write_lines = 0;
  int          configuration_start[$];

  task automatic load_vectors();
    string folder;
    int    file;
    int    marked;
    folder = {"tests/cases/", test};
    void'($value$plusargs("vectors=%s", folder));
    for (int n = 0; n < MAX_LINES; n++)
      stimulus[n] = '1;
    for (int n = 0; n < MAX_MOMENTS; n++)
      expected[n] = '1;
    for (int n = 0; n < MAX_WRITES; n++)
      writes[n] = '1;

    // The register run checks its own one-pulse dwells and needs no vectors.
    file = $fopen({folder, "/stimulus.hex"}, "r");
    if (file == 0) begin
      if (test != "regs")
        complain($sformatf("no %s/stimulus.hex", folder));
      return;
    end
    $fclose(file);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    while (stimulus_lines < MAX_LINES && stimulus[stimulus_lines] !== '1)
      stimulus_lines++;

    file = $fopen({folder, "/expected.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({folder, "/expected.hex"}, expected);
      while (expected_lines < MAX_MOMENTS && expected[expected_lines] !== '1)
        expected_lines++;
    end

    file = $fopen({folder, "/configs.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      $readmemh({folder, "/configs.hex"}, writes);
      while (write_lines < MAX_WRITES && writes[write_lines] !== '1) begin
        if (writes[write_lines][43:32] == 12'hFFF)
          configuration_start.push_back(write_lines + 1);
        write_lines++;
      end
    end

    marked = 0;
    for (int n = 0; n < stimulus_lines; n++)
      marked += int'(stimulus[n][36]);
    if (stimulus_lines == 0)
      complain($sformatf("%s/stimulus.hex holds no line", folder));
    if (marked != expected_lines)
      complain($sformatf("%s: %0d samples carry the expect bit, but expected.hex holds %0d moments", folder, marked, expected_lines));
    $display("vectors %s: %0d cycles, %0d moments, %0d configurations", folder, stimulus_lines, expected_lines,
             configuration_start.size());
  endtask

  function automatic void write_configuration(int number, int line);
    if (number >= configuration_start.size()) begin
      complain($sformatf("line %0d names configuration %0d, but configs.hex holds %0d", line, number, configuration_start.size()));
      return;
    end
    for (int n = configuration_start[number]; n < write_lines && writes[n][43:32] != 12'hFFF; n++)
      master.mark_excusable(master.write(writes[n][43:32], writes[n][31:0], 0, -1, $sformatf("configuration %0d", number)));
  endfunction

  function automatic void run_event(int code, int argument, int line);
    case (code)
      LOAD, WRITE_CFG:
        write_configuration(argument, line);
      APPLY: begin
        if (!master.idle())
          complain($sformatf("line %0d: APPLY reached while AHB-Lite commands are still queued", line));
        master.mark_excusable(master.write(CTRL, 1, 0, -1, $sformatf("APPLY in line %0d", line)));
      end
      RST:
        compute_reset_start(argument * 10.0, 0);
      HRST:
        fabric_reset_start(argument * HCLK_PERIOD_NS);
      BOTH: begin
        compute_reset_start(argument * 10.0, 0);
        fabric_reset_start(argument * 10.0);
      end
      APPLY_ERR:
        master.mark_excusable(master.write(CTRL, 1, 1, -1, $sformatf("APPLY while pending in line %0d", line)));
      STATUS_CHECK:
        master.mark_excusable(master.read(STATUS, {22'h0, 2'(argument >> 6), 6'h0, 2'(argument)}, 32'h303, 0, -1,
                                          $sformatf("STATUS in line %0d", line)));
      default:
        complain($sformatf("line %0d: unknown event %0d", line, code));
    endcase
  endfunction

  // Throughput counts the valid samples from the first sample of the first checked dwell to the last checked sample.
  longint samples_seen = 0;
  longint dwell_first_cycle = -1;
  longint dwell_first_samples = 0;
  bit     dwell_over = 1;
  longint span_first_cycle = -1;
  longint span_first_samples = 0;
  longint span_last_cycle = 0;
  longint span_last_samples = 0;

  task automatic play_vectors();
    bit [63:0] word;
    int        code;
    int        argument;
    int        next_moment;
    next_moment = 0;
    phase = "vectors";
    for (int n = 0; n < stimulus_lines; n++) begin
      word = stimulus[n];
      code = int'(word[47:40]);
      argument = int'(word[55:48]);
      next_cycle();
      if (code == WAIT_IDLE) begin
        drive_gap();
        wait_ahb();
        wait_for_idle($sformatf("WAIT_IDLE in line %0d", n), 100000.0);
        next_cycle();
      end else if (code != 0) begin
        run_event(code, argument, n);
      end
      if (code == RST || code == BOTH)
        dwell_over = 1;

      smp_i = word[15:0];
      smp_q = word[31:16];
      smp_valid = word[32];
      smp_pulse_start = word[33];
      smp_interval = word[34];
      smp_dwell_end = word[35];

      if (smp_valid) begin
        samples_seen++;
        if (smp_pulse_start) begin
          if (dwell_over) begin
            dwell_first_cycle = cycle;
            dwell_first_samples = samples_seen - 1;
          end
          dwell_over = smp_dwell_end;
        end
      end
      if (word[36]) begin
        if (span_first_cycle < 0) begin
          span_first_cycle = dwell_first_cycle < 0 ? cycle : dwell_first_cycle;
          span_first_samples = dwell_first_cycle < 0 ? samples_seen - 1 : dwell_first_samples;
        end
        span_last_cycle = cycle;
        span_last_samples = samples_seen;
        if (next_moment < expected_lines)
          monitor.expect_moment(cycle, 1, expected[next_moment]);
        next_moment++;
      end
      if (word[37])
        monitor.expect_moment(cycle, 0, 0);
    end
    next_cycle();
    smp_valid = 0;
    gap(64);
    wait_ahb();
    if (monitor.pending.size() != 0)
      complain($sformatf("%0d expected moments never came", monitor.pending.size()));
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test));
    drive_gap();
    if (test == "") begin
      complain("no +test=<scenario> given");
    end else begin
      load_vectors();
      watchdog_ns = 3.0e6 + 3.0 * stimulus_lines * clk_period_ns;
      initial_reset();
      if (test == "regs") begin
        register_checks();
        phase = "reset before the vectors";
        reset_both(phase);
        wait_for_idle(phase, 5000.0);
      end else if (test == "reset_sweep") begin
        reset_sweep();
        phase = "reset before the vectors";
        reset_both(phase);
        wait_for_idle(phase, 5000.0);
      end
      gap(16);
      play_vectors();
      phase = "end of run";
      if (monitor.checked == 0)
        complain("no moment was checked");
    end
    #1;
    if (all_errors() == 0) begin
      $display("moments checked %0d, skipped %0d, AHB-Lite transfers %0d, %0d of them overtaken by a reset", monitor.checked,
               monitor.skipped, master.completed, master.excused);
      $display("FIGURE latency_cycles %0d", monitor.longest);
      if (test == "workload" && span_first_cycle >= 0)
        $display("FIGURE samples_per_cycle %0.4f",
                 real'(span_last_samples - span_first_samples) / real'(span_last_cycle - span_first_cycle + 1));
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
