// Offset table for the slice proofs, cut out at the inputs of the lanes that scatter.
module rsu_offset_table (
  input  logic        clk,
  input  logic        reset_core,
  input  logic        scan_en,
  input  logic [1:0]  slice_index,
  input  logic [3:0]  scatter,
  input  logic [31:0] digit,
  input  logic [7:0]  rank,
  input  logic        base_load,
  input  logic [15:0] base,
  input  logic        prefix_write,
  input  logic [5:0]  prefix_bucket,
  input  logic [15:0] prefix,
  output logic [3:0]  addr_own,
  output logic [63:0] addr_data
);

  logic [31:0] digit_used;
  logic [7:0]  rank_used;

  // The table ignores the digit and rank of a lane that does not scatter, which the table's own
  // proof shows.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      digit_used[8 * l +: 8] = scatter[l] ? digit[8 * l +: 8] : 8'd0;
      rank_used[2 * l +: 2] = scatter[l] ? rank[2 * l +: 2] : 2'd0;
    end
  end

  proof_table_cut u_cut (
    .reset_core    (reset_core),
    .scan_en       (scan_en),
    .slice_index   (slice_index),
    .scatter       (scatter),
    .digit         (digit_used),
    .rank          (rank_used),
    .base_load     (base_load),
    .base          (base),
    .prefix_write  (prefix_write),
    .prefix_bucket (prefix_bucket),
    .prefix        (prefix),
    .addr_own      (addr_own),
    .addr_data     (addr_data)
  );

endmodule
