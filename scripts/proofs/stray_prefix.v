// Bucket 36 of mutant 6 holds a prefix that the scan did not write for it.
module proof_stray_prefix (
  input       clk,
  input       prefix_write,
  input [5:0] prefix_bucket,
  output reg  stray
);

  // The mutant loads bucket 36 on every edge where the scan's bucket is 36, and only the scan's
  // own write puts both designs back in step.
  always @(posedge clk) begin
    if (prefix_bucket == 6'd36)
      stray <= !prefix_write;
  end

endmodule
