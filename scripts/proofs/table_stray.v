// Offset table against its mutant 6, with no scatter while bucket 36 holds a stray prefix.
module proof_table_stray (
  input         clk,
  input         reset_core,
  input         scan_en,
  input  [1:0]  slice_index,
  input  [3:0]  scatter,
  input  [31:0] digit,
  input  [7:0]  rank,
  input         base_load,
  input  [15:0] base,
  input         prefix_write,
  input  [5:0]  prefix_bucket,
  input  [15:0] prefix,
  output        bad
);

  wire        stray;
  wire [3:0]  scatter_allowed;
  wire [3:0]  own [0:1];
  wire [63:0] data [0:1];

  proof_stray_prefix u_stray (
    .clk (clk), .prefix_write (prefix_write), .prefix_bucket (prefix_bucket), .stray (stray)
  );

  assign scatter_allowed = stray ? 4'd0 : scatter;

  rsu_offset_table u_original (
    .clk (clk), .reset_core (reset_core), .scan_en (scan_en), .slice_index (slice_index),
    .scatter (scatter_allowed), .digit (digit), .rank (rank), .base_load (base_load), .base (base),
    .prefix_write (prefix_write), .prefix_bucket (prefix_bucket), .prefix (prefix),
    .addr_own (own[0]), .addr_data (data[0])
  );

  rsu_offset_table_mutant u_mutant (
    .clk (clk), .reset_core (reset_core), .scan_en (scan_en), .slice_index (slice_index),
    .scatter (scatter_allowed), .digit (digit), .rank (rank), .base_load (base_load), .base (base),
    .prefix_write (prefix_write), .prefix_bucket (prefix_bucket), .prefix (prefix),
    .addr_own (own[1]), .addr_data (data[1])
  );

  assign bad = own[0] != own[1] || data[0] != data[1];

endmodule
