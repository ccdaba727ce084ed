// Sequencer and chain against the sequencer's mutant 25, judged where a slice uses the base.
module proof_chain_window (
  input         clk,
  input         reset_core,
  input         head_valid,
  input  [15:0] head_src,
  input  [15:0] head_dst,
  input  [15:0] head_count,
  input  [7:0]  head_tag,
  input         control_hold,
  input         issue_idle,
  input         beat_valid,
  input         beat_last,
  input  [3:0]  slice_done,
  input         beat_accepted,
  input  [63:0] total,
  output        bad
);

  wire [139:0] controls [0:1];
  wire         chain_go [0:1];
  wire         chain_window [0:1];
  wire [15:0]  chain_base [0:1];
  wire [63:0]  ctl_base [0:1];
  wire         ctl_base_load [0:1];
  wire         ctl_scan [0:1];
  reg  [63:0]  control_base [0:1];
  reg          control_base_load [0:1];

  rsu_sequencer u_original (
    .clk (clk), .reset_core (reset_core), .scan_en (1'b0), .head_valid (head_valid),
    .head_src (head_src), .head_dst (head_dst), .head_count (head_count), .head_tag (head_tag),
    .pop (controls[0][0]), .control_hold (control_hold), .busy (controls[0][1]),
    .last_tag (controls[0][9:2]), .done_count (controls[0][25:10]), .read_go (controls[0][26]),
    .read_base (controls[0][42:27]), .pass_beats (controls[0][56:43]), .pass_last (controls[0][70:57]),
    .last_lanes (controls[0][74:71]), .accept_go (controls[0][75]), .issue_idle (issue_idle),
    .beat_valid (beat_valid), .beat_last (beat_last), .pass_scatter (controls[0][76]),
    .pass_hist (controls[0][77]), .pass_half (controls[0][78]), .digit_current (controls[0][80:79]),
    .digit_next (controls[0][82:81]), .ctl_clear (controls[0][83]), .ctl_scan (ctl_scan[0]),
    .ctl_half (controls[0][84]), .slice_done (slice_done), .chain_go (chain_go[0]),
    .chain_window (chain_window[0]), .chain_base (chain_base[0]), .base_loaded (ctl_base_load[0]),
    .beat_accepted (beat_accepted)
  );

  rsu_sequencer_mutant u_mutant (
    .clk (clk), .reset_core (reset_core), .scan_en (1'b0), .head_valid (head_valid),
    .head_src (head_src), .head_dst (head_dst), .head_count (head_count), .head_tag (head_tag),
    .pop (controls[1][0]), .control_hold (control_hold), .busy (controls[1][1]),
    .last_tag (controls[1][9:2]), .done_count (controls[1][25:10]), .read_go (controls[1][26]),
    .read_base (controls[1][42:27]), .pass_beats (controls[1][56:43]), .pass_last (controls[1][70:57]),
    .last_lanes (controls[1][74:71]), .accept_go (controls[1][75]), .issue_idle (issue_idle),
    .beat_valid (beat_valid), .beat_last (beat_last), .pass_scatter (controls[1][76]),
    .pass_hist (controls[1][77]), .pass_half (controls[1][78]), .digit_current (controls[1][80:79]),
    .digit_next (controls[1][82:81]), .ctl_clear (controls[1][83]), .ctl_scan (ctl_scan[1]),
    .ctl_half (controls[1][84]), .slice_done (slice_done), .chain_go (chain_go[1]),
    .chain_window (chain_window[1]), .chain_base (chain_base[1]), .base_loaded (ctl_base_load[1]),
    .beat_accepted (beat_accepted)
  );

  rsu_chain u_chain_original (
    .clk (clk), .reset_core (reset_core), .scan_en (1'b0), .total (total), .dest_base (chain_base[0]),
    .chain_go (chain_go[0]), .chain_window (chain_window[0]), .ctl_base (ctl_base[0]),
    .ctl_base_load (ctl_base_load[0])
  );

  rsu_chain u_chain_mutant (
    .clk (clk), .reset_core (reset_core), .scan_en (1'b0), .total (total), .dest_base (chain_base[1]),
    .chain_go (chain_go[1]), .chain_window (chain_window[1]), .ctl_base (ctl_base[1]),
    .ctl_base_load (ctl_base_load[1])
  );

  assign controls[0][139:85] = 0;
  assign controls[1][139:85] = 0;

  // SLICE CONTROL
  // A slice registers the base on a scan or a base load and adds it to its offsets only on the
  // cycle after the load, so the base counts there alone.
  genvar copy;
  for (copy = 0; copy < 2; copy = copy + 1) begin : g_slice
    always @(posedge clk) begin
      control_base_load[copy] <= reset_core ? 1'b0 : ctl_base_load[copy];
      if (reset_core || ctl_scan[copy] || ctl_base_load[copy]) begin
        control_base[copy] <= ctl_base[copy];
      end
    end
  end

  assign bad = controls[0] != controls[1] || ctl_scan[0] != ctl_scan[1] || chain_go[0] != chain_go[1]
    || ctl_base_load[0] != ctl_base_load[1] || control_base_load[0] != control_base_load[1]
    || (control_base_load[0] && control_base[0] != control_base[1]);

endmodule
