// The 64 bucket offsets of one slice, their advance and the four lane read ports.
module rsu_offset_table (
  input  logic        clk,
  input  logic        reset_core,
  input  logic        scan_en,
  input  logic [1:0]  slice_index,

  // SLICE INPUT REGISTER
  input  logic [3:0]  scatter,
  input  logic [31:0] digit,          // lane l in bits 8l+7:8l
  input  logic [7:0]  rank,           // lane l in bits 2l+1:2l

  // BASE LOAD
  input  logic        base_load,
  input  logic [15:0] base,

  // PREFIX WRITE FROM THE SCAN
  input  logic        prefix_write,
  input  logic [5:0]  prefix_bucket,
  input  logic [15:0] prefix,

  // SLICE OUTPUT REGISTER
  output logic [3:0]  addr_own,
  output logic [63:0] addr_data
);

  logic [3:0]  lane_own;
  logic [5:0]  lane_bucket [4];
  logic [15:0] offset [64];

  logic        read_clk;
  logic [3:0]  read_own;
  logic [15:0] read_offset [4];
  logic [1:0]  read_rank [4];

  logic        output_clk;

  // LANE DECODE
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane_own[l] = scatter[l] & (digit[8 * l + 6 +: 2] == slice_index);
      lane_bucket[l] = digit[8 * l +: 6];
    end
  end

  // BUCKETS
  // The clock gate is the hold path. The base has an adder of its own, which starts from flops and can be
  // built small, so the count adder behind the digit decode is only an incrementer.
  for (genvar b = 0; b < 64; b++) begin : g_bucket
    logic [3:0]  hit;
    logic [2:0]  count;
    logic [15:0] with_count;
    logic [15:0] with_base;
    logic        prefix_load;
    logic        bucket_clk;
    logic [15:0] value;

    always_comb begin
      for (int l = 0; l < 4; l++) begin
        hit[l] = lane_own[l] & (lane_bucket[l] == 6'(b));
      end
    end

    assign count = {2'b00, hit[0]} + {2'b00, hit[1]} + {2'b00, hit[2]} + {2'b00, hit[3]};
    assign with_count = value + {13'd0, count};
    assign with_base = value + base;
    assign prefix_load = prefix_write & (prefix_bucket == 6'(b));

    rsu_clock_gate u_bucket_gate (
      .clk       (clk),
      .enable    (reset_core | base_load | prefix_load | (|hit)),
      .scan_en   (scan_en),
      .clk_gated (bucket_clk)
    );

    always_ff @(posedge bucket_clk) begin
      if (prefix_load) begin
        value <= prefix;
      end else if (base_load) begin
        value <= with_base;
      end else begin
        value <= with_count;
      end
    end

    assign offset[b] = value;
  end

  // OFFSET READ REGISTER
  // Each port samples its bucket on the edge that advances it, so a record sees the offset before its own vector.
  always_ff @(posedge clk) begin
    if (reset_core) begin
      read_own <= '0;
    end else begin
      read_own <= lane_own;
    end
  end

  rsu_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (reset_core | (|lane_own)),
    .scan_en   (scan_en),
    .clk_gated (read_clk)
  );

  always_ff @(posedge read_clk) begin
    for (int l = 0; l < 4; l++) begin
      read_offset[l] <= offset[lane_bucket[l]];
      read_rank[l] <= rank[2 * l +: 2];
    end
  end

  // SLICE OUTPUT REGISTER
  // Lanes owned by another slice leave 0, because the top merges the slices with an OR.
  rsu_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (reset_core | (|read_own) | (|addr_own)),
    .scan_en   (scan_en),
    .clk_gated (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset_core) begin
      addr_own <= '0;
      addr_data <= '0;
    end else begin
      addr_own <= read_own;
      for (int l = 0; l < 4; l++) begin
        if (read_own[l]) begin
          addr_data[16 * l +: 16] <= read_offset[l] + {14'd0, read_rank[l]};
        end else begin
          addr_data[16 * l +: 16] <= '0;
        end
      end
    end
  end

endmodule
