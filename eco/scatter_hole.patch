--- a/rsu_stage_fifo.sv
+++ b/rsu_stage_fifo.sv
@@ -18,7 +18,7 @@
   input  logic [255:0] slice_addr,
 
   // SCATTER PORT
-  output logic         sc_valid,
+  output logic         port_valid,
   input  logic         sc_ready,
   output logic [63:0]  sc_addr,
   output logic [255:0] sc_data,
@@ -66,7 +66,14 @@
   logic [1:0]  count_on_advance;
   logic [1:0]  count_on_hold;
 
+  // SCATTER HOLE
+  logic [3:0]  run_count;                // accepted beats since the last hole, mod 16
+  logic        at_last;                  // run_count is 15
+  logic        hole;
+  logic        hold;
+
   // OUTPUT REGISTER
+  logic        sc_valid;
   logic        offer;                    // copy of sc_valid for the logic, so the port flop drives the pin alone
   logic        advance;
   logic        source_valid;
@@ -225,6 +232,24 @@
   assign prefetch_used = prefetch_count != 2'd0;
   assign source_valid = prefetch_used | read_pending;
 
+  // SCATTER HOLE
+  // The hole follows the 16th acceptance, which beat_accepted shows one cycle
+  // late, so it is decided from flops alone. at_last keeps the count's decode
+  // off the path to the pin. hold keeps everything that advance would move, as
+  // if sc_ready were low, without touching sc_ready's gates.
+  always_ff @(posedge clk) begin
+    if (reset_core) begin
+      run_count <= '0;
+      at_last <= 1'b0;
+    end else if (beat_accepted) begin
+      run_count <= run_count + 4'd1;
+      at_last <= run_count == 4'd14;
+    end
+  end
+
+  assign hole = beat_accepted & at_last;
+  assign hold = hole & offer & ~reset_port;
+
   // PREFETCH BUFFER
   // The read data is written into the free slot after the head whether or
   // not the output register takes it directly, so the slot enables do not
@@ -238,8 +263,8 @@
       prefetch_count <= '0;
       prefetch_head <= 1'b0;
     end else if (advance) begin
-      prefetch_count <= count_on_advance;
-      prefetch_head <= prefetch_head ^ prefetch_used;
+      prefetch_count <= hold ? count_on_hold : count_on_advance;
+      prefetch_head <= prefetch_head ^ (prefetch_used & ~hold);
     end else begin
       prefetch_count <= count_on_hold;
     end
@@ -253,7 +278,7 @@
   // OUTPUT REGISTER
   // The register loads straight from the SRAM read data when the prefetch
   // buffer is empty, so the port gives a beat every cycle at full rate.
-  assign enable_on_ready = source_valid || reset_core;
+  assign enable_on_ready = (source_valid && !hold) || reset_core;
   assign enable_on_idle = (!offer && source_valid) || reset_core;
   assign output_enable = (sc_ready && enable_on_ready) || enable_on_idle;
 
@@ -328,17 +353,19 @@
     assign sc_strb[lane] = output_strobe;
   end
 
-  // sc_valid drives the pin alone, so that a gate can later be put after it.
+  // sc_valid drives the pin alone but for the hole's gate.
   always_ff @(posedge clk) begin
     if (reset_port) begin
       sc_valid <= 1'b0;
       offer <= 1'b0;
-    end else if (advance) begin
-      sc_valid <= source_valid;
-      offer <= source_valid;
+    end else if (advance || hold) begin
+      sc_valid <= source_valid | hold;
+      offer <= source_valid | hold;
     end
   end
 
+  assign port_valid = sc_valid & ~hole;
+
   // STATUS
   // With every entry free no read can be issued or pending.
   assign idle_next = free_count == 7'd64 && !alloc_valid;
@@ -348,8 +375,8 @@
       beat_accepted <= 1'b0;
       empty <= 1'b1;
     end else begin
-      beat_accepted <= offer & sc_ready;
-      empty <= advance & idle_next & ~source_valid;
+      beat_accepted <= offer & ~hole & sc_ready;
+      empty <= advance & idle_next & ~source_valid & ~hold;
     end
   end
 
--- a/rsu_top.sv
+++ b/rsu_top.sv
@@ -414,7 +414,7 @@
     .room          (room),
     .slice_own     (slice_own),
     .slice_addr    (slice_addr),
-    .sc_valid      (sc_valid),
+    .port_valid    (sc_valid),
     .sc_ready      (sc_ready),
     .sc_addr       (sc_addr),
     .sc_data       (sc_data),
