// Scatter-hole logic of revision B, built from spare cells on revision A's routed netlist.
module scatter_hole_patch (
  input  logic       clk,

  // REVISION A REGISTERS (inverted outputs)
  input  logic       beat_accepted_n,
  input  logic       offer_n,
  input  logic       reset_port_n,
  input  logic [1:0] prefetch_count_n,
  input  logic       prefetch_head_n,
  input  logic       read_pending_n,
  input  logic       sc_valid,             // ahead of the port's buffer

  // REVISION A NEXT STATES
  input  logic [1:0] prefetch_count_next,
  input  logic       prefetch_head_next,
  input  logic       sc_valid_next,
  input  logic       offer_next,
  input  logic       beat_accepted_next,

  // REVISION B
  output logic [1:0] prefetch_count_next_b,
  output logic       prefetch_head_next_b,
  output logic       sc_valid_next_b,
  output logic       offer_next_b,
  output logic       beat_accepted_next_b,
  output logic       hold_n,               // gates the registered terms of the output gates' enables
  output logic       port_valid
);

  logic [3:0] run_count;
  logic       at_last;
  logic       beat_accepted;
  logic       reset_port;
  logic       hole;
  logic       hold;
  logic [1:0] count_on_hold;

  assign beat_accepted = ~beat_accepted_n;
  assign reset_port = ~reset_port_n;

  // RUN COUNT
  always_ff @(posedge clk) begin
    if (reset_port) begin
      run_count <= '0;
      at_last <= 1'b0;
    end else if (beat_accepted) begin
      run_count <= run_count + 4'd1;
      at_last <= run_count == 4'd14;
    end
  end

  assign hole = beat_accepted & at_last;
  assign hold = hole & ~offer_n;

  // HELD STATE
  assign count_on_hold = ~prefetch_count_n + {1'b0, ~read_pending_n};

  assign prefetch_count_next_b = hold ? count_on_hold : prefetch_count_next;
  assign prefetch_head_next_b = hold ? ~prefetch_head_n : prefetch_head_next;
  assign sc_valid_next_b = sc_valid_next | (hold & ~reset_port);
  assign offer_next_b = offer_next | (hold & ~reset_port);
  assign beat_accepted_next_b = beat_accepted_next & ~hole;
  assign hold_n = ~hold;

  // PORT
  assign port_valid = sc_valid & ~hole;

endmodule
