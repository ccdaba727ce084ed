--- a/rsu_digit.sv
+++ b/rsu_digit.sv
@@ -12,6 +12,7 @@
   // PASS SELECTION
   input  logic [1:0]   digit_current,
   input  logic [1:0]   digit_next,
+  input  logic         segment_signed, // invert key bit 31
   input  logic         pass_scatter,
   input  logic         pass_hist,
   input  logic         pass_half,
@@ -25,6 +26,7 @@
   output logic [3:0]   bc_half
 );
 
+  logic [127:0] keys;
   logic [7:0] key_current [4];
   logic [7:0] key_next [4];
   logic [1:0] rank_in [4];
@@ -38,10 +40,18 @@
   logic       stage_clk;
 
   // DIGIT SELECT
+  // Inverting the sign bit orders two's-complement keys as unsigned ones.
   always_comb begin
+    keys = beat_keys;
     for (int l = 0; l < 4; l++) begin
-      key_current[l] = beat_keys[32 * l + 8 * digit_current +: 8];
-      key_next[l] = beat_keys[32 * l + 8 * digit_next +: 8];
+      keys[32 * l + 31] = beat_keys[32 * l + 31] ^ segment_signed;
+    end
+  end
+
+  always_comb begin
+    for (int l = 0; l < 4; l++) begin
+      key_current[l] = keys[32 * l + 8 * digit_current +: 8];
+      key_next[l] = keys[32 * l + 8 * digit_next +: 8];
     end
   end
 
--- a/rsu_regport.sv
+++ b/rsu_regport.sv
@@ -18,6 +18,7 @@
   input  logic        reset_core,
   input  logic        scan_en,
   output logic        control_hold,
+  output logic        control_signed,
   output logic        desc_push,
   output logic [15:0] desc_src,
   output logic [15:0] desc_dst,
@@ -225,6 +226,7 @@
   always_ff @(posedge clk) begin
     if (reset_core) begin
       control_hold <= 1'b0;
+      control_signed <= 1'b0;
       desc_push    <= 1'b0;
       error_clear  <= 6'b0;
     end else begin
@@ -232,6 +234,7 @@
       error_clear <= {6{write_error}} & request_wdata[5:0];
       if (write_control) begin
         control_hold <= request_wdata[1];
+        control_signed <= request_wdata[0];
       end
     end
   end
@@ -298,7 +301,7 @@
     case (request_addr)
       ADDR_STATUS:     read_value = {done_count, last_tag, 1'b0, queued, 3'b000, busy};
       ADDR_ERROR:      read_value = {26'b0, error_bits};
-      ADDR_CONTROL:    read_value = {30'b0, control_hold, 1'b0};
+      ADDR_CONTROL:    read_value = {30'b0, control_hold, control_signed};
       ADDR_DESC_SRC:   read_value = {16'b0, desc_src};
       ADDR_DESC_DST:   read_value = {16'b0, desc_dst};
       ADDR_DESC_COUNT: read_value = {16'b0, desc_count};
--- a/rsu_sequencer.sv
+++ b/rsu_sequencer.sv
@@ -12,6 +12,7 @@
   input  logic [7:0]  head_tag,
   output logic        pop,
   input  logic        control_hold,
+  input  logic        control_signed,
 
   // STATUS
   output logic        busy,
@@ -35,6 +36,7 @@
   output logic        pass_half,
   output logic [1:0]  digit_current,
   output logic [1:0]  digit_next,
+  output logic        segment_signed,
 
   // SLICES
   output logic        ctl_clear,
@@ -151,6 +153,15 @@
     end
   end
 
+  // CONTROL.SIGNED is taken at the start, so a write applies to the next segment.
+  always_ff @(posedge clk) begin
+    if (reset_core) begin
+      segment_signed <= 1'b0;
+    end else if (start) begin
+      segment_signed <= control_signed;
+    end
+  end
+
   // PASS CONTROL
   always_ff @(posedge clk) begin
     if (reset_core) begin
--- a/rsu_top.sv
+++ b/rsu_top.sv
@@ -93,6 +93,7 @@
 
   // REGISTER PORT
   logic        control_hold;
+  logic        control_signed;
   logic        desc_push;
   logic [15:0] desc_src;
   logic [15:0] desc_dst;
@@ -121,6 +122,7 @@
     .reset_core     (reset_core),
     .scan_en        (scan_en),
     .control_hold   (control_hold),
+    .control_signed (control_signed),
     .desc_push      (desc_push),
     .desc_src       (desc_src),
     .desc_dst       (desc_dst),
@@ -175,6 +177,7 @@
   logic        pass_half;
   logic [1:0]  digit_current;
   logic [1:0]  digit_next;
+  logic        segment_signed;
   logic        ctl_clear;
   logic        ctl_scan;
   logic        ctl_half;
@@ -204,6 +207,7 @@
     .head_tag      (head_tag),
     .pop           (pop),
     .control_hold  (control_hold),
+    .control_signed (control_signed),
     .busy          (busy),
     .last_tag      (last_tag),
     .done_count    (done_count),
@@ -221,6 +225,7 @@
     .pass_half     (pass_half),
     .digit_current (digit_current),
     .digit_next    (digit_next),
+    .segment_signed (segment_signed),
     .ctl_clear     (ctl_clear),
     .ctl_scan      (ctl_scan),
     .ctl_half      (ctl_half),
@@ -284,6 +289,7 @@
     .beat_lanes    (beat_lanes),
     .digit_current (digit_current),
     .digit_next    (digit_next),
+    .segment_signed (segment_signed),
     .pass_scatter  (pass_scatter),
     .pass_hist     (pass_hist),
     .pass_half     (pass_half),
