// Black boxes that stand for the units cut out of the mutant proofs.
module proof_sram_cut (
  input         read_enable,
  input  [5:0]  read_addr,
  input         write_enable,
  input  [5:0]  write_addr,
  input  [63:0] write_data,
  input  [63:0] write_mask,
  output [63:0] read_data
);
endmodule

module proof_table_cut (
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
  output [3:0]  addr_own,
  output [63:0] addr_data
);
endmodule
