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
@@ -66,9 +66,17 @@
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
+  logic        grant;
   logic        source_valid;
   logic        enable_on_ready;
   logic        enable_on_idle;
@@ -219,11 +227,32 @@
     end
   end
 
+  // SCATTER HOLE
+  // The hole follows the 16th acceptance, which beat_accepted shows one cycle
+  // late, so it is decided from flops alone, and at_last keeps the count's
+  // decode off the path to the pin. In the hole, with a beat offered, hold
+  // does what sc_ready low would do: it masks advance and the output gates'
+  // enable, and the acceptance is not counted. It joins after sc_ready's own
+  // gates, from flops, so sc_ready's path gains no gate ahead of them.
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
+  assign hold = hole & offer;
+
   // GRANT
   // sc_ready comes late in the cycle. It reaches only advance, which selects
   // between next states prepared from registered state and enables the
   // output register's clock gates.
-  assign advance = sc_ready | ~offer;
+  assign grant = sc_ready | ~offer;
+  assign advance = grant & ~hold;
   assign prefetch_used = prefetch_count != 2'd0;
   assign source_valid = prefetch_used | read_pending;
 
@@ -257,7 +286,7 @@
   // buffer is empty, so the port gives a beat every cycle at full rate.
   assign enable_on_ready = source_valid || reset_core;
   assign enable_on_idle = (!offer && source_valid) || reset_core;
-  assign output_enable = (sc_ready && enable_on_ready) || enable_on_idle;
+  assign output_enable = ((sc_ready && enable_on_ready) || enable_on_idle) && !hold;
 
   // Each lane keeps data, address and strobe together (bits 63:0, 79:64, 80),
   // in the two prefetch slots and the output register, each behind a gate.
@@ -330,7 +359,7 @@
     assign sc_strb[lane] = output_strobe;
   end
 
-  // sc_valid drives the pin alone, so that a gate can later be put after it.
+  // sc_valid drives the pin alone but for the hole's gate.
   always_ff @(posedge clk) begin
     if (reset_port) begin
       sc_valid <= 1'b0;
@@ -341,6 +370,8 @@
     end
   end
 
+  assign port_valid = sc_valid & ~hole;
+
   // STATUS
   // With every entry free no read can be issued or pending.
   assign idle_next = free_count == 7'd64 && !alloc_valid;
@@ -350,7 +381,7 @@
       beat_accepted <= 1'b0;
       empty <= 1'b1;
     end else begin
-      beat_accepted <= offer & sc_ready;
+      beat_accepted <= offer & ~hole & sc_ready;
       empty <= advance & idle_next & ~source_valid;
     end
   end
--- a/rsu_top.sv
+++ b/rsu_top.sv
@@ -421,7 +421,7 @@
     .room          (room),
     .slice_own     (slice_own),
     .slice_addr    (slice_addr),
-    .sc_valid      (sc_valid),
+    .port_valid    (sc_valid),
     .sc_ready      (sc_ready),
     .sc_addr       (sc_addr),
     .sc_data       (sc_data),
