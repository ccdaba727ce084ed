`timescale 1ns / 1ps

module four_state_tb;

  localparam real CorePeriod = 0.943;
  localparam real RegisterPeriod = 5.0;
  localparam int HoldEdges = 4;  // edges of its own clock before a reset has taken hold
  localparam int CoreResetEdges = 5;  // core-clock edges with rst_n asserted
  localparam int ResetCycles = 12;  // register-clock cycles with rst_reg_n asserted
  localparam int Timeout = 200;  // register-clock cycles allowed for one access
  localparam logic [5:0] ResetRegisters [6] = '{6'h02, 6'h03, 6'h04, 6'h08, 6'h09, 6'h0a};

  logic clk = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic rd_valid;
  logic rd_ready = 1'b0;
  logic [15:0] rd_addr;
  logic rec_valid = 1'b0;
  logic rec_ready;
  logic [255:0] rec_data = '0;
  logic sc_valid;
  logic sc_ready = 1'b0;
  logic [63:0] sc_addr;
  logic [255:0] sc_data;
  logic [3:0] sc_strb;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [5:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  rsu_top dut (.*);

  always #(CorePeriod / 2) clk = ~clk;
  always #(RegisterPeriod / 2) clk_reg = ~clk_reg;

  // WATCH
  // Each domain's outputs are judged from the falling edge after its reset has had HoldEdges
  // rising edges, and on every falling edge after that.
  int core_edges = 0;
  int register_edges = 0;
  int unknown = 0;
  int judged = 0;
  int unknown_by_name [string];

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge clk_reg) begin
    register_edges <= register_edges + 1;
  end

  task automatic judge(input string name, input logic [3:0] value, input string domain);
    judged++;
    if (!unknown_by_name.exists(name)) begin
      unknown_by_name[name] = 0;
    end
    if ($isunknown(value)) begin
      unknown++;
      unknown_by_name[name]++;
      if (unknown <= 10) begin
        $display("four_state: %t %s is %b on %s", $realtime, name, value, domain);
      end
    end
  endtask

  int read_requests = 0;

  initial $timeformat(-9, 3, " ns", 12);

  always @(negedge clk) begin
    read_requests += (rd_valid === 1'b1);
    if (core_edges > HoldEdges) begin
      judge("rd_valid", {3'b0, rd_valid}, "clk");
      judge("rec_ready", {3'b0, rec_ready}, "clk");
      judge("sc_valid", {3'b0, sc_valid}, "clk");
      judge("sc_strb", sc_strb, "clk");
    end
  end

  always @(negedge clk_reg) begin
    if (register_edges > HoldEdges) begin
      judge("reg_ack", {3'b0, reg_ack}, "clk_reg");
    end
  end

  // REGISTER ACCESS
  int failed_accesses = 0;
  int wrong_reads = 0;
  logic [31:0] read_data;

  task automatic access(input logic write, input logic [5:0] address, input logic [31:0] data);
    int waited;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < Timeout) begin
      @(negedge clk_reg);
      waited++;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0 && waited < 2 * Timeout) begin
      @(negedge clk_reg);
      waited++;
    end
    if (waited >= Timeout) begin
      failed_accesses++;
      $display("four_state: %t access to 0x%02h did not finish", $realtime, address);
    end
  endtask

  // An if on an unknown condition takes its else branch, so a register access that the core takes
  // from an unknown request level can leave the control outputs known. The registers it writes
  // are read back instead.
  task automatic expect_reset_value(input logic [5:0] address);
    access(1'b0, address, '0);
    if (read_data !== 32'h0) begin
      wrong_reads++;
      $display("four_state: %t register 0x%02h reads %h after reset, not 0", $realtime, address, read_data);
    end
  endtask

  // SEQUENCE
  // Both resets start asserted with every input known and every register unknown. rst_n is
  // released first, after the five edges that the interface asks for, so the core leaves reset
  // while the register side's flops are still unknown. After both releases, a short descriptor is
  // pushed so that the read port and the sequencer leave idle, while the record stream never
  // answers.
  initial begin
    fork
      begin
        repeat (CoreResetEdges) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (ResetCycles) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join
    repeat (8) @(posedge clk_reg);
    access(1'b0, 6'h00, '0);
    foreach (ResetRegisters[i]) begin
      expect_reset_value(ResetRegisters[i]);
    end
    access(1'b1, 6'h08, 32'h0000);
    access(1'b1, 6'h09, 32'h0100);
    access(1'b1, 6'h0a, 32'h0008);
    access(1'b1, 6'h0b, 32'h0001);
    rd_ready = 1'b1;
    sc_ready = 1'b1;
    repeat (40) @(posedge clk_reg);
    access(1'b0, 6'h02, '0);
    $display("four_state: rd_valid high in %0d core cycles", read_requests);
    foreach (unknown_by_name[name]) begin
      $display("four_state: %s unknown in %0d samples", name, unknown_by_name[name]);
    end
    if (unknown != 0 || failed_accesses != 0 || wrong_reads != 0 || judged == 0) begin
      $display("four_state: FAIL %0d of %0d samples unknown, %0d accesses unfinished, %0d registers not at reset",
               unknown, judged, failed_accesses, wrong_reads);
      $fatal(1);
    end
    $display("four_state: PASS %0d samples of rd_valid, rec_ready, sc_valid, sc_strb and reg_ack known, %0d registers read 0 after reset",
             judged, $size(ResetRegisters));
    $finish;
  end

endmodule
