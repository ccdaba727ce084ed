// Scatter-hole logic of revision B, built from spare cells on revision A's routed netlist.
module scatter_hole_patch (
  input  logic clk,

  // REVISION A REGISTERS AND NEXT STATES
  input  logic beat_accepted_next,         // beat_accepted's next state, masked by hole_n
  input  logic offer_n,
  input  logic reset_core_n,
  input  logic sc_valid,                   // ahead of the port's buffer

  // REVISION B
  output logic hole_n,                     // masks the acceptance into beat_accepted
  output logic hold_n,                     // masks advance and the output gates' enable term
  output logic hold,                       // forces the inverse of advance
  output logic port_valid
);

  logic       copy_n;
  logic       count_copy_n;
  logic       at_last_n;
  logic       at_last_next;
  logic       hole;
  logic       valid_n;
  logic [3:0] run_count;

  // PATH TO THE PORT
  // Drawn cell by cell: a copy of beat_accepted, loaded from the same D net, keeps the register's
  // long wires off the path, and the hole takes two gates from the flops to the port's buffer.
  // The ECO script puts delay stages ahead of the copy's D where its hold needs them.
  DFFHQNx1_ASAP7_75t_R beat_accepted_copy (
    .CLK (clk),
    .D   (beat_accepted_next),
    .QN  (copy_n)
  );

  DFFHQNx1_ASAP7_75t_R at_last (
    .CLK (clk),
    .D   (at_last_next),
    .QN  (at_last_n)
  );

  NOR2x1_ASAP7_75t_R u_hole (
    .A (copy_n),
    .B (at_last_n),
    .Y (hole)
  );

  INVx1_ASAP7_75t_R u_valid_n (
    .A (sc_valid),
    .Y (valid_n)
  );

  NOR2x1_ASAP7_75t_R u_port (
    .A (valid_n),
    .B (hole),
    .Y (port_valid)
  );

  BUFx2_ASAP7_75t_R u_count_tap (
    .A (copy_n),
    .Y (count_copy_n)
  );

  // RUN COUNT
  always_ff @(posedge clk) begin
    if (~reset_core_n) begin
      run_count <= '0;
    end else if (~count_copy_n) begin
      run_count <= run_count + 4'd1;
    end
  end

  assign at_last_next = reset_core_n & (~count_copy_n ? run_count == 4'd14 : ~at_last_n);

  // MASKS
  assign hole_n = ~hole;
  assign hold = hole & ~offer_n;
  assign hold_n = ~hold;

endmodule
