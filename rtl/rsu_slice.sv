// One slice of the sort unit, owning the 64 buckets whose digit bits 7:6 equal slice_index.
module rsu_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,
  input  logic [1:0]  slice_index,

  // BROADCAST
  input  logic [3:0]  bc_scatter,
  input  logic [3:0]  bc_hist,
  input  logic [31:0] bc_digit,
  input  logic [7:0]  bc_rank,
  input  logic [31:0] bc_next,
  input  logic        bc_half,

  // CONTROL
  input  logic        ctl_clear,
  input  logic        ctl_scan,
  input  logic        ctl_half,
  input  logic        ctl_base_load,
  input  logic [15:0] ctl_base,

  // ADDRESSES
  output logic [3:0]  addr_own,
  output logic [63:0] addr_data,

  // SCAN RESULT
  output logic        done,
  output logic [15:0] total
);

  logic        reset_core;

  logic [3:0]  vector_scatter;
  logic [3:0]  vector_hist;
  logic [31:0] vector_digit;
  logic [7:0]  vector_rank;
  logic [31:0] vector_next;
  logic        vector_half;
  logic        vector_clk;

  logic        control_clear;
  logic        control_scan;
  logic        control_base_load;
  logic        control_half;
  logic [15:0] control_base;
  logic        control_clk;

  logic        sram_read;
  logic [5:0]  sram_read_addr;
  logic        sram_write;
  logic [5:0]  sram_write_addr;
  logic [1:0]  sram_write_halves;
  logic [63:0] lane_count;

  logic        prefix_write;
  logic [5:0]  prefix_bucket;
  logic [15:0] prefix;

  // RESET
  always_ff @(posedge clk) begin
    reset_core <= ~rst_n;
  end

  // SLICE INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset_core) begin
      vector_scatter <= '0;
      vector_hist <= '0;
      control_clear <= 1'b0;
      control_scan <= 1'b0;
      control_base_load <= 1'b0;
    end else begin
      vector_scatter <= bc_scatter;
      vector_hist <= bc_hist;
      control_clear <= ctl_clear;
      control_scan <= ctl_scan;
      control_base_load <= ctl_base_load;
    end
  end

  rsu_clock_gate u_vector_gate (
    .clk       (clk),
    .enable    (reset_core | (|bc_scatter) | (|bc_hist)),
    .scan_en   (scan_en),
    .clk_gated (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    vector_digit <= bc_digit;
    vector_rank <= bc_rank;
    vector_next <= bc_next;
    vector_half <= bc_half;
  end

  // The scan half and the base only matter from their own pulses on.
  rsu_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (reset_core | ctl_scan | ctl_base_load),
    .scan_en   (scan_en),
    .clk_gated (control_clk)
  );

  always_ff @(posedge control_clk) begin
    control_half <= ctl_half;
    control_base <= ctl_base;
  end

  // OFFSETS
  rsu_offset_table u_offset_table (
    .clk           (clk),
    .reset_core    (reset_core),
    .scan_en       (scan_en),
    .slice_index   (slice_index),
    .scatter       (vector_scatter),
    .digit         (vector_digit),
    .rank          (vector_rank),
    .base_load     (control_base_load),
    .base          (control_base),
    .prefix_write  (prefix_write),
    .prefix_bucket (prefix_bucket),
    .prefix        (prefix),
    .addr_own      (addr_own),
    .addr_data     (addr_data)
  );

  // HISTOGRAM LANES
  for (genvar l = 0; l < 4; l++) begin : g_lane
    rsu_hist_lane u_lane (
      .clk               (clk),
      .reset_core        (reset_core),
      .scan_en           (scan_en),
      .slice_index       (slice_index),
      .hist              (vector_hist[l]),
      .next              (vector_next[8 * l +: 8]),
      .half              (vector_half),
      .scan_read         (sram_read),
      .scan_read_addr    (sram_read_addr),
      .scan_half         (control_half),
      .scan_write        (sram_write),
      .scan_write_addr   (sram_write_addr),
      .scan_write_halves (sram_write_halves),
      .scan_count        (lane_count[16 * l +: 16])
    );
  end

  // SCAN
  rsu_scan u_scan (
    .clk               (clk),
    .reset_core        (reset_core),
    .scan_en           (scan_en),
    .clear             (control_clear),
    .start             (control_scan),
    .half              (control_half),
    .lane_count        (lane_count),
    .sram_read         (sram_read),
    .sram_read_addr    (sram_read_addr),
    .sram_write        (sram_write),
    .sram_write_addr   (sram_write_addr),
    .sram_write_halves (sram_write_halves),
    .prefix_write      (prefix_write),
    .prefix_bucket     (prefix_bucket),
    .prefix            (prefix),
    .done              (done),
    .total             (total)
  );

  // SCAN CHAINS
  // The chains are stitched after placement, so the ports stay open until then.
  assign scan_out = '0;

endmodule
