// Digit extraction, rank within the vector, and the broadcast registers to the four slices.
module rsu_digit (
  input  logic         clk,
  input  logic         reset_core,
  input  logic         scan_en,

  // INPUT REGISTER
  input  logic         beat_valid,
  input  logic [127:0] beat_keys,      // key of lane l in bits 32l+31:32l
  input  logic [3:0]   beat_lanes,

  // PASS SELECTION
  input  logic [1:0]   digit_current,
  input  logic [1:0]   digit_next,
  input  logic         pass_scatter,
  input  logic         pass_hist,
  input  logic         pass_half,

  // BROADCAST, ONE COPY PER SLICE
  output logic [15:0]  bc_scatter,     // slice k in bits 4k+3:4k
  output logic [15:0]  bc_hist,
  output logic [127:0] bc_digit,       // slice k in bits 32k+31:32k
  output logic [31:0]  bc_rank,        // slice k in bits 8k+7:8k
  output logic [127:0] bc_next,
  output logic [3:0]   bc_half
);

  logic [7:0] key_current [4];
  logic [7:0] key_next [4];
  logic [1:0] rank_in [4];
  logic [3:0] lane_in;
  logic [5:0] same;                   // lane pairs with equal current digits

  logic [3:0] lane_valid;
  logic [7:0] digit_reg [4];
  logic [7:0] next_reg [4];
  logic [1:0] rank_reg [4];
  logic       stage_clk;

  // DIGIT SELECT
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      key_current[l] = beat_keys[32 * l + 8 * digit_current +: 8];
      key_next[l] = beat_keys[32 * l + 8 * digit_next +: 8];
    end
  end

  // RANK AMONG LOWER LANES
  assign lane_in = beat_lanes & {4{beat_valid}};

  assign same[0] = beat_lanes[0] & (key_current[0] == key_current[1]);
  assign same[1] = beat_lanes[0] & (key_current[0] == key_current[2]);
  assign same[2] = beat_lanes[1] & (key_current[1] == key_current[2]);
  assign same[3] = beat_lanes[0] & (key_current[0] == key_current[3]);
  assign same[4] = beat_lanes[1] & (key_current[1] == key_current[3]);
  assign same[5] = beat_lanes[2] & (key_current[2] == key_current[3]);

  assign rank_in[0] = 2'd0;
  assign rank_in[1] = {1'b0, same[0]};
  assign rank_in[2] = {1'b0, same[1]} + {1'b0, same[2]};
  assign rank_in[3] = {1'b0, same[3]} + {1'b0, same[4]} + {1'b0, same[5]};

  // DIGIT REGISTER
  always_ff @(posedge clk) begin
    if (reset_core) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= lane_in;
    end
  end

  rsu_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (beat_valid | reset_core),
    .scan_en   (scan_en),
    .clk_gated (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int l = 0; l < 4; l++) begin
      digit_reg[l] <= key_current[l];
      next_reg[l] <= key_next[l];
      rank_reg[l] <= rank_in[l];
    end
  end

  // BROADCAST REGISTERS
  // Each slice gets its own copy to cut the fanout and the wire to the far slices. A lane goes to a
  // slice as valid only when its digit falls in the slice's buckets, and its digit registers hold
  // otherwise, so the broadcast wires and the slice input registers toggle for the owner alone.
  for (genvar k = 0; k < 4; k++) begin : g_copy
    logic [3:0]  owns_current;
    logic [3:0]  owns_next;
    logic [3:0]  copy_scatter;
    logic [3:0]  copy_hist;
    logic        copy_half;
    logic [31:0] copy_digit;
    logic [31:0] copy_next;
    logic [7:0]  copy_rank;
    logic        copy_clk;

    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign owns_current[l] = lane_valid[l] & pass_scatter & (digit_reg[l][7:6] == 2'(k));
      assign owns_next[l] = lane_valid[l] & pass_hist & (next_reg[l][7:6] == 2'(k));
    end

    always_ff @(posedge clk) begin
      if (reset_core) begin
        copy_scatter <= '0;
        copy_hist <= '0;
        copy_half <= 1'b0;
      end else begin
        copy_scatter <= owns_current;
        copy_hist <= owns_next;
        copy_half <= pass_half;
      end
    end

    rsu_clock_gate u_copy_gate (
      .clk       (clk),
      .enable    ((|owns_current) | (|owns_next) | reset_core),
      .scan_en   (scan_en),
      .clk_gated (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      for (int l = 0; l < 4; l++) begin
        if (owns_current[l]) begin
          copy_digit[8 * l +: 8] <= digit_reg[l];
          copy_rank[2 * l +: 2] <= rank_reg[l];
        end
        if (owns_next[l]) begin
          copy_next[8 * l +: 8] <= next_reg[l];
        end
      end
    end

    assign bc_scatter[4 * k +: 4] = copy_scatter;
    assign bc_hist[4 * k +: 4] = copy_hist;
    assign bc_half[k] = copy_half;
    assign bc_digit[32 * k +: 32] = copy_digit;
    assign bc_next[32 * k +: 32] = copy_next;
    assign bc_rank[8 * k +: 8] = copy_rank;
  end

endmodule
