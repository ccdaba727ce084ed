// Order of the controls at slice 1's inputs around the last pass, in which mutant 110 adds histogram counts.
module proof_hist_order (
  input  clk,
  input  reset,
  input  tail,
  input  clear,
  input  scan,
  input  done,
  output allow_hist,
  output allow_extra,
  output allow_clear,
  output allow_scan
);

  localparam TAIL = 2'd0;
  localparam READY = 2'd1;
  localparam CLEARING = 2'd2;
  localparam SCANNING = 2'd3;

  reg [1:0] phase;

  // PHASES
  // After a reset or once the histogram pass flag drops, only a clear leads back to counting and
  // scanning. A clear or a scan ends at the next done, which may come in its own cycle, because
  // the sequencer counts a done from the edge that sends the pulse.
  always @(posedge clk) begin
    if (reset) begin
      phase <= TAIL;
    end else begin
      case (phase)
        TAIL: begin
          if (clear) phase <= done ? READY : CLEARING;
        end
        READY: begin
          if (clear) phase <= done ? READY : CLEARING;
          else if (scan) phase <= done ? READY : SCANNING;
          else if (tail) phase <= TAIL;
        end
        default: begin
          if (done) phase <= READY;
        end
      endcase
    end
  end

  assign allow_hist = phase == READY;
  assign allow_extra = phase == TAIL;
  assign allow_clear = phase == TAIL || phase == READY;
  assign allow_scan = phase == READY;

endmodule
