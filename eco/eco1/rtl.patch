diff --git a/rtl/aoa.sv b/rtl/aoa.sv
index c3df550..3765f68 100644
--- a/rtl/aoa.sv
+++ b/rtl/aoa.sv
@@ -242,6 +242,7 @@ module aoa
     .dsc_long         (dsc_long),
     .dsc_pos_expected (dsc_pos_expected),
     .dsc_bits         (dsc_bits),
+    .dsc_reserved     (dsc_reserved),
     .rd_en            (rd_en),
     .rd_row           (rd_row),
     .rd_rot           (rd_rot),
diff --git a/rtl/descriptor_queue.sv b/rtl/descriptor_queue.sv
index c34f94a..cfb2d75 100644
--- a/rtl/descriptor_queue.sv
+++ b/rtl/descriptor_queue.sv
@@ -1,7 +1,8 @@
 // Four-entry descriptor queue with the age count. Each entry keeps the
 // saturated dsc_age and its own saturating count of strobes, and the two are
 // added only at the head, so no adder sits on the dsc_age input path. An entry
-// stays until the sequencer releases it, because the bits are read in place.
+// stays until the sequencer releases it, because the bits and the pulse window
+// are read in place.
 module descriptor_queue
   import aoa_pkg::*;
 (
@@ -16,11 +17,13 @@ module descriptor_queue
   input  logic         dsc_long,
   input  logic         dsc_pos_expected,
   input  logic [111:0] dsc_bits,
+  input  logic [15:0]  dsc_reserved,
   output logic         head_valid,
   output logic [7:0]   head_tag,
   output logic         head_long,
   output logic         head_pos_expected,
   output logic [11:0]  head_age,
+  output logic [14:0]  head_window,
   input  logic [6:0]   bit_index,
   output logic         head_bit,
   input  logic         release_head
@@ -108,6 +111,7 @@ module descriptor_queue
   logic [111:0] entry_bits [DEPTH];
   logic [11:0]  entry_age [DEPTH];
   logic [11:0]  entry_wait [DEPTH];
+  logic [14:0]  entry_window [DEPTH];
 
   for (genvar i = 0; i < DEPTH; i++) begin : g_entry
     logic         write;
@@ -117,6 +121,7 @@ module descriptor_queue
     logic         pos_expected;
     logic [111:0] bits;
     logic [11:0]  age;
+    logic [14:0]  window;
 
     assign write = accept && write_pointer == 2'(i);
 
@@ -133,6 +138,7 @@ module descriptor_queue
       pos_expected <= dsc_pos_expected;
       bits <= dsc_bits;
       age <= (dsc_age[15:12] != 4'd0) ? AGE_LIMIT : dsc_age[11:0];
+      window <= {dsc_reserved[15], dsc_reserved[13:0]};
     end
 
     assign entry_tag[i] = tag;
@@ -140,6 +146,7 @@ module descriptor_queue
     assign entry_pos_expected[i] = pos_expected;
     assign entry_bits[i] = bits;
     assign entry_age[i] = age;
+    assign entry_window[i] = window;
 
     // The count runs in every entry and restarts on a write, so it needs no reset.
     always_ff @(posedge clk) begin
@@ -158,6 +165,7 @@ module descriptor_queue
   assign head_tag = entry_tag[read_pointer];
   assign head_long = entry_long[read_pointer];
   assign head_pos_expected = entry_pos_expected[read_pointer];
+  assign head_window = entry_window[read_pointer];
   assign head_bits = {16'd0, entry_bits[read_pointer]};
   assign head_bit = head_bits[bit_index];
   assign age_sum = {1'b0, entry_age[read_pointer]} + {1'b0, entry_wait[read_pointer]} + 13'(strobe);
diff --git a/rtl/pulse_sequencer.sv b/rtl/pulse_sequencer.sv
index 5d634f0..0015ab1 100644
--- a/rtl/pulse_sequencer.sv
+++ b/rtl/pulse_sequencer.sv
@@ -3,8 +3,9 @@
 // which is checked against the ring limits (overrun) and split into a window
 // row and rotation; each later pulse moves the window by a small word step
 // from the decoded bits. Every read is followed, RING_LAT + PAIR_LAT cycles
-// later, by its pulse token for screening. No reply is started while the last
-// one waits for rep_taken.
+// later, by its pulse token for screening; the token's allow bit is low for a
+// pulse inside the descriptor's pulse window. No reply is started while the
+// last one waits for rep_taken.
 module pulse_sequencer
   import aoa_pkg::*;
 (
@@ -21,6 +22,7 @@ module pulse_sequencer
   input  logic         dsc_long,
   input  logic         dsc_pos_expected,
   input  logic [111:0] dsc_bits,
+  input  logic [15:0]  dsc_reserved,
   output logic         rd_en,
   output logic [23:0]  rd_row,
   output logic [1:0]   rd_rot,
@@ -57,6 +59,7 @@ module pulse_sequencer
   logic        head_long;
   logic        head_pos_expected;
   logic [11:0] head_age;
+  logic [14:0] head_window;
   logic [6:0]  bit_index;
   logic        head_bit;
   logic        release_head;
@@ -73,11 +76,13 @@ module pulse_sequencer
     .dsc_long          (dsc_long),
     .dsc_pos_expected  (dsc_pos_expected),
     .dsc_bits          (dsc_bits),
+    .dsc_reserved      (dsc_reserved),
     .head_valid        (head_valid),
     .head_tag          (head_tag),
     .head_long         (head_long),
     .head_pos_expected (head_pos_expected),
     .head_age          (head_age),
+    .head_window       (head_window),
     .bit_index         (bit_index),
     .head_bit          (head_bit),
     .release_head      (release_head)
@@ -267,8 +272,17 @@ module pulse_sequencer
     end
   end
 
+  // pulse window of the head descriptor, bounds inclusive
+  logic [6:0] window_first;
+  logic [6:0] window_last;
+  logic       window_valid;
+  logic       pulse_blocked;
+
+  assign {window_valid, window_last, window_first} = head_window;
+  assign pulse_blocked = window_valid && pulse >= window_first && pulse <= window_last;
+
   // pulse tokens, delayed to meet the pair sums
-  logic [3:0] token [TOKEN_LAT + 1];
+  logic [4:0] token [TOKEN_LAT + 1];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -276,15 +290,14 @@ module pulse_sequencer
         token[i] <= '0;
       end
     end else begin
-      token[0] <= {issue, issue && pulse == 7'd0, issue && pulse == last_pulse, issue && pulse < 7'd4};
+      token[0] <= {!pulse_blocked, issue, issue && pulse == 7'd0, issue && pulse == last_pulse, issue && pulse < 7'd4};
       for (int i = 1; i <= TOKEN_LAT; i++) begin
         token[i] <= token[i - 1];
       end
     end
   end
 
-  assign {pt_valid, pt_first, pt_last, pt_pre} = token[TOKEN_LAT];
-  assign pt_allow = 1'b1;
+  assign {pt_allow, pt_valid, pt_first, pt_last, pt_pre} = token[TOKEN_LAT];
 
   // reply fields for the solver
   always_ff @(posedge clk or negedge rst_n) begin
