// Scatter-hole logic of revision B, built from spare cells on revision A's routed netlist.
module scatter_hole_patch (
  input  logic       clk,

  // REVISION A REGISTERS (inverted outputs)
  input  logic       beat_accepted_n,
  input  logic       offer_n,
  input  logic       reset_early_n,
  input  logic       reset_core_n,
  input  logic       reset_late_n,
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
  input  logic [1:0] enable_side,          // registered terms ANDed into the output gates' enables

  // REVISION B
  output logic [1:0] prefetch_count_next_b,
  output logic       prefetch_head_next_b,
  output logic       sc_valid_next_b,
  output logic       offer_next_b,
  output logic       beat_accepted_next_b,
  output logic [1:0] enable_side_b,
  output logic       port_valid
);

  logic [3:0] run_count;
  logic       at_last;
  logic       beat_accepted;
  logic       reset_core;
  logic       reset_port;
  logic       hole;
  logic       hold;
  logic [1:0] count_on_hold;

  assign beat_accepted = ~beat_accepted_n;
  assign reset_core = ~reset_core_n;
  assign reset_port = ~(reset_early_n & reset_core_n & reset_late_n);

  // RUN COUNT
  always_ff @(posedge clk) begin
    if (reset_core) begin
      run_count <= '0;
      at_last <= 1'b0;
    end else if (beat_accepted) begin
      run_count <= run_count + 4'd1;
      at_last <= run_count == 4'd14;
    end
  end

  assign hole = beat_accepted & at_last;
  assign hold = hole & ~offer_n & ~reset_port;

  // HELD STATE
  assign count_on_hold = ~prefetch_count_n + {1'b0, ~read_pending_n};

  assign prefetch_count_next_b = hold ? count_on_hold : prefetch_count_next;
  assign prefetch_head_next_b = hold ? ~prefetch_head_n : prefetch_head_next;
  assign sc_valid_next_b = sc_valid_next | hold;
  assign offer_next_b = offer_next | hold;
  assign beat_accepted_next_b = beat_accepted_next & ~hole;
  assign enable_side_b = enable_side & {2{~hold}};

  // PORT
  assign port_valid = sc_valid & ~hole;

endmodule
