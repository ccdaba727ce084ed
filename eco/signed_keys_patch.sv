// Signed-key logic of revision B, built from spare cells on revision A's routed netlist.
module signed_keys_patch (
  input  logic       clk,

  // REVISION A REGISTERS (inverted outputs)
  input  logic       reset_core_n,
  input  logic       request_sync_n,
  input  logic       core_ack_n,
  input  logic       request_write_n,
  input  logic [5:0] request_addr_n,
  input  logic       request_wdata_n,      // bit 0
  input  logic [2:0] queued_n,
  input  logic       control_hold_n,
  input  logic [2:0] state_n,
  input  logic       finish_ready_n,
  input  logic [1:0] digit_current_n,
  input  logic [1:0] digit_next_n,

  // REVISION A NEXT STATES
  input  logic       core_rdata_next,      // bit 0
  input  logic [3:0] digit_top_next,       // bit 7 of each lane's current digit
  input  logic [3:0] next_top_next,        // bit 7 of each lane's next digit

  // REVISION B
  output logic       core_rdata_next_b,
  output logic [3:0] digit_top_next_b,
  output logic [3:0] next_top_next_b
);

  localparam logic [5:0] ADDR_CONTROL = 6'h04;
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] FINISH = 3'd6;

  logic reset_core;
  logic access;
  logic control_addressed;
  logic write_control;
  logic read_control;
  logic start;
  logic control_signed;
  logic segment_signed;
  logic invert_current;
  logic invert_next;

  assign reset_core = ~reset_core_n;

  // CONTROL.SIGNED
  assign access = ~request_sync_n & core_ack_n & reset_core_n;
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
  assign start = ~queued_n != 3'd0 & control_hold_n & (~state_n == IDLE | (~state_n == FINISH & ~finish_ready_n));

  always_ff @(posedge clk) begin
    if (reset_core) begin
      segment_signed <= 1'b0;
    end else if (start) begin
      segment_signed <= control_signed;
    end
  end

  // DIGIT TOP BITS
  assign invert_current = segment_signed & ~digit_current_n == 2'd3;
  assign invert_next = segment_signed & ~digit_next_n == 2'd3;
  assign digit_top_next_b = digit_top_next ^ {4{invert_current}};
  assign next_top_next_b = next_top_next ^ {4{invert_next}};

endmodule
