// Four-entry descriptor queue with the entry checks and the sticky error bits.
module rsu_desc_queue (
  input  logic        clk,
  input  logic        reset_core,
  input  logic        scan_en,

  // PUSH
  input  logic        push,
  input  logic [15:0] push_src,
  input  logic [15:0] push_dst,
  input  logic [15:0] push_count,
  input  logic [31:0] push_flags,

  // ERRORS AND STATUS
  input  logic [5:0]  error_clear,
  output logic [5:0]  error_bits,
  output logic [2:0]  queued,

  // HEAD
  output logic        head_valid,
  output logic [15:0] head_src,
  output logic [15:0] head_dst,
  output logic [15:0] head_count,
  output logic [7:0]  head_tag,
  input  logic        pop
);

  // ERROR BITS
  localparam int QUEUE_FULL     = 0;
  localparam int COUNT_RANGE    = 1;
  localparam int SRC_RANGE      = 2;
  localparam int DST_RANGE      = 3;
  localparam int OVERLAP        = 4;
  localparam int FLAGS_RESERVED = 5;

  logic [2:0]  check_stage;           // push taken, ends added, checks compared
  logic [15:0] candidate_src;
  logic [15:0] candidate_dst;
  logic [15:0] candidate_count;
  logic [7:0]  candidate_tag;
  logic        count_bad;
  logic        flags_bad;
  logic [16:0] source_end;
  logic [16:0] destination_end;
  logic [5:1]  check_errors;
  logic [5:0]  push_errors;
  logic        accept;
  logic        take;
  logic [1:0]  write_index;
  logic [15:0] entry_src   [4];
  logic [15:0] entry_dst   [4];
  logic [15:0] entry_count [4];
  logic [7:0]  entry_tag   [4];
  logic        candidate_clk;
  logic        check_clk;
  logic        entry_clk;

  // CHECK PIPELINE
  // A push is checked over three cycles from a copy of the descriptor. The
  // register port sends at most one push per register access, far apart.
  always_ff @(posedge clk) begin
    if (reset_core) begin
      check_stage <= 3'b000;
    end else begin
      check_stage <= {check_stage[1:0], push};
    end
  end

  // The descriptor registers hold between pushes, so each group is clocked only on its loads.
  rsu_clock_gate u_candidate_gate (
    .clk       (clk),
    .enable    (push | reset_core),
    .scan_en   (scan_en),
    .clk_gated (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_src   <= push_src;
    candidate_dst   <= push_dst;
    candidate_count <= push_count;
    candidate_tag   <= push_flags[7:0];
    count_bad       <= push_count > 16'h8000;
    flags_bad       <= push_flags[31:8] != 24'b0;
  end

  rsu_clock_gate u_check_gate (
    .clk       (clk),
    .enable    (check_stage[0] | check_stage[1] | reset_core),
    .scan_en   (scan_en),
    .clk_gated (check_clk)
  );

  always_ff @(posedge check_clk) begin
    if (check_stage[0]) begin
      source_end      <= {1'b0, candidate_src} + {1'b0, candidate_count};
      destination_end <= {1'b0, candidate_dst} + {1'b0, candidate_count};
    end
  end

  // Regions are compared as plain intervals without wrap. An empty region
  // fails both comparisons, so N = 0 never overlaps.
  always_ff @(posedge check_clk) begin
    if (check_stage[1]) begin
      check_errors[COUNT_RANGE]    <= count_bad;
      check_errors[SRC_RANGE]      <= source_end > 17'h10000;
      check_errors[DST_RANGE]      <= destination_end > 17'h10000;
      check_errors[OVERLAP]        <= ({1'b0, candidate_src} < destination_end) && ({1'b0, candidate_dst} < source_end);
      check_errors[FLAGS_RESERVED] <= flags_bad;
    end
  end

  // A pop in the same cycle does not make room for the push.
  always_comb begin
    push_errors             = {check_errors, 1'b0};
    push_errors[QUEUE_FULL] = queued[2];
  end

  assign accept = check_stage[2] && (push_errors == 6'b0);

  // ERROR REGISTER
  always_ff @(posedge clk) begin
    if (reset_core) begin
      error_bits <= 6'b0;
    end else begin
      error_bits <= (error_bits & ~error_clear) | ({6{check_stage[2]}} & push_errors);
    end
  end

  // QUEUE
  // Entry 0 is the head, and a pop shifts the others down.
  assign take        = pop && head_valid;
  assign write_index = take ? queued[1:0] - 2'd1 : queued[1:0];

  always_ff @(posedge clk) begin
    if (reset_core) begin
      queued <= 3'd0;
    end else if (accept && !take) begin
      queued <= queued + 3'd1;
    end else if (take && !accept) begin
      queued <= queued - 3'd1;
    end
  end

  rsu_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (accept | take | reset_core),
    .scan_en   (scan_en),
    .clk_gated (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (accept && (write_index == i[1:0])) begin
        entry_src[i]   <= candidate_src;
        entry_dst[i]   <= candidate_dst;
        entry_count[i] <= candidate_count;
        entry_tag[i]   <= candidate_tag;
      end else if (take && (i < 3)) begin
        entry_src[i]   <= entry_src[(i + 1) % 4];
        entry_dst[i]   <= entry_dst[(i + 1) % 4];
        entry_count[i] <= entry_count[(i + 1) % 4];
        entry_tag[i]   <= entry_tag[(i + 1) % 4];
      end
    end
  end

  // HEAD
  assign head_valid = queued != 3'd0;
  assign head_src   = entry_src[0];
  assign head_dst   = entry_dst[0];
  assign head_count = entry_count[0];
  assign head_tag   = entry_tag[0];

endmodule
