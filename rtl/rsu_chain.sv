// Slice base offsets from the destination base and the slice totals.
module rsu_chain (
  input  logic        clk,
  input  logic        reset_core,
  input  logic        scan_en,

  input  logic [63:0] total,          // slice k in bits 16k+15:16k
  input  logic [15:0] dest_base,
  input  logic        chain_go,
  input  logic        chain_window,   // from the scan until the base is loaded

  output logic [63:0] ctl_base,       // slice k in bits 16k+15:16k
  output logic        ctl_base_load
);

  logic [15:0] total_reg [4];
  logic [15:0] base0;
  logic [15:0] base1;
  logic [15:0] tail1;
  logic [15:0] tail2;
  logic        go_delay;
  logic        add_clk;

  // SLICE TOTALS
  // Registered every cycle of the window. The totals hold from the slices' done until the next scan,
  // and the window opens before the done, so the registers follow the totals as the slices give them.
  rsu_clock_gate u_add_gate (
    .clk       (clk),
    .enable    (chain_window | reset_core),
    .scan_en   (scan_en),
    .clk_gated (add_clk)
  );

  always_ff @(posedge add_clk) begin
    for (int k = 0; k < 4; k++) begin
      total_reg[k] <= total[16 * k +: 16];
    end
  end

  // FIRST ADD
  always_ff @(posedge add_clk) begin
    base0 <= dest_base;
    base1 <= dest_base + total_reg[0];
    tail1 <= total_reg[1];
    tail2 <= total_reg[1] + total_reg[2];
  end

  // SECOND ADD
  always_ff @(posedge add_clk) begin
    ctl_base[15:0] <= base0;
    ctl_base[31:16] <= base1;
    ctl_base[47:32] <= base1 + tail1;
    ctl_base[63:48] <= base1 + tail2;
  end

  // LOAD PULSE
  always_ff @(posedge clk) begin
    if (reset_core) begin
      go_delay <= 1'b0;
      ctl_base_load <= 1'b0;
    end else begin
      go_delay <= chain_go;
      ctl_base_load <= go_delay;
    end
  end

endmodule
