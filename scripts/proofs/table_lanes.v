// Two offset tables that differ only in the digit and rank of lanes that do not scatter.
module proof_table_lanes (
  input         clk,
  input         reset_core,
  input         scan_en,
  input  [1:0]  slice_index,
  input  [3:0]  scatter,
  input  [31:0] digit,
  input  [31:0] digit_other,
  input  [7:0]  rank,
  input  [7:0]  rank_other,
  input         base_load,
  input  [15:0] base,
  input         prefix_write,
  input  [5:0]  prefix_bucket,
  input  [15:0] prefix,
  output        bad
);

  wire [31:0] digit_mixed;
  wire [7:0]  rank_mixed;
  wire [3:0]  own [0:1];
  wire [63:0] data [0:1];

  genvar l;
  generate
    for (l = 0; l < 4; l = l + 1) begin : g_lane
      assign digit_mixed[8 * l +: 8] = scatter[l] ? digit[8 * l +: 8] : digit_other[8 * l +: 8];
      assign rank_mixed[2 * l +: 2] = scatter[l] ? rank[2 * l +: 2] : rank_other[2 * l +: 2];
    end
  endgenerate

  rsu_offset_table u_first (
    .clk (clk), .reset_core (reset_core), .scan_en (scan_en), .slice_index (slice_index),
    .scatter (scatter), .digit (digit), .rank (rank), .base_load (base_load), .base (base),
    .prefix_write (prefix_write), .prefix_bucket (prefix_bucket), .prefix (prefix),
    .addr_own (own[0]), .addr_data (data[0])
  );

  rsu_offset_table u_second (
    .clk (clk), .reset_core (reset_core), .scan_en (scan_en), .slice_index (slice_index),
    .scatter (scatter), .digit (digit_mixed), .rank (rank_mixed), .base_load (base_load), .base (base),
    .prefix_write (prefix_write), .prefix_bucket (prefix_bucket), .prefix (prefix),
    .addr_own (own[1]), .addr_data (data[1])
  );

  assign bad = own[0] != own[1] || data[0] != data[1];

endmodule
