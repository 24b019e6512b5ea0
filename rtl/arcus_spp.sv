// Arcus-SPP moment processor, one polarization channel.
module arcus_spp #(
  parameter int OVERSAMPLE = 3
) (
  // COMPUTE CLOCK AND RESET
  input  logic        clk,
  input  logic        rst_n,

  // SAMPLE STREAM
  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic        smp_pulse_start,
  input  logic        smp_interval,
  input  logic        smp_dwell_end,

  // MOMENT STREAM
  output logic        mom_valid,
  output logic [31:0] mom_power,
  output logic [15:0] mom_velocity,
  output logic [15:0] mom_lag_short,
  output logic [15:0] mom_lag_long,

  // AHB-LITE SLAVE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic        hmastlock,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int K = OVERSAMPLE;

  // The chains are stitched after placement, which drives scan_out from the last flop of each chain.
  assign scan_out = '0;

  // COMPUTE RESET
  logic rst_sync_n;

  spp_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // CONFIGURATION
  logic [K*K*12-1:0]      cfg_coef;
  logic [8:0]             cfg_gates_m1;
  logic [5:0]             cfg_dwell_m1;
  logic [15:0]            cfg_vel_scale_short;
  logic [15:0]            cfg_vel_scale_long;
  logic [15:0]            cfg_weight_short;
  logic [15:0]            cfg_weight_long;
  logic [4:0]             cfg_lag_shift;
  logic                   apply_strobe;
  logic                   pending;
  logic                   status_bank;
  logic                   status_pulse_err;
  logic                   status_dwell_err;

  logic                   staged;
  logic                   live_bank;
  logic                   bank_switch;
  logic                   pulse_err_set;
  logic                   dwell_err_set;
  logic [1:0][K*K*12-1:0] bank_coef;
  logic [1:0][8:0]        bank_gates_m1;
  logic [1:0][5:0]        bank_dwell_m1;
  logic [1:0][15:0]       bank_vel_scale_short;
  logic [1:0][15:0]       bank_vel_scale_long;
  logic [1:0][15:0]       bank_weight_short;
  logic [1:0][15:0]       bank_weight_long;
  logic [1:0][4:0]        bank_lag_shift;

  spp_regs #(.K(K)) u_regs (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .scan_en             (scan_en),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .hburst              (hburst),
    .hprot               (hprot),
    .hmastlock           (hmastlock),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .cfg_coef            (cfg_coef),
    .cfg_gates_m1        (cfg_gates_m1),
    .cfg_dwell_m1        (cfg_dwell_m1),
    .cfg_vel_scale_short (cfg_vel_scale_short),
    .cfg_vel_scale_long  (cfg_vel_scale_long),
    .cfg_weight_short    (cfg_weight_short),
    .cfg_weight_long     (cfg_weight_long),
    .cfg_lag_shift       (cfg_lag_shift),
    .apply_strobe        (apply_strobe),
    .pending             (pending),
    .status_bank         (status_bank),
    .status_pulse_err    (status_pulse_err),
    .status_dwell_err    (status_dwell_err)
  );

  spp_config_sync #(.K(K)) u_config_sync (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .compute_reset_n      (rst_n),
    .apply_strobe         (apply_strobe),
    .cfg_coef             (cfg_coef),
    .cfg_gates_m1         (cfg_gates_m1),
    .cfg_dwell_m1         (cfg_dwell_m1),
    .cfg_vel_scale_short  (cfg_vel_scale_short),
    .cfg_vel_scale_long   (cfg_vel_scale_long),
    .cfg_weight_short     (cfg_weight_short),
    .cfg_weight_long      (cfg_weight_long),
    .cfg_lag_shift        (cfg_lag_shift),
    .pending              (pending),
    .status_bank          (status_bank),
    .status_pulse_err     (status_pulse_err),
    .status_dwell_err     (status_dwell_err),
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .scan_en              (scan_en),
    .staged               (staged),
    .live_bank            (live_bank),
    .bank_switch          (bank_switch),
    .pulse_err_set        (pulse_err_set),
    .dwell_err_set        (dwell_err_set),
    .bank_coef            (bank_coef),
    .bank_gates_m1        (bank_gates_m1),
    .bank_dwell_m1        (bank_dwell_m1),
    .bank_vel_scale_short (bank_vel_scale_short),
    .bank_vel_scale_long  (bank_vel_scale_long),
    .bank_weight_short    (bank_weight_short),
    .bank_weight_long     (bank_weight_long),
    .bank_lag_shift       (bank_lag_shift)
  );

  // ALIGNER
  logic [K-1:0][15:0] sample_i;
  logic [K-1:0][15:0] sample_q;
  logic [K-1:0][11:0] coef_i;
  logic [K-1:0][11:0] coef_q;
  logic [1:0]         column_first;
  logic               column_last;
  logic [8:0]         aligned_gate;
  logic               aligned_first_pulse;
  logic               aligned_last_pulse;
  logic               aligned_interval;
  logic               aligned_bank;

  spp_aligner #(.K(K)) u_aligner (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_pulse_start (smp_pulse_start),
    .smp_interval    (smp_interval),
    .smp_dwell_end   (smp_dwell_end),
    .staged          (staged),
    .live_bank       (live_bank),
    .bank_gates_m1   (bank_gates_m1),
    .bank_dwell_m1   (bank_dwell_m1),
    .bank_coef       (bank_coef),
    .bank_switch     (bank_switch),
    .pulse_err_set   (pulse_err_set),
    .dwell_err_set   (dwell_err_set),
    .sample_i_q      (sample_i),
    .sample_q_q      (sample_q),
    .coef_i_q        (coef_i),
    .coef_q_q        (coef_q),
    .column_first_q  (column_first),
    .column_last_q   (column_last),
    .gate_q          (aligned_gate),
    .first_pulse_q   (aligned_first_pulse),
    .last_pulse_q    (aligned_last_pulse),
    .interval_q      (aligned_interval),
    .bank_q          (aligned_bank)
  );

  // WHITENING
  logic [K-1:0][15:0] white_i;
  logic [K-1:0][15:0] white_q;
  logic [1:0]         vector_load;
  logic [8:0]         white_gate;
  logic               white_first_pulse;
  logic               white_last_pulse;
  logic               white_interval;
  logic               white_bank;

  spp_whiten #(.K(K)) u_whiten (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .coef_i        (coef_i),
    .coef_q        (coef_q),
    .column_first  (column_first),
    .column_last   (column_last),
    .gate          (aligned_gate),
    .first_pulse   (aligned_first_pulse),
    .last_pulse    (aligned_last_pulse),
    .interval      (aligned_interval),
    .bank          (aligned_bank),
    .white_i_q     (white_i),
    .white_q_q     (white_q),
    .vector_load_q (vector_load),
    .gate_q        (white_gate),
    .first_pulse_q (white_first_pulse),
    .last_pulse_q  (white_last_pulse),
    .interval_q    (white_interval),
    .bank_q        (white_bank)
  );

  // PREVIOUS PULSE
  logic [K-1:0][15:0] previous_i;
  logic [K-1:0][15:0] previous_q;

  spp_prev_buffer #(.K(K)) u_prev_buffer (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .column_last (column_last),
    .gate        (aligned_gate),
    .white_i     (white_i),
    .white_q     (white_q),
    .previous_i  (previous_i),
    .previous_q  (previous_q)
  );

  // LAG PRODUCTS
  logic [3:0]             lookup;
  logic [8:0]             lag_gate;
  logic                   lag_first_pulse;
  logic                   lag_last_pulse;
  logic                   lag_interval;
  logic                   lag_bank;
  logic [24+$clog2(K)-1:0] partial_re;
  logic [24+$clog2(K)-1:0] partial_im;
  logic [24+$clog2(K)-1:0] partial_power;
  logic [23:0]            round_re;
  logic [23:0]            round_im;
  logic [23:0]            round_power;

  spp_lag #(.K(K)) u_lag (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .white_i         (white_i),
    .white_q         (white_q),
    .vector_load     (vector_load),
    .gate            (white_gate),
    .first_pulse     (white_first_pulse),
    .last_pulse      (white_last_pulse),
    .interval        (white_interval),
    .bank            (white_bank),
    .previous_i      (previous_i),
    .previous_q      (previous_q),
    .lookup_q        (lookup),
    .gate_q          (lag_gate),
    .first_pulse_q   (lag_first_pulse),
    .last_pulse_q    (lag_last_pulse),
    .interval_q      (lag_interval),
    .bank_q          (lag_bank),
    .partial_re_q    (partial_re),
    .partial_im_q    (partial_im),
    .partial_power_q (partial_power),
    .round_re_q      (round_re),
    .round_im_q      (round_im),
    .round_power_q   (round_power)
  );

  // ACCUMULATORS
  logic        acc_valid;
  logic        acc_bank;
  logic [31:0] acc_power;
  logic [31:0] acc_short_re;
  logic [31:0] acc_short_im;
  logic [31:0] acc_long_re;
  logic [31:0] acc_long_im;

  spp_accum #(.K(K)) u_accum (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .lookup        (lookup),
    .gate          (lag_gate),
    .first_pulse   (lag_first_pulse),
    .last_pulse    (lag_last_pulse),
    .interval      (lag_interval),
    .bank          (lag_bank),
    .partial_re    (partial_re),
    .partial_im    (partial_im),
    .partial_power (partial_power),
    .round_re      (round_re),
    .round_im      (round_im),
    .round_power   (round_power),
    .acc_valid     (acc_valid),
    .acc_bank      (acc_bank),
    .acc_power     (acc_power),
    .acc_short_re  (acc_short_re),
    .acc_short_im  (acc_short_im),
    .acc_long_re   (acc_long_re),
    .acc_long_im   (acc_long_im)
  );

  // MOMENTS
  spp_moment #(.K(K)) u_moment (
    .clk                  (clk),
    .rst_n                (rst_sync_n),
    .scan_en              (scan_en),
    .acc_valid            (acc_valid),
    .acc_bank             (acc_bank),
    .acc_power            (acc_power),
    .acc_short_re         (acc_short_re),
    .acc_short_im         (acc_short_im),
    .acc_long_re          (acc_long_re),
    .acc_long_im          (acc_long_im),
    .bank_vel_scale_short (bank_vel_scale_short),
    .bank_vel_scale_long  (bank_vel_scale_long),
    .bank_weight_short    (bank_weight_short),
    .bank_weight_long     (bank_weight_long),
    .bank_lag_shift       (bank_lag_shift),
    .mom_valid            (mom_valid),
    .mom_power            (mom_power),
    .mom_velocity         (mom_velocity),
    .mom_lag_short        (mom_lag_short),
    .mom_lag_long         (mom_lag_long)
  );

endmodule
