// One slice in the top's order, where no vector scatters while bucket 36 holds a stray prefix.
module proof_slice_order (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [5:0]  scan_in,
  input  [1:0]  slice_index,
  input  [3:0]  bc_scatter,
  input  [3:0]  bc_hist,
  input  [31:0] bc_digit,
  input  [7:0]  bc_rank,
  input  [31:0] bc_next,
  input         bc_half,
  input         ctl_clear,
  input         ctl_scan,
  input         ctl_half,
  input         ctl_base_load,
  input  [15:0] ctl_base,
  output        bad
);

  localparam FREE = 2'd0;
  localparam CLEARING = 2'd1;
  localparam CLEARED = 2'd2;
  localparam SCANNING = 2'd3;

  reg  [1:0]  state;
  reg         busy;
  wire        clear;
  wire        scan;
  wire        done;
  wire        prefix_write;
  wire [5:0]  prefix_bucket;
  wire [3:0]  vector_scatter;
  wire        stray;

  // ORDER OF THE TOP
  // A clear or a scan is sent only once the one before it has raised done or a reset has ended
  // it. Scatter vectors wait after a reset for a scan, and after a clear for its done and a scan.
  assign clear = ctl_clear && !busy;
  assign scan = ctl_scan && !ctl_clear && !busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      state <= CLEARED;
    end else begin
      busy <= (busy && !done) || clear || scan;
      if (clear) begin
        state <= CLEARING;
      end else begin
        case (state)
          CLEARING: if (done) state <= CLEARED;
          CLEARED:  if (scan) state <= SCANNING;
          SCANNING: if (done) state <= FREE;
          default:  ;
        endcase
      end
    end
  end

  rsu_slice u_slice (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .slice_index    (slice_index),
    .bc_scatter     (state == FREE ? bc_scatter : 4'd0),
    .bc_hist        (bc_hist),
    .bc_digit       (bc_digit),
    .bc_rank        (bc_rank),
    .bc_next        (bc_next),
    .bc_half        (bc_half),
    .ctl_clear      (clear),
    .ctl_scan       (scan),
    .ctl_half       (ctl_half),
    .ctl_base_load  (ctl_base_load),
    .ctl_base       (ctl_base),
    .done           (done),
    .prefix_write   (prefix_write),
    .prefix_bucket  (prefix_bucket),
    .vector_scatter (vector_scatter)
  );

  proof_stray_prefix u_stray (
    .clk (clk), .prefix_write (prefix_write), .prefix_bucket (prefix_bucket), .stray (stray)
  );

  assign bad = stray && vector_scatter != 4'd0;

endmodule
