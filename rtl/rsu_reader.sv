// Read requests and the record-stream input register of the current pass.
module rsu_reader (
  input  logic         clk,
  input  logic         reset_core,
  input  logic         reset_port,
  input  logic         scan_en,

  // READ-REQUEST PORT
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [15:0]  rd_addr,

  // RECORD STREAM
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [255:0] rec_data,

  // PASS CONTROL
  input  logic         read_go,
  input  logic [15:0]  read_base,
  input  logic [13:0]  pass_beats,
  input  logic [13:0]  pass_last,      // pass_beats - 1
  input  logic [3:0]   last_lanes,
  input  logic         accept_go,
  input  logic         pass_scatter,
  input  logic         room,
  output logic         issue_idle,

  // INPUT REGISTER
  output logic         beat_valid,
  output logic         beat_scatter,
  output logic [255:0] beat_data,
  output logic [3:0]   beat_lanes,
  output logic         beat_last
);

  logic        rd_take;
  logic        beat_take;
  logic [15:0] issue_last;         // address of the pass's last request
  logic        issue_any;
  logic        issue_one;
  logic [5:0]  outstanding;        // transferred requests whose beat is not yet taken
  logic        outstanding_low;
  logic [13:0] accept_pending;     // beats of the pass not yet taken
  logic        accept_any;
  logic        accept_one;
  logic        input_clk;

  assign rd_take = rd_valid & rd_ready;
  assign beat_take = rec_valid & rec_ready;

  // Raising rd_valid at 46 or fewer keeps at most 48 outstanding, and keeps rec_valid out of the compare.
  assign outstanding_low = outstanding <= 6'd46;

  // REQUEST ISSUE
  // The last request is found by its address, so rd_ready steers no counter.
  // A pass spans at most 32768 words, so the address is unique within the pass.
  always_ff @(posedge clk) begin
    if (reset_core) begin
      rd_addr <= '0;
    end else if (read_go) begin
      rd_addr <= read_base;
    end else if (rd_take) begin
      rd_addr <= rd_addr + 16'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      issue_last <= read_base + {pass_last, 2'b00};
    end
  end

  assign issue_one = rd_addr == issue_last;

  always_ff @(posedge clk) begin
    if (reset_core) begin
      issue_any <= 1'b0;
    end else if (read_go) begin
      issue_any <= 1'b1;
    end else if (rd_take & issue_one) begin
      issue_any <= 1'b0;
    end
  end

  assign issue_idle = ~issue_any;

  always_ff @(posedge clk) begin
    if (reset_port) begin
      rd_valid <= 1'b0;
    end else if (read_go) begin
      rd_valid <= outstanding_low;
    end else if (rd_valid & ~rd_ready) begin
      rd_valid <= 1'b1;
    end else begin
      rd_valid <= issue_any & ~(rd_take & issue_one) & outstanding_low;
    end
  end

  // OUTSTANDING COUNT
  always_ff @(posedge clk) begin
    if (reset_core) begin
      outstanding <= '0;
    end else if (rd_take & ~beat_take) begin
      outstanding <= outstanding + 6'd1;
    end else if (beat_take & ~rd_take) begin
      outstanding <= outstanding - 6'd1;
    end
  end

  // BEAT ACCEPTANCE
  always_ff @(posedge clk) begin
    if (reset_core) begin
      accept_pending <= '0;
      accept_any <= 1'b0;
      accept_one <= 1'b0;
    end else if (accept_go) begin
      accept_pending <= pass_beats;
      accept_any <= pass_beats != '0;
      accept_one <= pass_beats == 14'd1;
    end else if (beat_take) begin
      accept_pending <= accept_pending - 14'd1;
      accept_any <= ~accept_one;
      accept_one <= accept_pending == 14'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_port) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= room & (accept_go | (accept_any & ~(beat_take & accept_one)));
    end
  end

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset_core) begin
      beat_valid <= 1'b0;
      beat_scatter <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= beat_take;
      beat_scatter <= beat_take & pass_scatter;
      beat_last <= beat_take & accept_one;
    end
  end

  rsu_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (beat_take | reset_core),
    .scan_en   (scan_en),
    .clk_gated (input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat_data <= rec_data;
    beat_lanes <= accept_one ? last_lanes : 4'b1111;
  end

endmodule
