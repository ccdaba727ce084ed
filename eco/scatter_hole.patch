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
@@ -65,8 +65,19 @@
   logic [1:0]  prefetch_enable;
   logic [1:0]  count_on_advance;
   logic [1:0]  count_on_hold;
+  logic [1:0]  count_next;
+  logic        head_next;
+
+  // SCATTER HOLE
+  logic [3:0]  run_count;                // accepted beats since the last hole, mod 16
+  logic        at_last;                  // run_count is 15
+  logic        hole;
+  logic        hold;
 
   // OUTPUT REGISTER
+  logic        sc_valid;
+  logic        valid_next;
+  logic        offer_next;
   logic        offer;                    // copy of sc_valid for the logic, so the port flop drives the pin alone
   logic        advance;
   logic        source_valid;
@@ -225,6 +236,26 @@
   assign prefetch_used = prefetch_count != 2'd0;
   assign source_valid = prefetch_used | read_pending;
 
+  // SCATTER HOLE
+  // The hole follows the 16th acceptance, which beat_accepted shows one cycle
+  // late, so it is decided from flops alone, and at_last keeps the count's
+  // decode off the path to the pin. In the hole, with a beat offered, hold
+  // keeps every register that advance would move. Revision B is built on
+  // revision A's routed netlist, so hold acts after revision A's next states,
+  // and nothing is added on sc_ready's path to its gates.
+  always_ff @(posedge clk) begin
+    if (reset_port) begin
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
   // PREFETCH BUFFER
   // The read data is written into the free slot after the head whether or
   // not the output register takes it directly, so the slot enables do not
@@ -233,18 +264,24 @@
   assign count_on_advance = prefetch_used ? prefetch_count - 2'd1 + {1'd0, read_pending} : 2'd0;
   assign count_on_hold = prefetch_count + {1'd0, read_pending};
 
-  always_ff @(posedge clk) begin
+  always_comb begin
     if (reset_core) begin
-      prefetch_count <= '0;
-      prefetch_head <= 1'b0;
+      count_next = '0;
+      head_next = 1'b0;
     end else if (advance) begin
-      prefetch_count <= count_on_advance;
-      prefetch_head <= prefetch_head ^ prefetch_used;
+      count_next = count_on_advance;
+      head_next = prefetch_head ^ prefetch_used;
     end else begin
-      prefetch_count <= count_on_hold;
+      count_next = count_on_hold;
+      head_next = prefetch_head;
     end
   end
 
+  always_ff @(posedge clk) begin
+    prefetch_count <= hold ? count_on_hold : count_next;
+    prefetch_head <= hold ? prefetch_head : head_next;
+  end
+
   // Gate enables are forced on during reset so that no gated flop keeps a
   // beat from before it.
   assign prefetch_enable[0] = (read_pending && !prefetch_fill) || reset_core;
@@ -255,7 +292,7 @@
   // buffer is empty, so the port gives a beat every cycle at full rate.
   assign enable_on_ready = source_valid || reset_core;
   assign enable_on_idle = (!offer && source_valid) || reset_core;
-  assign output_enable = (sc_ready && enable_on_ready) || enable_on_idle;
+  assign output_enable = ((sc_ready && enable_on_ready) || enable_on_idle) && !hold;
 
   // Each lane keeps data, address and strobe together (bits 63:0, 79:64, 80),
   // in the two prefetch slots and the output register, each behind a gate.
@@ -328,17 +365,28 @@
     assign sc_strb[lane] = output_strobe;
   end
 
-  // sc_valid drives the pin alone, so that a gate can later be put after it.
-  always_ff @(posedge clk) begin
+  // sc_valid drives the pin alone but for the hole's gate. The hold must not
+  // keep a beat offered into the port reset.
+  always_comb begin
     if (reset_port) begin
-      sc_valid <= 1'b0;
-      offer <= 1'b0;
+      valid_next = 1'b0;
+      offer_next = 1'b0;
     end else if (advance) begin
-      sc_valid <= source_valid;
-      offer <= source_valid;
+      valid_next = source_valid;
+      offer_next = source_valid;
+    end else begin
+      valid_next = sc_valid;
+      offer_next = offer;
     end
   end
 
+  always_ff @(posedge clk) begin
+    sc_valid <= valid_next | (hold & ~reset_port);
+    offer <= offer_next | (hold & ~reset_port);
+  end
+
+  assign port_valid = sc_valid & ~hole;
+
   // STATUS
   // With every entry free no read can be issued or pending.
   assign idle_next = free_count == 7'd64 && !alloc_valid;
@@ -348,8 +396,8 @@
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
