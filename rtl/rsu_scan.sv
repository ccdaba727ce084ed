// Exclusive prefix scan of the slice's histogram and the clear of its histogram SRAMs.
module rsu_scan (
  input  logic        clk,
  input  logic        reset_core,
  input  logic        scan_en,

  // CONTROL
  input  logic        clear,
  input  logic        start,
  input  logic        half,

  // LANE SRAM PORTS
  input  logic [63:0] lane_count,     // lane l in bits 16l+15:16l
  output logic        sram_read,
  output logic [5:0]  sram_read_addr,
  output logic        sram_write,
  output logic [5:0]  sram_write_addr,
  output logic [1:0]  sram_write_halves,

  // PREFIX WRITE
  output logic        prefix_write,
  output logic [5:0]  prefix_bucket,
  output logic [15:0] prefix,

  // RESULT
  output logic        done,
  output logic [15:0] total
);

  logic        clearing;
  logic        reading;
  logic [5:0]  address;

  logic        returned;
  logic [5:0]  returned_bucket;
  logic        summed;
  logic [5:0]  summed_bucket;

  logic [15:0] sum_low;
  logic [15:0] sum_high;
  logic [15:0] prefix_next;
  logic        sum_clk;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset_core) begin
      clearing <= 1'b0;
      reading <= 1'b0;
      address <= '0;
      returned <= 1'b0;
      summed <= 1'b0;
      done <= 1'b0;
    end else begin
      if (clear) begin
        clearing <= 1'b1;
        address <= '0;
      end else if (start) begin
        reading <= 1'b1;
        address <= '0;
      end else if (clearing | reading) begin
        address <= address + 6'd1;
        if (&address) begin
          clearing <= 1'b0;
          reading <= 1'b0;
        end
      end

      returned <= reading;
      summed <= returned;
      done <= (clearing & (&address)) | (summed & (&summed_bucket));
    end
  end

  always_ff @(posedge clk) begin
    returned_bucket <= address;
    summed_bucket <= returned_bucket;
  end

  // SRAM PORTS
  // The scanned half of word b is cleared on the edge after the one that read it, never on the same edge.
  assign sram_read = reading;
  assign sram_read_addr = address;
  assign sram_write = clearing | returned;
  assign sram_write_addr = clearing ? address : returned_bucket;
  assign sram_write_halves = clearing ? 2'b11 : {half, ~half};

  // SUM AND PREFIX
  // Four counts and the prefix fit in 16 bits because a segment holds at most 32768 records. The lanes are
  // added in pairs in the cycle the SRAM data returns, and the pairs join the prefix in the next.
  rsu_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (reset_core | start | returned | summed),
    .scan_en   (scan_en),
    .clk_gated (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_low <= lane_count[15:0] + lane_count[31:16];
    sum_high <= lane_count[47:32] + lane_count[63:48];
  end

  assign prefix_next = prefix + sum_low + sum_high;

  always_ff @(posedge sum_clk) begin
    if (start) begin
      prefix <= '0;
    end else if (summed) begin
      prefix <= prefix_next;
    end
  end

  assign prefix_write = summed;
  assign prefix_bucket = summed_bucket;

  // TOTAL
  // A register of its own, so that the port is not loaded by the 64 buckets behind the prefix.
  always_ff @(posedge sum_clk) begin
    if (reset_core) begin
      total <= '0;
    end else if (summed & (&summed_bucket)) begin
      total <= prefix_next;
    end
  end

endmodule
