// Histogram of the next digit for one lane, one read-modify-write a cycle in the lane's SRAM.
module rsu_hist_lane (
  input  logic        clk,
  input  logic        reset_core,
  input  logic        scan_en,
  input  logic [1:0]  slice_index,

  // SLICE INPUT REGISTER
  input  logic        hist,
  input  logic [7:0]  next,
  input  logic        half,

  // SCAN AND CLEAR
  input  logic        scan_read,
  input  logic [5:0]  scan_read_addr,
  input  logic        scan_half,
  input  logic        scan_write,
  input  logic [5:0]  scan_write_addr,
  input  logic [1:0]  scan_write_halves,   // bit h clears half h
  output logic [15:0] scan_count
);

  logic        hit;
  logic [5:0]  bucket;
  logic        forward;
  logic        select_high;

  logic        write_valid;
  logic [5:0]  write_bucket;
  logic        write_high;
  logic        take_low;
  logic        take_high;
  logic        take_bypass;
  logic [31:0] bypass_count;
  logic        stage_clk;

  logic [31:0] count_old;
  logic [31:0] count_new;

  logic        sram_read;
  logic [5:0]  sram_read_addr;
  logic [63:0] sram_read_data;
  logic        sram_write;
  logic [5:0]  sram_write_addr;
  logic [63:0] sram_write_data;
  logic [63:0] sram_write_mask;

  // READ
  assign hit = hist & (next[7:6] == slice_index);
  assign bucket = next[5:0];

  assign sram_read = hit | scan_read;
  assign sram_read_addr = scan_read ? scan_read_addr : bucket;

  // WRITE STAGE
  // A record that reads the bucket being written on the same edge gets undefined SRAM data, so it takes
  // the value written instead. One stage of bypass is enough because the next record reads after that write.
  assign forward = hit & write_valid & (bucket == write_bucket);
  assign select_high = scan_read ? scan_half : half;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      write_valid <= 1'b0;
      take_bypass <= 1'b0;
    end else begin
      write_valid <= hit;
      take_bypass <= forward;
    end
  end

  always_ff @(posedge clk) begin
    take_low <= ~forward & ~select_high;
    take_high <= ~forward & select_high;
  end

  rsu_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (reset_core | hit | write_valid),
    .scan_en   (scan_en),
    .clk_gated (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    write_bucket <= bucket;
    write_high <= half;
    bypass_count <= count_new;
  end

  // INCREMENT
  assign count_old = ({32{take_low}} & sram_read_data[31:0])
                   | ({32{take_high}} & sram_read_data[63:32])
                   | ({32{take_bypass}} & bypass_count);
  assign count_new = count_old + 32'd1;

  assign scan_count = count_old[15:0];

  assign sram_write = write_valid | scan_write;
  assign sram_write_addr = scan_write ? scan_write_addr : write_bucket;
  assign sram_write_data = scan_write ? 64'd0 : {count_new, count_new};
  assign sram_write_mask = scan_write ? {{32{scan_write_halves[1]}}, {32{scan_write_halves[0]}}}
                                      : {{32{write_high}}, {32{~write_high}}};

  // SRAM
  rsu_sram_64x64 u_sram (
    .clk          (clk),
    .scan_en      (scan_en),
    .read_enable  (sram_read),
    .read_addr    (sram_read_addr),
    .read_data    (sram_read_data),
    .write_enable (sram_write),
    .write_addr   (sram_write_addr),
    .write_data   (sram_write_data),
    .write_mask   (sram_write_mask)
  );

endmodule
