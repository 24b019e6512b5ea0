--- a/rtl/spp_regs.sv
+++ b/rtl/spp_regs.sv
@@ -63,10 +63,10 @@
   );
 
   // RESERVED STATUS BITS
-  logic [5:0] status_reserved;   // STATUS bits 15:10
+  logic [4:0] status_reserved;   // STATUS bits 15:11
 
   spp_reserved_bits #(
-    .WIDTH (6)
+    .WIDTH (5)
   ) u_status_reserved (
     .bits (status_reserved)
   );
@@ -97,6 +97,18 @@
   assign request_size = held_valid_q ? held_size_q : hsize;
   assign request_word = request_address[11:2];
 
+  // ERROR SUMMARY
+  // ANY_ERR holds every PULSE_ERR or DWELL_ERR level seen since hresetn, also after the compute side has cleared it.
+  logic any_error_q;
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      any_error_q <= 1'b0;
+    end else begin
+      any_error_q <= any_error_q | status_pulse_err | status_dwell_err;
+    end
+  end
+
   // ADDRESS DECODE AND READ DATA
   logic        mapped;
   logic        writable;
@@ -112,7 +124,7 @@
       end
       ADDR_STATUS[11:2]: begin
         writable = 1'b0;
-        read_data = {16'b0, status_reserved, status_dwell_err, status_pulse_err, 6'b0, status_bank, pending};
+        read_data = {16'b0, status_reserved, any_error_q, status_dwell_err, status_pulse_err, 6'b0, status_bank, pending};
       end
       ADDR_ID[11:2]: begin
         writable = 1'b0;
--- a/rtl/spp_revision.sv
+++ b/rtl/spp_revision.sv
@@ -3,9 +3,9 @@
   output logic [7:0] revision
 );
 
-  // REVISION 1
-  sg13g2_tiehi u_bit_0 (.L_HI(revision[0]));
-  sg13g2_tielo u_bit_1 (.L_LO(revision[1]));
+  // REVISION 2
+  sg13g2_tielo u_bit_0 (.L_LO(revision[0]));
+  sg13g2_tiehi u_bit_1 (.L_HI(revision[1]));
   sg13g2_tielo u_bit_2 (.L_LO(revision[2]));
   sg13g2_tielo u_bit_3 (.L_LO(revision[3]));
   sg13g2_tielo u_bit_4 (.L_LO(revision[4]));
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -92,8 +92,9 @@
 Address    Name              Access  Reset         Fields
 =========  ================  ======  ============  ============================================================
 0x000      CTRL              W       0             bit 0 APPLY: 1 starts a configuration transfer; reads as 0
-0x004      STATUS            R       see below     bit 0 PENDING, bit 1 BANK, bit 8 PULSE_ERR, bit 9 DWELL_ERR
-0x008      ID                R       0x5350_01KK   bits 7:0 K, bits 15:8 revision 1, bits 31:16 0x5350
+0x004      STATUS            R       see below     bit 0 PENDING, bit 1 BANK, bit 8 PULSE_ERR, bit 9 DWELL_ERR,
+                                                   bit 10 ANY_ERR
+0x008      ID                R       0x5350_02KK   bits 7:0 K, bits 15:8 revision 2, bits 31:16 0x5350
 0x010      GATES             RW      511           bits 8:0 gates per pulse minus 1 (G = 1 to 512)
 0x014      DWELL             RW      63            bits 5:0 pulses per dwell minus 1 (N = 1 to 64)
 0x018      VEL_SCALE_SHORT   RW      0x8000        bits 15:0 velocity LSBs per turn of the short-interval phase
@@ -114,10 +115,13 @@
   bank remains in the pipeline. It reads 1 while the compute side is in reset, and for the first cycles after `hresetn`.
 * BANK is the shadow bank used by the newest dwell (0 after `rst_n`).
 * PULSE_ERR and DWELL_ERR report malformed pulses and dwells since the compute side last took a configuration or was reset.
-* Bits 15:10 are reserved and read 0, like the other bits that the table does not name.
-
-All STATUS bits come from the `clk` domain through two-flop synchronizers, so they follow the compute side by two or three
-`hclk` cycles.
+* ANY_ERR is set at the first rising edge of `hclk` at which PULSE_ERR or DWELL_ERR reads 1, and stays set when they
+  clear or change. Only `hresetn` clears it, asynchronously, and it reads 0 in the first cycle after `hresetn` rises.
+* Bits 15:11 are reserved and read 0, like the other bits that the table does not name.
+
+PENDING, BANK, PULSE_ERR and DWELL_ERR come from the `clk` domain through two-flop synchronizers, so they follow the
+compute side by two or three `hclk` cycles. ANY_ERR is held in the `hclk` domain and follows the error bits by one more
+cycle, so a read that first shows PULSE_ERR or DWELL_ERR at 1 can still show ANY_ERR at 0.
 
 Where requests meet
 -------------------
@@ -135,6 +139,8 @@
 `hresetn` while an apply is pending                            the registers reset, the snapshot is still used at the next
                                                                dwell, PENDING stays set until the compute side is idle
 transfer in the first cycle after `hresetn` rises              taken normally
+`hresetn` while PULSE_ERR or DWELL_ERR is set on the compute   ANY_ERR reads 0 after the reset and is set again once the
+side                                                           synchronized error bit reads 1
 samples while `rst_n` is low or before the next pulse start    dropped
 `rst_n` while gates are in flight                              those gates give no moments
 dwell end and APPLY in the same cycle                          order free: the new bank is used from the next dwell that
--- a/tb/arcus_spp_tb.sv
+++ b/tb/arcus_spp_tb.sv
@@ -25,6 +25,10 @@
 
   localparam bit [31:0] PENDING = 32'h0000_0001;
   localparam bit [31:0] BANK = 32'h0000_0002;
+  localparam bit [31:0] PULSE_ERR = 32'h0000_0100;
+  localparam bit [31:0] DWELL_ERR = 32'h0000_0200;
+  localparam bit [31:0] ANY_ERR = 32'h0000_0400;
+  localparam bit [31:0] ERROR_BITS = PULSE_ERR | DWELL_ERR | ANY_ERR;
   localparam bit [31:0] ALL = 32'hFFFF_FFFF;
 
   // EVENT CODES
@@ -378,6 +382,20 @@
     end
   endtask
 
+  // One gate of a pulse that does not end its dwell. The next pulse start then finds fewer than G gates and sets
+  // PULSE_ERR, while the dwell stays open, so DWELL_ERR is not set.
+  task automatic short_pulse();
+    for (int s = 0; s < oversample; s++) begin
+      next_cycle();
+      smp_valid = 1;
+      smp_i = 16'($urandom);
+      smp_q = 16'($urandom);
+      smp_pulse_start = s == 0;
+      smp_interval = 1'($urandom);
+      smp_dwell_end = 0;
+    end
+  endtask
+
   // AHB HELPERS
   task automatic read_register(bit [11:0] addr, output bit [31:0] value, output bit error);
     int id;
@@ -404,6 +422,23 @@
     end
   endtask
 
+  task automatic wait_for_status(bit [31:0] bits, string why, real limit_ns);
+    realtime   start;
+    bit [31:0] value;
+    bit        error;
+    start = $realtime;
+    forever begin
+      read_register(STATUS, value, error);
+      if (!error && (value & bits) == bits)
+        break;
+      if ($realtime - start > limit_ns) begin
+        complain($sformatf("STATUS reads 0x%08h, still without 0x%08h %0.0f ns after %s", value, bits, limit_ns, why));
+        break;
+      end
+      repeat (4) @(posedge hclk);
+    end
+  endtask
+
   task automatic wait_ahb();
     while (!master.idle())
       @(posedge hclk);
@@ -434,8 +469,8 @@
     master.wait_done(id);
     id_value = master.read_data[id];
     oversample = id_value[7:0];
-    if (master.got_error[id] || master.aborted[id] || id_value[31:8] != 24'h5350_01 || oversample < 3 || oversample > 6) begin
-      complain($sformatf("ID reads 0x%08h, expected 0x535001 and K from 3 to 6", id_value));
+    if (master.got_error[id] || master.aborted[id] || id_value[31:8] != 24'h5350_02 || oversample < 3 || oversample > 6) begin
+      complain($sformatf("ID reads 0x%08h, expected 0x535002 and K from 3 to 6", id_value));
       oversample = 4;
     end
     monitor.latency = 24 + oversample;
@@ -639,6 +674,71 @@
     wait_for_idle("rst_n in mid-traffic", 20000.0);
     void'(master.read(STATUS, 0, PENDING | BANK, 0, -1, "STATUS after rst_n"));
     wait_ahb();
+
+    error_summary_checks();
+  endtask
+
+  // ERROR SUMMARY
+  // Each error bit sets ANY_ERR on its own. The compute reset clears the error bits but not ANY_ERR, which only hresetn
+  // clears.
+  task automatic error_summary_checks();
+    phase = "ANY_ERR after both resets";
+    compute_reset_start(RST_MIN_NS, 1);
+    wait_released();
+    fabric_reset_start(HRESET_MIN_NS);
+    void'(master.read(STATUS, 0, ANY_ERR, 0, 0, "ANY_ERR in the first cycle after hresetn"));
+    wait_released();
+    wait_ahb();
+    repeat (4) @(posedge hclk);
+    void'(master.read(STATUS, 0, ERROR_BITS, 0, -1, "STATUS without an error since both resets"));
+    wait_ahb();
+
+    phase = "ANY_ERR from PULSE_ERR";
+    gap(RESTART_CYCLES);
+    short_pulse();
+    short_pulse();
+    gap(4);
+    wait_for_status(PULSE_ERR, "two short pulses", 5000.0);
+    void'(master.read(STATUS, PULSE_ERR | ANY_ERR, ERROR_BITS, 0, -1, "ANY_ERR after PULSE_ERR"));
+    wait_ahb();
+
+    phase = "ANY_ERR after rst_n clears PULSE_ERR";
+    compute_reset_start(RST_MIN_NS, 1);
+    wait_released();
+    repeat (4) @(posedge hclk);
+    void'(master.read(STATUS, ANY_ERR, ERROR_BITS, 0, -1, "ANY_ERR once PULSE_ERR has cleared"));
+    wait_ahb();
+
+    phase = "ANY_ERR while DWELL_ERR sets";
+    gap(RESTART_CYCLES);
+    one_gate_dwell(1, 1);
+    gap(monitor.latency + 4);
+    wait_for_status(DWELL_ERR, "a one-pulse dwell", 5000.0);
+    void'(master.read(STATUS, DWELL_ERR | ANY_ERR, ERROR_BITS, 0, -1, "ANY_ERR with DWELL_ERR in place of PULSE_ERR"));
+    wait_ahb();
+
+    phase = "ANY_ERR from DWELL_ERR";
+    fabric_reset_start(HRESET_MIN_NS);
+    void'(master.read(STATUS, 0, ANY_ERR, 0, 0, "ANY_ERR in the first cycle after hresetn with DWELL_ERR set"));
+    wait_released();
+    wait_ahb();
+    wait_for_status(DWELL_ERR | ANY_ERR, "hresetn with DWELL_ERR set", 5000.0);
+    void'(master.read(STATUS, DWELL_ERR | ANY_ERR, ERROR_BITS, 0, -1, "ANY_ERR set again by DWELL_ERR alone"));
+    wait_ahb();
+
+    phase = "ANY_ERR cleared by hresetn";
+    compute_reset_start(RST_MIN_NS, 1);
+    wait_released();
+    repeat (4) @(posedge hclk);
+    void'(master.read(STATUS, ANY_ERR, ERROR_BITS, 0, -1, "ANY_ERR once DWELL_ERR has cleared"));
+    wait_ahb();
+    fabric_reset_start(HRESET_MIN_NS);
+    void'(master.read(STATUS, 0, ANY_ERR, 0, 0, "ANY_ERR in the first cycle after hresetn"));
+    wait_released();
+    wait_ahb();
+    repeat (4) @(posedge hclk);
+    void'(master.read(STATUS, 0, ERROR_BITS, 0, -1, "STATUS without an error since hresetn"));
+    wait_ahb();
   endtask
 
   // RESET SWEEP
