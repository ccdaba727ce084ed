// The top's control against the digit unit's mutant 110, judged at the slices' inputs in the order of the last pass.
module proof_last_pass (
  input          clk,
  input          rst_sync_n,
  input          scan_en,
  input          head_valid,
  input  [15:0]  head_src,
  input  [15:0]  head_dst,
  input  [15:0]  head_count,
  input  [7:0]   head_tag,
  input          control_hold,
  input          beat_accepted,
  input          base_load,
  input  [3:0]   slice_done,
  input          rd_ready,
  input          rec_valid,
  input  [255:0] rec_data,
  input          room,
  output         bad
);

  // RESET TREE OF THE TOP
  reg  reset_early;
  reg  reset_core;
  reg  reset_late;
  wire reset_port = reset_early | reset_core | reset_late;

  always @(posedge clk) begin
    reset_early <= !rst_sync_n;
    reset_core <= reset_early;
    reset_late <= reset_core;
  end

  // SEQUENCER AND READER
  wire         read_go;
  wire [15:0]  read_base;
  wire [13:0]  pass_beats;
  wire [13:0]  pass_last;
  wire [3:0]   last_lanes;
  wire         accept_go;
  wire         issue_idle;
  wire         pass_scatter;
  wire         pass_hist;
  wire         pass_half;
  wire [1:0]   digit_current;
  wire [1:0]   digit_next;
  wire         ctl_clear;
  wire         ctl_scan;
  wire         ctl_half;
  wire         beat_valid;
  wire [255:0] beat_data;
  wire [3:0]   beat_lanes;
  wire         beat_last;

  rsu_sequencer u_sequencer (
    .clk (clk), .reset_core (reset_core), .scan_en (scan_en), .head_valid (head_valid),
    .head_src (head_src), .head_dst (head_dst), .head_count (head_count), .head_tag (head_tag),
    .pop (), .control_hold (control_hold), .busy (), .last_tag (), .done_count (),
    .read_go (read_go), .read_base (read_base), .pass_beats (pass_beats), .pass_last (pass_last),
    .last_lanes (last_lanes), .accept_go (accept_go), .issue_idle (issue_idle),
    .beat_valid (beat_valid), .beat_last (beat_last), .pass_scatter (pass_scatter),
    .pass_hist (pass_hist), .pass_half (pass_half), .digit_current (digit_current),
    .digit_next (digit_next), .ctl_clear (ctl_clear), .ctl_scan (ctl_scan), .ctl_half (ctl_half),
    .slice_done (slice_done), .chain_go (), .chain_window (),
    .chain_base (), .base_loaded (base_load), .beat_accepted (beat_accepted)
  );

  rsu_reader u_reader (
    .clk (clk), .reset_core (reset_core), .reset_port (reset_port), .scan_en (scan_en),
    .rd_valid (), .rd_ready (rd_ready), .rd_addr (), .rec_valid (rec_valid), .rec_ready (),
    .rec_data (rec_data), .read_go (read_go), .read_base (read_base), .pass_beats (pass_beats),
    .pass_last (pass_last), .last_lanes (last_lanes), .accept_go (accept_go),
    .pass_scatter (pass_scatter), .room (room), .issue_idle (issue_idle), .beat_valid (beat_valid),
    .beat_scatter (), .beat_data (beat_data), .beat_lanes (beat_lanes), .beat_last (beat_last)
  );

  wire [127:0] beat_keys = {beat_data[223:192], beat_data[159:128], beat_data[95:64], beat_data[31:0]};

  // DIGIT UNITS
  wire [15:0]  bc_scatter [0:1];
  wire [15:0]  bc_hist [0:1];
  wire [127:0] bc_digit [0:1];
  wire [31:0]  bc_rank [0:1];
  wire [127:0] bc_next [0:1];
  wire [3:0]   bc_half [0:1];

  rsu_digit u_digit_original (
    .clk (clk), .reset_core (reset_core), .scan_en (scan_en), .beat_valid (beat_valid),
    .beat_keys (beat_keys), .beat_lanes (beat_lanes), .digit_current (digit_current),
    .digit_next (digit_next), .pass_scatter (pass_scatter), .pass_hist (pass_hist),
    .pass_half (pass_half), .bc_scatter (bc_scatter[0]), .bc_hist (bc_hist[0]),
    .bc_digit (bc_digit[0]), .bc_rank (bc_rank[0]), .bc_next (bc_next[0]), .bc_half (bc_half[0])
  );

  rsu_digit_mutant u_digit_mutant (
    .clk (clk), .reset_core (reset_core), .scan_en (scan_en), .beat_valid (beat_valid),
    .beat_keys (beat_keys), .beat_lanes (beat_lanes), .digit_current (digit_current),
    .digit_next (digit_next), .pass_scatter (pass_scatter), .pass_hist (pass_hist),
    .pass_half (pass_half), .bc_scatter (bc_scatter[1]), .bc_hist (bc_hist[1]),
    .bc_digit (bc_digit[1]), .bc_rank (bc_rank[1]), .bc_next (bc_next[1]), .bc_half (bc_half[1])
  );

  // ORDER AT SLICE 1
  wire allow_hist;
  wire allow_extra;
  wire allow_clear;
  wire allow_scan;

  proof_hist_order u_order (
    .clk (clk), .reset (reset_core), .tail (!pass_hist), .clear (ctl_clear), .scan (ctl_scan),
    .done (slice_done[1]), .allow_hist (allow_hist), .allow_extra (allow_extra),
    .allow_clear (allow_clear), .allow_scan (allow_scan)
  );

  // CHECKS
  // Slices 0, 2 and 3 see the same broadcast, and slice 1 the same but for lane 3's histogram
  // valid. The mutant raises it wherever the original does, with the same next digit, and alone
  // only where the order lets a count through that a clear will erase.
  wire extra = bc_hist[1][7] && !bc_hist[0][7];

  wire bad_broadcast = bc_scatter[0] != bc_scatter[1] || bc_digit[0] != bc_digit[1]
    || bc_rank[0] != bc_rank[1] || bc_half[0] != bc_half[1]
    || {bc_hist[0][15:8], bc_hist[0][6:0]} != {bc_hist[1][15:8], bc_hist[1][6:0]}
    || {bc_next[0][127:64], bc_next[0][55:0]} != {bc_next[1][127:64], bc_next[1][55:0]}
    || (bc_hist[0][7] && (!bc_hist[1][7] || bc_next[0][63:56] != bc_next[1][63:56]));

  wire bad_order = (extra && !allow_extra) || (bc_hist[0][7:4] != 4'd0 && !allow_hist)
    || (ctl_clear && !allow_clear) || (ctl_scan && !allow_scan);

  assign bad = bad_broadcast || bad_order;

endmodule
