// Staging FIFO of scatter beats, from record allocation to the scatter port.
module rsu_stage_fifo #(
  parameter int ROOM_FREE = 4            // free entries for room, at least 4
) (
  input  logic         clk,
  input  logic         reset_core,
  input  logic         reset_port,
  input  logic         scan_en,

  // ALLOCATION
  input  logic         alloc_valid,
  input  logic [255:0] alloc_data,
  input  logic [3:0]   alloc_lanes,
  output logic         room,

  // SLICE ADDRESSES
  input  logic [15:0]  slice_own,
  input  logic [255:0] slice_addr,

  // SCATTER PORT
  output logic         sc_valid,
  input  logic         sc_ready,
  output logic [63:0]  sc_addr,
  output logic [255:0] sc_data,
  output logic [3:0]   sc_strb,

  // STATUS
  output logic         beat_accepted,
  output logic         empty
);

  // ENTRY STATE
  logic [5:0]  alloc_entry;
  logic [5:0]  address_entry;
  logic [5:0]  read_entry;
  logic [6:0]  free_count;               // entries not allocated or already read
  logic [6:0]  ready_count;              // entries with their address written, not yet read
  logic [6:0]  free_next;

  // READ STAGE
  logic        read_issue;
  logic        read_pending;             // SRAM read data is valid in this cycle
  logic [3:0]  read_strobes;
  logic        read_space;
  logic [63:0] record_read [4];
  logic [63:0] address_read;

  // PARTIAL BEAT
  logic        partial_valid;
  logic [5:0]  partial_entry;
  logic [3:0]  partial_strobes;
  logic        partial_hit;

  // ADDRESS MERGE
  logic [4:0]  merge_pending;            // allocations of cycles 2 to 6
  logic        merge_valid;
  logic [63:0] merge_word;
  logic [63:0] merge_next;

  // PREFETCH BUFFER
  logic [1:0]  prefetch_count;
  logic        prefetch_head;
  logic        prefetch_fill;
  logic        prefetch_used;
  logic [1:0]  prefetch_enable;
  logic [1:0]  count_on_advance;
  logic [1:0]  count_on_hold;

  // OUTPUT REGISTER
  logic        offer;                    // copy of sc_valid for the logic, so the port flop drives the pin alone
  logic        advance;
  logic        source_valid;
  logic        enable_on_ready;
  logic        enable_on_idle;
  logic        output_enable;
  logic        idle_next;

  // ALLOCATION
  always_ff @(posedge clk) begin
    if (reset_core) begin
      alloc_entry <= '0;
    end else if (alloc_valid) begin
      alloc_entry <= alloc_entry + 6'd1;
    end
  end

  assign free_next = free_count + {6'd0, read_issue} - {6'd0, alloc_valid};

  always_ff @(posedge clk) begin
    if (reset_core) begin
      free_count <= 7'd64;
    end else begin
      free_count <= free_next;
    end
  end

  // The reader registers room into rec_ready, so up to three beats more are
  // allocated after the cycle in which room is loaded. Four free entries are
  // enough, and the FIFO fills to its last entry before rec_ready falls.
  always_ff @(posedge clk) begin
    if (reset_port) begin
      room <= 1'b0;
    end else begin
      room <= free_count >= 7'(ROOM_FREE);
    end
  end

  // Only the last beat of a pass can be partial, and the next pass allocates
  // nothing before that beat has been read, so one set of strobes is enough.
  always_ff @(posedge clk) begin
    if (reset_core) begin
      partial_valid <= 1'b0;
    end else if (alloc_valid && alloc_lanes != 4'b1111) begin
      partial_valid <= 1'b1;
    end else if (read_issue && partial_hit) begin
      partial_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid && alloc_lanes != 4'b1111) begin
      partial_entry <= alloc_entry;
      partial_strobes <= alloc_lanes;
    end
  end

  assign partial_hit = partial_valid && partial_entry == read_entry;

  // ADDRESS MERGE
  always_ff @(posedge clk) begin
    if (reset_core) begin
      merge_pending <= '0;
      merge_valid <= 1'b0;
    end else begin
      merge_pending <= {merge_pending[3:0], alloc_valid};
      merge_valid <= merge_pending[4];
    end
  end

  always_comb begin
    merge_next = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (slice_own[4 * slice + lane]) begin
          merge_next[16 * lane +: 16] = merge_next[16 * lane +: 16] | slice_addr[64 * slice + 16 * lane +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_pending[4]) begin
      merge_word <= merge_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      address_entry <= '0;
      ready_count <= '0;
    end else begin
      if (merge_valid) begin
        address_entry <= address_entry + 6'd1;
      end
      ready_count <= ready_count + {6'd0, merge_valid} - {6'd0, read_issue};
    end
  end

  // SRAMS
  // An entry counts as ready from the edge after its address write, so no
  // word of the address SRAM is read on the edge that writes it.
  for (genvar lane = 0; lane < 4; lane++) begin : g_record
    rsu_sram_64x64 u_record (
      .clk          (clk),
      .scan_en      (scan_en),
      .read_enable  (read_issue),
      .read_addr    (read_entry),
      .read_data    (record_read[lane]),
      .write_enable (alloc_valid),
      .write_addr   (alloc_entry),
      .write_data   (alloc_data[64 * lane +: 64]),
      .write_mask   ({64{1'b1}})
    );
  end

  rsu_sram_64x64 u_address (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (read_issue),
    .read_addr    (read_entry),
    .read_data    (address_read),
    .write_enable (merge_valid),
    .write_addr   (address_entry),
    .write_data   (merge_word),
    .write_mask   ({64{1'b1}})
  );

  // READ ISSUE
  // A read is issued only when the output register and the prefetch buffer
  // can hold its data even if no beat is accepted before it arrives.
  assign read_space = prefetch_count == 2'd0 || (prefetch_count == 2'd1 && !(offer && read_pending));
  assign read_issue = ready_count != 7'd0 && read_space;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      read_entry <= '0;
      read_pending <= 1'b0;
    end else begin
      if (read_issue) begin
        read_entry <= read_entry + 6'd1;
      end
      read_pending <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_strobes <= partial_hit ? partial_strobes : 4'b1111;
    end
  end

  // GRANT
  // sc_ready comes late in the cycle. It reaches only advance, which selects
  // between next states prepared from registered state and enables the
  // output register's clock gates.
  assign advance = sc_ready | ~offer;
  assign prefetch_used = prefetch_count != 2'd0;
  assign source_valid = prefetch_used | read_pending;

  // PREFETCH BUFFER
  // The read data is written into the free slot after the head whether or
  // not the output register takes it directly, so the slot enables do not
  // depend on sc_ready. A copy that is not counted is overwritten later.
  assign prefetch_fill = prefetch_head ^ (prefetch_count == 2'd1);
  assign count_on_advance = prefetch_used ? prefetch_count - 2'd1 + {1'd0, read_pending} : 2'd0;
  assign count_on_hold = prefetch_count + {1'd0, read_pending};

  always_ff @(posedge clk) begin
    if (reset_core) begin
      prefetch_count <= '0;
      prefetch_head <= 1'b0;
    end else if (advance) begin
      prefetch_count <= count_on_advance;
      prefetch_head <= prefetch_head ^ prefetch_used;
    end else begin
      prefetch_count <= count_on_hold;
    end
  end

  // Gate enables are forced on during reset so that no gated flop keeps a
  // beat from before it.
  assign prefetch_enable[0] = (read_pending && !prefetch_fill) || reset_core;
  assign prefetch_enable[1] = (read_pending && prefetch_fill) || reset_core;

  // OUTPUT REGISTER
  // The register loads straight from the SRAM read data when the prefetch
  // buffer is empty, so the port gives a beat every cycle at full rate.
  assign enable_on_ready = source_valid || reset_core;
  assign enable_on_idle = (!offer && source_valid) || reset_core;
  assign output_enable = (sc_ready && enable_on_ready) || enable_on_idle;

  // Each lane keeps data, address and strobe together (bits 63:0, 79:64, 80),
  // in the two prefetch slots and the output register, each behind a gate.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [80:0] read_word;
    logic [80:0] slot0_word;
    logic [80:0] slot1_word;
    logic [79:0] output_word;
    logic        output_strobe;
    logic        slot0_clock;
    logic        slot1_clock;
    logic        output_clock;

    assign read_word = {read_strobes[lane], address_read[16 * lane +: 16], record_read[lane]};

    rsu_clock_gate u_slot0_gate (
      .clk       (clk),
      .enable    (prefetch_enable[0]),
      .scan_en   (scan_en),
      .clk_gated (slot0_clock)
    );

    rsu_clock_gate u_slot1_gate (
      .clk       (clk),
      .enable    (prefetch_enable[1]),
      .scan_en   (scan_en),
      .clk_gated (slot1_clock)
    );

    rsu_clock_gate u_output_gate (
      .clk       (clk),
      .enable    (output_enable),
      .scan_en   (scan_en),
      .clk_gated (output_clock)
    );

    always_ff @(posedge slot0_clock) begin
      slot0_word <= read_word;
    end

    always_ff @(posedge slot1_clock) begin
      slot1_word <= read_word;
    end

    always_ff @(posedge output_clock) begin
      if (!prefetch_used) begin
        output_word <= read_word[79:0];
      end else if (prefetch_head) begin
        output_word <= slot1_word[79:0];
      end else begin
        output_word <= slot0_word[79:0];
      end
    end

    // The strobe is reset so that no control output is unknown after reset.
    always_ff @(posedge output_clock) begin
      if (reset_core) begin
        output_strobe <= 1'b0;
      end else if (!prefetch_used) begin
        output_strobe <= read_word[80];
      end else if (prefetch_head) begin
        output_strobe <= slot1_word[80];
      end else begin
        output_strobe <= slot0_word[80];
      end
    end

    assign sc_data[64 * lane +: 64] = output_word[63:0];
    assign sc_addr[16 * lane +: 16] = output_word[79:64];
    assign sc_strb[lane] = output_strobe;
  end

  // sc_valid drives the pin alone, so that a gate can later be put after it.
  always_ff @(posedge clk) begin
    if (reset_port) begin
      sc_valid <= 1'b0;
      offer <= 1'b0;
    end else if (advance) begin
      sc_valid <= source_valid;
      offer <= source_valid;
    end
  end

  // STATUS
  // With every entry free no read can be issued or pending.
  assign idle_next = free_count == 7'd64 && !alloc_valid;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      beat_accepted <= 1'b0;
      empty <= 1'b1;
    end else begin
      beat_accepted <= offer & sc_ready;
      empty <= advance & idle_next & ~source_valid;
    end
  end

endmodule
