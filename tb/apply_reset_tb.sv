module apply_reset_tb;

  localparam real CLK_PERIOD_NS = 8.51;
  localparam real CLK_START_NS = 1.7;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real HCLK_START_NS = 3.1;
  localparam real HOLD_NS = 1.0;                  // inputs change this long after the rising edge
  localparam real FALL_NS = 0.002;                // hresetn falls this long after the APPLY completes
  localparam real RELEASE_NS = 0.5;               // hresetn rises this long after an hclk edge
  localparam real POWER_UP_NS = 100.0;
  localparam real WATCHDOG_NS = 2.0e6;
  localparam real PENDING_LIMIT_NS = 4000.0;
  localparam int  TRIALS = 24;
  localparam int  PHASE_BINS = 8;
  localparam int  ALIGN_CYCLES = 120;
  localparam int  HRESET_CYCLES = 2;
  localparam int  DWELL_DELAY_CYCLES = 2;         // hclk cycles from the first STATUS polls to the dwell
  localparam int  RESTART_CYCLES = 8;
  localparam int  LATE_CYCLES = 8;
  localparam int  MAX_K = 6;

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

  // CORDIC angles, turns times 2^20
  localparam longint ANGLE[14] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20};

  string  activity = "start";
  int     oversample = 0;
  int     errors = 0;
  string  first_error = "";

  function automatic void complain(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // CLOCKS
  logic   clk = 0;
  logic   hclk = 0;
  longint cycle = 0;
  longint clk_edges = 0;
  realtime last_clk_edge = 0.0;

  initial begin
    #(CLK_START_NS);
    forever begin
      clk = 1;
      #(CLK_PERIOD_NS / 2);
      clk = 0;
      #(CLK_PERIOD_NS / 2);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_edges = clk_edges + 1;
    last_clk_edge = $realtime;
  end

  initial begin
    #(HCLK_START_NS);
    forever begin
      hclk = 1;
      #(HCLK_PERIOD_NS / 2);
      hclk = 0;
      #(HCLK_PERIOD_NS / 2);
    end
  end

  // DESIGN
  logic        rst_n = 0;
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
  logic        hresetn = 0;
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

  // VERDICT
  // The run stops shortly after its first error, so that a few more lines show the context.
  initial begin
    string reason;
    wait (errors + master.errors != 0);
    reason = {errors != 0 ? first_error : master.first_error, " (", activity, ")"};
    #1000;
    $display("APPLY_RESET FAIL %s", reason);
    $fatal(1, "apply-reset bench stopped on its first error");
  end

  initial begin
    #(WATCHDOG_NS);
    complain($sformatf("watchdog: no verdict after %0.0f ns", WATCHDOG_NS));
  end

  // CONFIGURATIONS
  typedef struct {
    string name;
    int    gates;
    int    dwell;
    int    vel_scale_short;
    int    vel_scale_long;
    int    weight_short;
    int    weight_long;
    int    lag_shift;
    int    coef[MAX_K][MAX_K];
  } configuration_t;

  configuration_t config_a;
  configuration_t config_b;

  // A takes one gate a pulse and B four, so a one-pulse dwell of four gates gives four moments only under B and
  // one moment and a pulse error under A. B also whitens, scales and weights differently.
  function automatic void define_configurations();
    config_a.name = "A";
    config_a.gates = 1;
    config_a.dwell = 1;
    config_a.vel_scale_short = 'h8000;
    config_a.vel_scale_long = 'h5555;
    config_a.weight_short = 'h4000;
    config_a.weight_long = 'h4000;
    config_a.lag_shift = 16;
    config_b.name = "B";
    config_b.gates = 4;
    config_b.dwell = 1;
    config_b.vel_scale_short = 'h6000;
    config_b.vel_scale_long = 'h4000;
    config_b.weight_short = 'h5000;
    config_b.weight_long = 'h3000;
    config_b.lag_shift = 5;
    for (int row = 0; row < MAX_K; row++)
      for (int column = 0; column < MAX_K; column++) begin
        config_a.coef[row][column] = row == column ? 1024 : 0;
        config_b.coef[row][column] = row == column ? 800 : (row - column == 1 || column - row == 1) ? -130 :
                                     (row - column == 2 || column - row == 2) ? 35 : 0;
      end
  endfunction

  function automatic bit [11:0] coef_address(int row, int column);
    return COEF + 12'(4 * (oversample * row + column));
  endfunction

  task automatic write_configuration(configuration_t c);
    void'(master.write(GATES, 32'(c.gates - 1), 0, -1, {"GATES of configuration ", c.name}));
    void'(master.write(DWELL, 32'(c.dwell - 1), 0, -1, {"DWELL of configuration ", c.name}));
    void'(master.write(VEL_SCALE_SHORT, 32'(c.vel_scale_short), 0, -1, {"VEL_SCALE_SHORT of configuration ", c.name}));
    void'(master.write(VEL_SCALE_LONG, 32'(c.vel_scale_long), 0, -1, {"VEL_SCALE_LONG of configuration ", c.name}));
    void'(master.write(WEIGHT_SHORT, 32'(c.weight_short), 0, -1, {"WEIGHT_SHORT of configuration ", c.name}));
    void'(master.write(WEIGHT_LONG, 32'(c.weight_long), 0, -1, {"WEIGHT_LONG of configuration ", c.name}));
    void'(master.write(LAG_SHIFT, 32'(c.lag_shift), 0, -1, {"LAG_SHIFT of configuration ", c.name}));
    for (int row = 0; row < oversample; row++)
      for (int column = 0; column < oversample; column++)
        void'(master.write(coef_address(row, column), 32'(c.coef[row][column] & 'hFFF), 0, -1,
                           $sformatf("COEF_%0d_%0d of configuration %s", row, column, c.name)));
    void'(master.read(GATES, 32'(c.gates - 1), ALL, 0, 1, {"GATES after configuration ", c.name}));
    wait_ahb();
  endtask

  // REFERENCE FOR ONE-PULSE DWELLS
  // The first pulse of a dwell adds no lag product, so both lag sums are zero and only the power depends on the samples.
  function automatic longint saturate(longint value, longint low, longint high);
    return value < low ? low : value > high ? high : value;
  endfunction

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
    return 16'(saturate((magnitude + (shift > 0 ? longint'(1) << (shift - 1) : 0)) >>> shift, 0, 65535));
  endfunction

  function automatic bit [15:0] velocity(configuration_t c, longint phase_short, longint phase_long);
    longint difference;
    longint unfold_short;
    longint unfold_long;
    longint velocity_short;
    longint velocity_long;
    difference = longint'($signed(16'(phase_long - phase_short)));
    unfold_short = (2 * difference - phase_short + 32768) >>> 16;
    unfold_long = (3 * difference - phase_long + 32768) >>> 16;
    velocity_short = ((phase_short + unfold_short * 65536) * c.vel_scale_short + 32768) >>> 16;
    velocity_long = ((phase_long + unfold_long * 65536) * c.vel_scale_long + 32768) >>> 16;
    return 16'(saturate((velocity_short * c.weight_short + velocity_long * c.weight_long + 16384) >>> 15, -32768, 32767));
  endfunction

  function automatic bit [79:0] one_pulse_moments(configuration_t c, longint sample_i[MAX_K], longint sample_q[MAX_K]);
    longint power_sum;
    longint sum_i;
    longint sum_q;
    longint white_i;
    longint white_q;
    longint magnitude;
    longint lag_phase;
    bit [15:0] lag;
    power_sum = 0;
    for (int row = 0; row < oversample; row++) begin
      sum_i = 0;
      sum_q = 0;
      for (int column = 0; column < oversample; column++) begin
        sum_i += c.coef[row][column] * sample_i[column];
        sum_q += c.coef[row][column] * sample_q[column];
      end
      white_i = saturate((sum_i + 512) >>> 10, -32768, 32767);
      white_q = saturate((sum_q + 512) >>> 10, -32768, 32767);
      power_sum += (white_i * white_i + white_q * white_q + 256) >>> 9;
    end
    cordic(0, 0, magnitude, lag_phase);
    lag = lag_magnitude(magnitude, c.lag_shift);
    return {32'(power_sum), velocity(c, lag_phase, lag_phase), lag, lag};
  endfunction

  // MOMENT MONITOR
  typedef struct {
    longint    cycle;                             // cycle of the gate's last sample
    bit [79:0] value;
    string     label;
  } moment_t;

  moment_t   expected_moments[$];
  bit        monitor_armed = 0;
  int        checked = 0;

  function automatic string fields(bit [79:0] value);
    return $sformatf("power %0d velocity %0d lag_short %0d lag_long %0d", value[79:48], $signed(value[47:32]), value[31:16],
                     value[15:0]);
  endfunction

  always @(posedge clk) begin
    bit [79:0] value;
    moment_t   moment;
    int        latency;
    value = {mom_power, mom_velocity, mom_lag_short, mom_lag_long};
    latency = 24 + oversample;
    if (monitor_armed) begin
      if (mom_valid) begin
        if (expected_moments.size() == 0) begin
          complain($sformatf("mom_valid in cycle %0d with no moment expected (%s)", cycle, fields(value)));
        end else begin
          moment = expected_moments.pop_front();
          if (cycle - moment.cycle != latency)
            complain($sformatf("%s came %0d cycles after its last sample, expected %0d", moment.label,
                               cycle - moment.cycle, latency));
          else if (value != moment.value)
            complain($sformatf("%s: got %s, expected %s", moment.label, fields(value), fields(moment.value)));
          else
            checked++;
        end
      end
      if (expected_moments.size() != 0 && expected_moments[0].cycle + latency + LATE_CYCLES <= cycle) begin
        complain($sformatf("no moment for %s (due in cycle %0d)", expected_moments[0].label,
                           expected_moments[0].cycle + latency));
        void'(expected_moments.pop_front());
      end
    end
  end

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

  // first_sample_at is the clk edge that takes the first sample, which is where the new bank must be live.
  realtime first_sample_at = -1.0;

  task automatic one_pulse_dwell(configuration_t c, int gates, string label);
    longint sample_i[MAX_K];
    longint sample_q[MAX_K];
    moment_t moment;
    for (int g = 0; g < gates; g++)
      for (int s = 0; s < oversample; s++) begin
        next_cycle();
        smp_valid = 1;
        smp_i = 16'($urandom);
        smp_q = 16'($urandom);
        smp_pulse_start = g == 0 && s == 0;
        smp_interval = 1'($urandom);
        smp_dwell_end = g == 0 && s == 0 ? 1'b1 : 1'($urandom);
        sample_i[s] = longint'($signed(smp_i));
        sample_q[s] = longint'($signed(smp_q));
        if (g == 0 && s == 0)
          first_sample_at = $realtime - HOLD_NS + CLK_PERIOD_NS;
        if (s == oversample - 1) begin
          moment.cycle = cycle;
          moment.value = one_pulse_moments(c, sample_i, sample_q);
          moment.label = $sformatf("gate %0d of the %s dwell on configuration %s", g, label, c.name);
          expected_moments.push_back(moment);
        end
      end
    next_cycle();
    drive_gap();
  endtask

  task automatic wait_moments(string label);
    for (int n = 0; n < 24 + oversample + 2 * LATE_CYCLES && expected_moments.size() != 0; n++)
      @(posedge clk);
    if (expected_moments.size() != 0)
      complain($sformatf("%0d moments of the %s dwell never came", expected_moments.size(), label));
  endtask

  // AHB-LITE HELPERS
  task automatic wait_ahb();
    while (!master.idle())
      @(posedge hclk);
  endtask

  // hrdata is loaded at the end of the address phase, so a read reports the state at that edge.
  task automatic read_status(string label, output bit [31:0] value, output realtime sampled_at);
    int id;
    id = master.read(STATUS, 0, 0, 0, -1, label);
    wait (master.data_id == id);
    sampled_at = $realtime;
    master.wait_done(id);
    value = master.read_data[id];
    if (master.got_error[id] || master.aborted[id])
      complain($sformatf("%s: no OKAY response", label));
  endtask

  // STATUS POLLING
  // PENDING must read 1 until the old bank has drained, which is 24 + K + 2 clk cycles after the first sample of
  // the new dwell, and 0 soon after. BANK follows the switch through its synchronizer within three hclk cycles.
  bit bank = 0;                                   // BANK of the newest dwell
  int pending_reads = 0;
  realtime last_pending_at = 0.0;

  task automatic poll_until_idle(string label, bit switching);
    bit [31:0] value;
    realtime   sampled_at;
    realtime   start;
    realtime   drained_at;
    bit        new_bank;
    new_bank = switching ? !bank : bank;
    pending_reads = 0;
    start = $realtime;
    last_pending_at = start;
    forever begin
      read_status({"STATUS in the ", label}, value, sampled_at);
      drained_at = first_sample_at < 0.0 ? -1.0 : first_sample_at + (24 + oversample + 2) * CLK_PERIOD_NS;
      if ((value & ~(PENDING | BANK)) != 0)
        complain($sformatf("%s: STATUS reads 0x%08h, with bits other than PENDING and BANK set", label, value));
      if ((!switching || first_sample_at < 0.0 || sampled_at < first_sample_at) && value[1] != bank)
        complain($sformatf("%s: STATUS reads 0x%08h before the dwell, BANK should be %0d", label, value, bank));
      if (switching && first_sample_at >= 0.0 && sampled_at > first_sample_at + 3 * HCLK_PERIOD_NS + CLK_PERIOD_NS &&
          value[1] != new_bank)
        complain($sformatf("%s: STATUS reads 0x%08h after the dwell started, BANK should be %0d", label, value, new_bank));
      if (!value[0]) begin
        if (switching && (drained_at < 0.0 || sampled_at < drained_at))
          complain($sformatf("%s: PENDING read 0 at %0.3f ns, before the old bank can have drained (%s)", label,
                             sampled_at, drained_at < 0.0 ? "the dwell has not started" :
                             $sformatf("at %0.3f ns", drained_at)));
        break;
      end
      pending_reads++;
      last_pending_at = sampled_at;
      if (sampled_at - (drained_at < 0.0 ? start : drained_at) > PENDING_LIMIT_NS) begin
        complain($sformatf("%s: PENDING still reads 1 %0.0f ns after %s", label, PENDING_LIMIT_NS,
                           drained_at < 0.0 ? "polling started" : "the old bank drained"));
        break;
      end
    end
    bank = new_bank;
  endtask

  // A dwell that takes the staged configuration, watched from both ports.
  int dwell_moments = 0;

  task automatic dwell_and_drain(configuration_t c, string label);
    int counted;
    counted = checked;
    first_sample_at = -1.0;
    fork
      begin
        repeat (DWELL_DELAY_CYCLES) @(posedge hclk);
        one_pulse_dwell(c, c.gates, label);
      end
      poll_until_idle({label, " dwell"}, 1);
    join
    wait_moments(label);
    dwell_moments = checked - counted;
    if (dwell_moments != c.gates)
      complain($sformatf("the %s dwell gave %0d good moments, expected %0d", label, dwell_moments, c.gates));
  endtask

  // POWER-UP
  // Both resets start low together, since hresetn alone keeps the request and the hold registers.
  task automatic power_up();
    int id;
    bit [31:0] value;
    activity = "power-up reset";
    #(POWER_UP_NS);
    @(posedge hclk);
    #(RELEASE_NS);
    rst_n = 1;
    hresetn = 1;
    id = master.read(ID, 0, 0, 0, 0, "ID in the first cycle after hresetn");
    master.wait_done(id);
    value = master.read_data[id];
    oversample = value[7:0];
    if (value[31:8] != 24'h5350_01 || oversample < 3 || oversample > MAX_K) begin
      complain($sformatf("ID reads 0x%08h, expected 0x535001 and K from 3 to %0d", value, MAX_K));
      oversample = 3;
    end
    monitor_armed = 1;
    repeat (RESTART_CYCLES) next_cycle();
    poll_until_idle("power-up", 0);
  endtask

  // APPLY WITHOUT A RESET
  task automatic apply_and_switch(configuration_t c, string label);
    activity = {label, ": configuration ", c.name, " written"};
    write_configuration(c);
    activity = {label, ": APPLY of configuration ", c.name};
    void'(master.write(CTRL, 1, 0, 0, {"APPLY of configuration ", c.name}));
    void'(master.read(STATUS, PENDING, PENDING, 0, 1, "STATUS right after APPLY"));
    wait_ahb();
    activity = {label, ": dwell on configuration ", c.name};
    dwell_and_drain(c, label);
  endtask

  // PHASE CONTROL
  function automatic real clk_phase(realtime at);
    real offset;
    offset = at - CLK_START_NS;
    return offset - CLK_PERIOD_NS * $floor(offset / CLK_PERIOD_NS);
  endfunction

  // The master drives a transfer queued at an hclk edge HOLD_NS later, so the APPLY completes two edges after it.
  task automatic align_apply(real target);
    realtime edge_at;
    real     distance;
    real     best_distance;
    int      best;
    @(posedge hclk);
    edge_at = $realtime;
    best = 0;
    best_distance = CLK_PERIOD_NS;
    for (int n = 0; n < ALIGN_CYCLES; n++) begin
      distance = clk_phase(edge_at + (n + 2) * HCLK_PERIOD_NS) - target;
      if (distance < 0.0)
        distance = -distance;
      if (distance > CLK_PERIOD_NS / 2)
        distance = CLK_PERIOD_NS - distance;
      if (distance < best_distance) begin
        best_distance = distance;
        best = n;
      end
    end
    repeat (best) @(posedge hclk);
  endtask

  // TRIALS
  int phase_bins[PHASE_BINS];
  int edges_before_fall = 0;
  real phase_low = CLK_PERIOD_NS;
  real phase_high = 0.0;

  task automatic trial(int number);
    string     label;
    int        apply_id;
    int        status_id;
    int        gates_id;
    realtime   done_at;
    realtime   fall_at;
    realtime   released_at;
    longint    edges_at_done;
    int        edges;
    real       phase;
    real       target;
    bit        old_bank;
    label = $sformatf("trial %0d", number);

    activity = {label, ": configuration B written"};
    write_configuration(config_b);

    activity = {label, ": APPLY of configuration B"};
    target = (number + 0.5) * CLK_PERIOD_NS / TRIALS;
    align_apply(target);
    apply_id = master.write(CTRL, 1, 0, 0, "APPLY of configuration B");
    wait (master.completed > apply_id);
    done_at = $realtime;
    edges_at_done = clk_edges;
    phase = $realtime - last_clk_edge;
    if (master.got_error[apply_id] || master.aborted[apply_id])
      complain($sformatf("%s: APPLY did not get OKAY", label));

    // hresetn at its minimum length, right after the APPLY
    activity = {label, ": hresetn after the APPLY"};
    #(FALL_NS);
    hresetn = 0;
    master.resets++;
    fall_at = $realtime;
    edges = int'(clk_edges - edges_at_done);
    if (edges != 0) begin
      edges_before_fall++;
      complain($sformatf("%s: %0d clk edges between the APPLY at %0.3f ns and hresetn at %0.3f ns", label, edges,
                         done_at, fall_at));
    end
    status_id = master.read(STATUS, PENDING, ALL, 0, 0, "STATUS in the first cycle after hresetn");
    gates_id = master.read(GATES, 511, ALL, 0, 0, "GATES reset value after hresetn");
    repeat (HRESET_CYCLES) @(posedge hclk);
    #(RELEASE_NS);
    hresetn = 1;
    released_at = $realtime;
    if (released_at - fall_at < HRESET_CYCLES * HCLK_PERIOD_NS)
      complain($sformatf("%s: hresetn low for only %0.3f ns", label, released_at - fall_at));
    master.wait_done(gates_id);

    // snapshot B must be taken at the next dwell
    activity = {label, ": dwell after hresetn"};
    old_bank = bank;
    dwell_and_drain(config_b, label);
    if (first_sample_at < done_at + 5 * CLK_PERIOD_NS)
      complain($sformatf("%s: the dwell started %0.3f ns after the APPLY, before the copy is certain", label,
                         first_sample_at - done_at));

    phase_bins[int'($floor(phase / CLK_PERIOD_NS * PHASE_BINS)) % PHASE_BINS]++;
    if (phase < phase_low)
      phase_low = phase;
    if (phase > phase_high)
      phase_high = phase;
    $write("%s: APPLY done at %0.3f ns, %0.3f ns after a clk edge (aimed at %0.3f), clk edges before hresetn %0d, ",
           label, done_at, phase, target, edges);
    $write("hresetn low %0.3f to %0.3f ns, STATUS 0x%08h in the first cycle after it, ", fall_at, released_at,
           master.read_data[status_id]);
    $display("PENDING 1 in %0d reads to %0.3f ns, dwell from %0.3f ns, %0d moments on B, BANK %0d to %0d", pending_reads,
             last_pending_at, first_sample_at, dwell_moments, old_bank, bank);

    // configuration A back in the live bank
    apply_and_switch(config_a, {label, " restore"});
  endtask

  // MAIN
  initial begin
    int covered;
    realtime start;
    drive_gap();
    define_configurations();

    // The fall of hresetn 2 ps after the edge needs a time precision of 1 ps.
    start = $realtime;
    #(FALL_NS);
    if ($realtime - start < FALL_NS / 2 || $realtime - start > FALL_NS * 1.5)
      complain($sformatf("a delay of %0.3f ns took %0.3f ns: the time precision must be 1 ps", FALL_NS,
                         $realtime - start));

    power_up();
    apply_and_switch(config_a, "initial");
    for (int number = 0; number < TRIALS; number++)
      trial(number);

    activity = "end of run";
    covered = 0;
    foreach (phase_bins[b])
      covered += int'(phase_bins[b] != 0);
    $write("%0d trials, APPLY completed %0.3f to %0.3f ns after a clk edge, in %0d of %0d eighths of its period, ", TRIALS,
           phase_low, phase_high, covered, PHASE_BINS);
    $display("a clk edge before hresetn in %0d trials, %0d moments checked, %0d AHB-Lite transfers", edges_before_fall,
             checked, master.completed);
    if (covered != PHASE_BINS)
      complain($sformatf("the APPLY completed in only %0d of %0d eighths of the clk period", covered, PHASE_BINS));
    #1;
    if (errors + master.errors == 0) begin
      $display("APPLY_RESET PASS");
      $finish;
    end
  end

endmodule
