// Segment and pass control of the sort, and its completion status.
module rsu_sequencer (
  input  logic        clk,
  input  logic        reset_core,
  input  logic        scan_en,

  // DESCRIPTOR QUEUE
  input  logic        head_valid,
  input  logic [15:0] head_src,
  input  logic [15:0] head_dst,
  input  logic [15:0] head_count,
  input  logic [7:0]  head_tag,
  output logic        pop,
  input  logic        control_hold,

  // STATUS
  output logic        busy,
  output logic [7:0]  last_tag,
  output logic [15:0] done_count,

  // READER
  output logic        read_go,
  output logic [15:0] read_base,
  output logic [13:0] pass_beats,
  output logic [13:0] pass_last,
  output logic [3:0]  last_lanes,
  output logic        accept_go,
  input  logic        issue_idle,
  input  logic        beat_valid,
  input  logic        beat_last,

  // PASS SELECTION
  output logic        pass_scatter,
  output logic        pass_hist,
  output logic        pass_half,
  output logic [1:0]  digit_current,
  output logic [1:0]  digit_next,

  // SLICES
  output logic        ctl_clear,
  output logic        ctl_scan,
  output logic        ctl_half,
  input  logic [3:0]  slice_done,

  // CHAIN
  output logic        chain_go,
  output logic        chain_window,
  output logic [15:0] chain_base,
  input  logic        base_loaded,

  // STAGING FIFO
  input  logic        beat_accepted
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] CLEAR  = 3'd1;
  localparam logic [2:0] PASS   = 3'd2;
  localparam logic [2:0] DRAIN  = 3'd3;
  localparam logic [2:0] SCAN   = 3'd4;
  localparam logic [2:0] LOAD   = 3'd5;
  localparam logic [2:0] FINISH = 3'd6;

  localparam logic [1:0] READ_IDLE  = 2'd0;
  localparam logic [1:0] READ_ISSUE = 2'd1;
  localparam logic [1:0] READ_WAIT  = 2'd2;

  // The last beat is in the input register in cycle 1 and its histogram write ends cycle 5.
  // A wait of 4 puts ctl_scan in cycle 7, one cycle later than the slice needs.
  localparam logic [2:0] DRAIN_WAIT = 3'd4;

  // beat_accepted comes one cycle after the scatter edge. These waits put the next pass's
  // first rd_valid, and the completion edge, 9 edges after the last scatter beat (8 required).
  localparam logic [2:0] READ_WAIT_CYCLES = 3'd4;
  localparam logic [2:0] FINISH_WAIT_CYCLES = 3'd6;

  logic [2:0]  state;
  logic [2:0]  accept_pass;
  logic [2:0]  accept_pass_next;
  logic [2:0]  drain_timer;
  logic [3:0]  done_seen;
  logic        start;
  logic        complete;
  logic        count_zero;

  logic [15:0] seg_src;
  logic [15:0] seg_dst;
  logic [7:0]  seg_tag;

  logic [1:0]  read_state;
  logic [2:0]  read_pass;
  logic        visible_pending;
  logic        visible_take;

  logic [13:0] scatter_count;
  logic [2:0]  scatter_pass;
  logic        scatter_end;
  logic        visible_running;
  logic        visible_final;
  logic [2:0]  visible_timer;
  logic        visible_event;
  logic        finish_ready;

  logic        segment_clk;
  logic        status_clk;
  logic        chain_base_clk;
  logic        read_base_clk;
  logic        read_restart;

  // SEGMENT START
  assign complete = (state == FINISH) & finish_ready;
  assign start = head_valid & ~control_hold & ((state == IDLE) | complete);
  assign pop = start;
  assign count_zero = head_count == '0;

  rsu_clock_gate u_segment_gate (
    .clk       (clk),
    .enable    (start | reset_core),
    .scan_en   (scan_en),
    .clk_gated (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    seg_src <= head_src;
    seg_dst <= head_dst;
    seg_tag <= head_tag;
    pass_last <= 14'((head_count - 16'd1) >> 2);
    pass_beats <= 14'((17'(head_count) + 17'd3) >> 2);
    case (head_count[1:0])
      2'd1:    last_lanes <= 4'b0001;
      2'd2:    last_lanes <= 4'b0011;
      2'd3:    last_lanes <= 4'b0111;
      default: last_lanes <= 4'b1111;
    endcase
  end

  // STATUS
  rsu_clock_gate u_status_gate (
    .clk       (clk),
    .enable    (complete | reset_core),
    .scan_en   (scan_en),
    .clk_gated (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (reset_core) begin
      done_count <= '0;
      last_tag <= '0;
    end else begin
      done_count <= done_count + 16'd1;
      last_tag <= seg_tag;
    end
  end

  // PASS CONTROL
  always_ff @(posedge clk) begin
    if (reset_core) begin
      state <= IDLE;
      busy <= 1'b0;
      ctl_clear <= 1'b0;
      ctl_scan <= 1'b0;
      ctl_half <= 1'b0;
      chain_go <= 1'b0;
      accept_go <= 1'b0;
      done_seen <= '0;
      drain_timer <= '0;
    end else begin
      ctl_clear <= 1'b0;
      ctl_scan <= 1'b0;
      chain_go <= 1'b0;
      accept_go <= 1'b0;
      done_seen <= done_seen | slice_done;

      if (start) begin
        busy <= 1'b1;
        if (count_zero) begin
          state <= FINISH;
        end else begin
          state <= CLEAR;
          ctl_clear <= 1'b1;
          done_seen <= '0;
        end
      end else if (complete) begin
        busy <= 1'b0;
        state <= IDLE;
      end else begin
        case (state)
          CLEAR: begin
            if (&done_seen) begin
              accept_go <= 1'b1;
              state <= PASS;
            end
          end
          PASS: begin
            if (beat_valid & beat_last) begin
              state <= (accept_pass == 3'd4) ? FINISH : DRAIN;
              drain_timer <= DRAIN_WAIT;
            end
          end
          DRAIN: begin
            if (drain_timer == '0) begin
              ctl_scan <= 1'b1;
              ctl_half <= pass_half;
              done_seen <= '0;
              state <= SCAN;
            end else begin
              drain_timer <= drain_timer - 3'd1;
            end
          end
          SCAN: begin
            if (&done_seen) begin
              chain_go <= 1'b1;
              state <= LOAD;
            end
          end
          LOAD: begin
            if (base_loaded) begin
              accept_go <= 1'b1;
              state <= PASS;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // PASS SELECTION
  always_comb begin
    accept_pass_next = accept_pass;
    if (start) begin
      accept_pass_next = '0;
    end else if ((state == LOAD) & base_loaded) begin
      accept_pass_next = accept_pass + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_core) begin
      accept_pass <= '0;
      pass_scatter <= 1'b0;
      pass_hist <= 1'b0;
      pass_half <= 1'b0;
      digit_current <= '0;
      digit_next <= '0;
    end else begin
      accept_pass <= accept_pass_next;
      pass_scatter <= accept_pass_next != 3'd0;
      pass_hist <= accept_pass_next != 3'd4;
      pass_half <= accept_pass_next[0];
      digit_current <= accept_pass_next[1:0] - 2'd1;
      digit_next <= accept_pass_next[1:0];
    end
  end

  // Pass p + 1 writes the destination region when p is even.
  rsu_clock_gate u_chain_base_gate (
    .clk       (clk),
    .enable    (((state == SCAN) & (&done_seen)) | reset_core),
    .scan_en   (scan_en),
    .clk_gated (chain_base_clk)
  );

  always_ff @(posedge chain_base_clk) begin
    chain_base <= accept_pass[0] ? seg_src : seg_dst;
  end

  // The chain's registers are clocked from the scan until the base is loaded.
  assign chain_window = (state == SCAN) | (state == LOAD);

  // READ ISSUE
  // Pass 1 reads the source region again, so its reads follow the histogram pass's at once.
  // Passes 2 to 4 read what the previous pass wrote and wait for its writes to be visible.
  assign visible_take = (read_state == READ_WAIT) & visible_pending;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      read_state <= READ_IDLE;
      read_pass <= '0;
      read_go <= 1'b0;
      visible_pending <= 1'b0;
    end else begin
      read_go <= 1'b0;
      visible_pending <= (visible_pending | visible_event) & ~visible_take;

      if (start & ~count_zero) begin
        read_go <= 1'b1;
        read_pass <= '0;
        read_state <= READ_ISSUE;
        visible_pending <= 1'b0;
      end else begin
        case (read_state)
          READ_ISSUE: begin
            if (~read_go & issue_idle) begin
              if (read_pass == 3'd0) begin
                read_go <= 1'b1;
                read_pass <= 3'd1;
              end else if (read_pass == 3'd4) begin
                read_state <= READ_IDLE;
              end else begin
                read_state <= READ_WAIT;
              end
            end
          end
          READ_WAIT: begin
            if (visible_pending) begin
              read_go <= 1'b1;
              read_pass <= read_pass + 3'd1;
              read_state <= READ_ISSUE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign read_restart = (read_state == READ_ISSUE) & ~read_go & issue_idle & (read_pass == 3'd0);

  rsu_clock_gate u_read_base_gate (
    .clk       (clk),
    .enable    (start | read_restart | visible_take | reset_core),
    .scan_en   (scan_en),
    .clk_gated (read_base_clk)
  );

  always_ff @(posedge read_base_clk) begin
    if (start) begin
      read_base <= head_src;
    end else if (read_restart) begin
      read_base <= seg_src;
    end else if (visible_take) begin
      read_base <= read_pass[0] ? seg_dst : seg_src;
    end
  end

  // SCATTER COUNT
  assign scatter_end = beat_accepted & (scatter_count == pass_last);
  assign visible_event = visible_running & (visible_timer == '0) & ~visible_final;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      scatter_count <= '0;
      scatter_pass <= 3'd1;
      visible_running <= 1'b0;
      visible_final <= 1'b0;
      visible_timer <= '0;
      finish_ready <= 1'b0;
    end else if (start) begin
      scatter_count <= '0;
      scatter_pass <= 3'd1;
      visible_running <= 1'b0;
      visible_final <= 1'b0;
      finish_ready <= count_zero;
    end else begin
      if (complete) begin
        finish_ready <= 1'b0;
      end

      if (visible_running) begin
        if (visible_timer == '0) begin
          visible_running <= 1'b0;
          finish_ready <= visible_final;
        end else begin
          visible_timer <= visible_timer - 3'd1;
        end
      end

      if (scatter_end) begin
        scatter_count <= '0;
        scatter_pass <= scatter_pass + 3'd1;
        visible_running <= 1'b1;
        visible_final <= scatter_pass == 3'd4;
        visible_timer <= (scatter_pass == 3'd4) ? FINISH_WAIT_CYCLES : READ_WAIT_CYCLES;
      end else if (beat_accepted) begin
        scatter_count <= scatter_count + 14'd1;
      end
    end
  end

endmodule
