// Slice 1 with and without lane 3's extra histogram counts of mutant 110, in the order of the last pass.
module proof_last_pass_slice (
  input          clk,
  input          rst_n,
  input          scan_en,
  input  [3:0]   bc_scatter,
  input  [3:0]   bc_hist,
  input  [31:0]  bc_digit,
  input  [7:0]   bc_rank,
  input  [31:0]  bc_next,
  input  [7:0]   extra_next,
  input          bc_half,
  input          extra,
  input          tail,
  input          ctl_clear,
  input          ctl_scan,
  input          ctl_half,
  input          ctl_base_load,
  input  [15:0]  ctl_base,
  input  [3:0]   table_own,
  input  [63:0]  table_data,
  input  [255:0] read_data,      // lane l in bits 64l+63:64l
  input  [63:0]  read_data_other,
  input  [5:0]   watch_next,
  output         bad
);

  // ORDER OF THE TOP
  // The slice registers rst_n once, so the order sees the reset on the slice's own cycles.
  reg  reset_core;
  wire allow_hist;
  wire allow_extra;
  wire allow_clear;
  wire allow_scan;
  wire done [0:1];
  wire clear = ctl_clear && allow_clear;
  wire scan = ctl_scan && allow_scan;

  always @(posedge clk) begin
    reset_core <= !rst_n;
  end

  proof_hist_order u_order (
    .clk (clk), .reset (reset_core), .tail (tail), .clear (clear), .scan (scan), .done (done[0]),
    .allow_hist (allow_hist), .allow_extra (allow_extra), .allow_clear (allow_clear),
    .allow_scan (allow_scan)
  );

  // BROADCAST OF EACH
  // The mutant's lane 3 takes its own next digit wherever the original's lane 3 is idle.
  wire [3:0]  hist [0:1];
  wire [31:0] next [0:1];

  assign hist[0] = allow_hist ? bc_hist : 4'd0;
  assign hist[1] = {hist[0][3] || (extra && allow_extra), hist[0][2:0]};
  assign next[0] = bc_next;
  assign next[1] = {hist[0][3] ? bc_next[31:24] : extra_next, bc_next[23:0]};

  // SLICE 1 OF EACH
  // The offset table is cut out at its pins and its outputs are shared. Lanes 0 to 2 share their
  // SRAM read data. Lane 3 of the mutant shares it only after an edge where the original read.
  wire [3:0]   table_scatter [0:1];
  wire [31:0]  table_digit [0:1];
  wire [7:0]   table_rank [0:1];
  wire         table_base_load [0:1];
  wire [15:0]  table_base [0:1];
  wire         table_prefix_write [0:1];
  wire [5:0]   table_prefix_bucket [0:1];
  wire [15:0]  table_prefix [0:1];
  wire [15:0]  total [0:1];

  wire [3:0]   read_enable [0:1];
  wire [23:0]  read_addr [0:1];
  wire [3:0]   write_enable [0:1];
  wire [23:0]  write_addr [0:1];
  wire [255:0] write_data [0:1];
  wire [255:0] write_mask [0:1];
  wire [255:0] read_copy [0:1];
  reg          shared_read;

  assign read_copy[0] = read_data;
  assign read_copy[1] = {shared_read ? read_data[255:192] : read_data_other, read_data[191:0]};

  genvar copy;
  generate
    for (copy = 0; copy < 2; copy = copy + 1) begin : g_slice
      rsu_slice u_slice (
        .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .scan_in (6'd0), .scan_out (),
        .slice_index (2'd1), .bc_scatter (bc_scatter), .bc_hist (hist[copy]), .bc_digit (bc_digit),
        .bc_rank (bc_rank), .bc_next (next[copy]), .bc_half (bc_half), .ctl_clear (clear),
        .ctl_scan (scan), .ctl_half (ctl_half), .ctl_base_load (ctl_base_load), .ctl_base (ctl_base),
        .addr_own (), .addr_data (), .done (done[copy]), .total (total[copy]),
        .\u_offset_table.u_cut.scatter (table_scatter[copy]),
        .\u_offset_table.u_cut.digit (table_digit[copy]),
        .\u_offset_table.u_cut.rank (table_rank[copy]),
        .\u_offset_table.u_cut.base_load (table_base_load[copy]),
        .\u_offset_table.u_cut.base (table_base[copy]),
        .\u_offset_table.u_cut.prefix_write (table_prefix_write[copy]),
        .\u_offset_table.u_cut.prefix_bucket (table_prefix_bucket[copy]),
        .\u_offset_table.u_cut.prefix (table_prefix[copy]),
        .\u_offset_table.u_cut.addr_own (table_own),
        .\u_offset_table.u_cut.addr_data (table_data),
        .\g_lane[0].u_lane.u_sram.u_cut.read_enable (read_enable[copy][0]),
        .\g_lane[0].u_lane.u_sram.u_cut.read_addr (read_addr[copy][5:0]),
        .\g_lane[0].u_lane.u_sram.u_cut.write_enable (write_enable[copy][0]),
        .\g_lane[0].u_lane.u_sram.u_cut.write_addr (write_addr[copy][5:0]),
        .\g_lane[0].u_lane.u_sram.u_cut.write_data (write_data[copy][63:0]),
        .\g_lane[0].u_lane.u_sram.u_cut.write_mask (write_mask[copy][63:0]),
        .\g_lane[0].u_lane.u_sram.u_cut.read_data (read_copy[copy][63:0]),
        .\g_lane[1].u_lane.u_sram.u_cut.read_enable (read_enable[copy][1]),
        .\g_lane[1].u_lane.u_sram.u_cut.read_addr (read_addr[copy][11:6]),
        .\g_lane[1].u_lane.u_sram.u_cut.write_enable (write_enable[copy][1]),
        .\g_lane[1].u_lane.u_sram.u_cut.write_addr (write_addr[copy][11:6]),
        .\g_lane[1].u_lane.u_sram.u_cut.write_data (write_data[copy][127:64]),
        .\g_lane[1].u_lane.u_sram.u_cut.write_mask (write_mask[copy][127:64]),
        .\g_lane[1].u_lane.u_sram.u_cut.read_data (read_copy[copy][127:64]),
        .\g_lane[2].u_lane.u_sram.u_cut.read_enable (read_enable[copy][2]),
        .\g_lane[2].u_lane.u_sram.u_cut.read_addr (read_addr[copy][17:12]),
        .\g_lane[2].u_lane.u_sram.u_cut.write_enable (write_enable[copy][2]),
        .\g_lane[2].u_lane.u_sram.u_cut.write_addr (write_addr[copy][17:12]),
        .\g_lane[2].u_lane.u_sram.u_cut.write_data (write_data[copy][191:128]),
        .\g_lane[2].u_lane.u_sram.u_cut.write_mask (write_mask[copy][191:128]),
        .\g_lane[2].u_lane.u_sram.u_cut.read_data (read_copy[copy][191:128]),
        .\g_lane[3].u_lane.u_sram.u_cut.read_enable (read_enable[copy][3]),
        .\g_lane[3].u_lane.u_sram.u_cut.read_addr (read_addr[copy][23:18]),
        .\g_lane[3].u_lane.u_sram.u_cut.write_enable (write_enable[copy][3]),
        .\g_lane[3].u_lane.u_sram.u_cut.write_addr (write_addr[copy][23:18]),
        .\g_lane[3].u_lane.u_sram.u_cut.write_data (write_data[copy][255:192]),
        .\g_lane[3].u_lane.u_sram.u_cut.write_mask (write_mask[copy][255:192]),
        .\g_lane[3].u_lane.u_sram.u_cut.read_data (read_copy[copy][255:192])
      );
    end
  endgenerate

  // WATCHED WORD OF LANE 3
  // One word, picked freely at the first edge, stands for all 64. It turns dirty on any edge where
  // the two slices write it differently, and clean again where both write all its bits alike.
  reg          armed;
  reg  [5:0]   watch;
  reg          dirty;
  wire [5:0]   word = armed ? watch : watch_next;
  wire         write_original = write_enable[0][3] && write_addr[0][23:18] == word;
  wire         write_mutant = write_enable[1][3] && write_addr[1][23:18] == word;
  wire         write_same = write_data[0][255:192] == write_data[1][255:192]
                            && write_mask[0][255:192] == write_mask[1][255:192];

  always @(posedge clk) begin
    armed <= 1'b1;
    watch <= word;
    shared_read <= read_enable[0][3];
    if (write_original != write_mutant || (write_original && !write_same)) begin
      dirty <= 1'b1;
    end else if (write_original && &write_mask[0][255:192]) begin
      dirty <= 1'b0;
    end
  end

  // CHECKS
  // The same done, total and table pins, lanes 0 to 2 driven alike, and wherever the original
  // reads lane 3, the same access by the mutant to a clean word.
  wire bad_slice = done[0] != done[1] || total[0] != total[1]
    || table_scatter[0] != table_scatter[1] || table_digit[0] != table_digit[1]
    || table_rank[0] != table_rank[1] || table_base_load[0] != table_base_load[1]
    || table_base[0] != table_base[1] || table_prefix_write[0] != table_prefix_write[1]
    || table_prefix_bucket[0] != table_prefix_bucket[1] || table_prefix[0] != table_prefix[1];

  wire bad_lanes = read_enable[0][2:0] != read_enable[1][2:0] || read_addr[0][17:0] != read_addr[1][17:0]
    || write_enable[0][2:0] != write_enable[1][2:0] || write_addr[0][17:0] != write_addr[1][17:0]
    || write_data[0][191:0] != write_data[1][191:0] || write_mask[0][191:0] != write_mask[1][191:0];

  wire bad_lane3 = read_enable[0][3] && (!read_enable[1][3] || read_addr[0][23:18] != read_addr[1][23:18]
    || write_enable[0][3] != write_enable[1][3] || write_addr[0][23:18] != write_addr[1][23:18]
    || write_data[0][255:192] != write_data[1][255:192] || write_mask[0][255:192] != write_mask[1][255:192]);

  wire bad_word = armed && read_enable[0][3] && read_addr[0][23:18] == watch && dirty;

  assign bad = bad_slice || bad_lanes || bad_lane3 || bad_word;

endmodule
