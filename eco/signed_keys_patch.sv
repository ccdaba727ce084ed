// Signed-key logic of revision B, built from spare cells on revision A's routed netlist.
module signed_keys_patch (
  input  logic       clk,

  // REVISION A REGISTERS (inverted outputs)
  input  logic       reset_core_n,
  input  logic       request_sync_n,
  input  logic       core_ack_n,
  input  logic       reg_running_n,        // rst_reg_n seen high, last core stage
  input  logic       request_write_n,
  input  logic [5:0] request_addr_n,
  input  logic       request_wdata_n,      // bit 0
  input  logic [1:0] digit_current_n,
  input  logic [1:0] digit_next_n,

  // REVISION A NEXT STATES
  input  logic       segment_load,         // enable of the sequencer's segment clock gate: start or reset
  input  logic       core_rdata_next,      // bit 0
  input  logic [3:0] digit_top_next,       // bit 7 of each lane's current digit
  input  logic [3:0] next_top_next,        // bit 7 of each lane's next digit

  // REVISION B
  output logic       core_rdata_next_b,
  output logic [3:0] digit_top_next_b,
  output logic [3:0] next_top_next_b
);

  localparam logic [5:0] ADDR_CONTROL = 6'h04;

  logic reset_core;
  logic access;
  logic control_addressed;
  logic write_control;
  logic read_control;
  logic control_signed;
  logic segment_data_n;
  logic segment_data;
  logic segment_hold;
  logic segment_next;
  logic segment_signed;
  logic segment_signed_n;
  logic current_low;
  logic current_low_n;
  logic next_low;
  logic next_low_n;
  logic invert_current;
  logic invert_next;

  assign reset_core = ~reset_core_n;

  // CONTROL.SIGNED
  assign access = ~request_sync_n & core_ack_n & reset_core_n & ~reg_running_n;
  assign control_addressed = ~request_addr_n == ADDR_CONTROL;
  assign write_control = access & ~request_write_n & control_addressed;
  assign read_control = access & request_write_n & control_addressed;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      control_signed <= 1'b0;
    end else if (write_control) begin
      control_signed <= ~request_wdata_n;
    end
  end

  assign core_rdata_next_b = core_rdata_next | (read_control & control_signed);

  // SEGMENT COPY
  // Loaded on the enable of the sequencer's segment clock gate (start or reset_core), so that no
  // start is decoded again. Drawn as cells, so that it reads reset_core_n where it stands and
  // shares no reset inverter with CONTROL.SIGNED, 85 um away in the register port.
  NAND2x1_ASAP7_75t_R u_segment_data_n (
    .A (control_signed),
    .B (reset_core_n),
    .Y (segment_data_n)
  );

  INVx1_ASAP7_75t_R u_segment_data (
    .A (segment_data_n),
    .Y (segment_data)
  );

  INVx1_ASAP7_75t_R u_segment_hold (
    .A (segment_load),
    .Y (segment_hold)
  );

  AO22x1_ASAP7_75t_R u_segment_next (
    .A1 (segment_load),
    .A2 (segment_data),
    .B1 (segment_hold),
    .B2 (segment_signed),
    .Y  (segment_next)
  );

  always_ff @(posedge clk) begin
    segment_signed <= segment_next;
  end

  // DIGIT TOP BITS
  // The decode of digit 3 and the XORs are drawn as cells of masters that the digit group holds
  // (it has no NAND2), and the script takes them from that group, beside the digit registers of
  // the sequencer and the digit unit that they read and feed. The inverted segment copy is then
  // the one wire from the sequencer's control cluster, 83 um west. Left to synthesis, the
  // decode's NAND2s came from the control cluster and its inverters from the digit group, so that
  // four wires crossed, two of them on single inverters (0.39 ns of slew). Left to synthesis,
  // the XORs were sometimes mapped into AO22s, which only the far groups hold.
  assign segment_signed_n = ~segment_signed;

  NOR2x1_ASAP7_75t_R u_current_low (
    .A (segment_signed_n),
    .B (digit_current_n[0]),
    .Y (current_low)
  );

  INVx1_ASAP7_75t_R u_current_low_n (
    .A (current_low),
    .Y (current_low_n)
  );

  NOR2x1_ASAP7_75t_R u_invert_current (
    .A (current_low_n),
    .B (digit_current_n[1]),
    .Y (invert_current)
  );

  NOR2x1_ASAP7_75t_R u_next_low (
    .A (segment_signed_n),
    .B (digit_next_n[0]),
    .Y (next_low)
  );

  INVx1_ASAP7_75t_R u_next_low_n (
    .A (next_low),
    .Y (next_low_n)
  );

  NOR2x1_ASAP7_75t_R u_invert_next (
    .A (next_low_n),
    .B (digit_next_n[1]),
    .Y (invert_next)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    XOR2x1_ASAP7_75t_R u_current (
      .A (digit_top_next[lane]),
      .B (invert_current),
      .Y (digit_top_next_b[lane])
    );

    XOR2x1_ASAP7_75t_R u_next (
      .A (next_top_next[lane]),
      .B (invert_next),
      .Y (next_top_next_b[lane])
    );
  end

endmodule
