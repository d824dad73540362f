diff --git a/rtl/aoa.sv b/rtl/aoa.sv
index 3765f68..2533a83 100644
--- a/rtl/aoa.sv
+++ b/rtl/aoa.sv
@@ -113,6 +113,7 @@ module aoa
   logic [23:0]  cfg_timeout;
   logic [15:0]  cfg_window;
   logic [15:0]  cfg_tight_window;
+  logic [5:0]   cfg_element_disable;
   logic [71:0]  cfg_sc_pos;
   logic [143:0] cfg_attitude;
 
@@ -175,6 +176,7 @@ module aoa
     .cfg_tight_window (cfg_tight_window),
     .cfg_sc_pos       (cfg_sc_pos),
     .cfg_attitude     (cfg_attitude),
+    .cfg_element_disable (cfg_element_disable),
     .cal_offset       (cal_offset),
     .cal_wr_valid     (cal_wr_valid),
     .cal_wr_index     (cal_wr_index),
@@ -380,6 +382,7 @@ module aoa
     .cfg_ref_mask     (cfg_ref_mask),
     .cfg_cal_gain     (cfg_cal_gain),
     .cfg_elem_pos     (cfg_elem_pos),
+    .cfg_element_disable (cfg_element_disable),
     .rep_valid        (rep_valid),
     .rep_tag          (rep_tag),
     .rep_pos_expected (rep_pos_expected),
diff --git a/rtl/regs.sv b/rtl/regs.sv
index 9576b03..fcb4da1 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -30,6 +30,7 @@ module regs (
   output logic [15:0]  cfg_tight_window,
   output logic [71:0]  cfg_sc_pos,
   output logic [143:0] cfg_attitude,
+  output logic [5:0]   cfg_element_disable,
 
   // calibration offsets, owned by the solver
   input  logic [239:0] cal_offset,
@@ -50,6 +51,7 @@ module regs (
   localparam logic [9:0] WORD_COMMIT = 10'h002;
   localparam logic [9:0] WORD_IRQ_STATUS = 10'h003;
   localparam logic [9:0] WORD_IRQ_ENABLE = 10'h004;
+  localparam logic [9:0] WORD_ELEMENT_DISABLE = 10'h005;
   localparam logic [9:0] WORD_CAL_OFFSET = 10'h028;
   localparam logic [9:0] WORD_COUNTER = 10'h038;
 
@@ -184,6 +186,15 @@ module regs (
     end
   end
 
+  // element disable, not shadowed
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cfg_element_disable <= '0;
+    end else if (write && reg_addr == WORD_ELEMENT_DISABLE) begin
+      cfg_element_disable <= reg_wdata[5:0];
+    end
+  end
+
   // event counters, REPORT_COUNT first
   logic [NUM_COUNTER-1:0] counter_event;
   logic [31:0]            counter [NUM_COUNTER];
@@ -270,6 +281,9 @@ module regs (
     if (reg_addr == WORD_IRQ_ENABLE) begin
       read_value |= 32'(irq_enable);
     end
+    if (reg_addr == WORD_ELEMENT_DISABLE) begin
+      read_value |= 32'(cfg_element_disable);
+    end
     for (int i = 0; i < NUM_SHADOW; i++) begin
       if (reg_addr == SHADOW_WORD[i]) begin
         read_value |= shadow_word[i];
diff --git a/rtl/solver.sv b/rtl/solver.sv
index d6c7a64..15170e3 100644
--- a/rtl/solver.sv
+++ b/rtl/solver.sv
@@ -16,6 +16,7 @@ module solver
   input  logic [14:0]  cfg_ref_mask,
   input  logic [3:0]   cfg_cal_gain,
   input  logic [191:0] cfg_elem_pos,
+  input  logic [5:0]   cfg_element_disable,
 
   // reply from the sequencer and screening
   input  logic         rep_valid,
@@ -150,6 +151,17 @@ module solver
     assign weight[b] = buf_n[COUNT_W*b +: COUNT_W] != '0 && buf_n[COUNT_W*b +: COUNT_W] >= cfg_n_min;
   end
 
+  // A disabled element takes its five baselines out of the solves and the
+  // calibration update. The mask is read in the cycle that stores the weights.
+  logic [14:0] base_enable;
+
+  for (genvar a = 0; a < NUM_ELEM; a++) begin : g_enable_a
+    for (genvar c = a + 1; c < NUM_ELEM; c++) begin : g_enable_c
+      localparam int BASE = a * (2 * NUM_ELEM - a - 1) / 2 + (c - a - 1);
+      assign base_enable[BASE] = !cfg_element_disable[a] && !cfg_element_disable[c];
+    end
+  end
+
   // Vectors indexed by a 4-bit baseline number get a zero sixteenth entry, so
   // that no select can pass the end of its vector.
   logic [16*S_W-1:0] sums_padded;
@@ -368,7 +380,7 @@ module solver
     .phase_odd    (engine_phase[1]),
     .weight_write (loaded),
     .weight_slot  (cur_slot),
-    .weight_in    (buf_overrun ? 15'd0 : weight),
+    .weight_in    (buf_overrun ? 15'd0 : weight & base_enable),
     .phase_read_slot  (read_slot),
     .phase_read_base  (read_base),
     .weight_read_slot (weight_slot),
@@ -1252,7 +1264,7 @@ module solver
 
   always_ff @(posedge clk) begin
     if (loaded) begin
-      result_degraded <= !buf_overrun && weight != 15'h7FFF;
+      result_degraded <= !buf_overrun && (weight & base_enable) != 15'h7FFF;
     end
   end
 
