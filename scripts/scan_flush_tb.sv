`timescale 1ns / 1ps

module scan_flush_tb;

`ifdef RSU_TOP
  localparam int Chains = 32;
`else
  localparam int Chains = 6;
`endif
  localparam int Period = 10;  // shift clock, ns
  localparam int Checked = 200;  // bits compared on each chain once it is full
  localparam int MaxLength = 4096;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

  // DESIGN
  // Functional inputs are held at 0 and the resets are released, since scan_en selects SI on
  // every flop and opens every clock gate.
`ifdef RSU_TOP
  rsu_top dut (
    .clk(clk),
    .clk_reg(clk),
    .rst_n(1'b1),
    .rst_reg_n(1'b1),
    .rd_valid(),
    .rd_ready(1'b0),
    .rd_addr(),
    .rec_valid(1'b0),
    .rec_ready(),
    .rec_data('0),
    .sc_valid(),
    .sc_ready(1'b0),
    .sc_addr(),
    .sc_data(),
    .sc_strb(),
    .reg_req(1'b0),
    .reg_ack(),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_rdata(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  rsu_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .slice_index('0),
    .bc_scatter('0),
    .bc_hist('0),
    .bc_digit('0),
    .bc_rank('0),
    .bc_next('0),
    .bc_half(1'b0),
    .ctl_clear(1'b0),
    .ctl_scan(1'b0),
    .ctl_half(1'b0),
    .ctl_base_load(1'b0),
    .ctl_base('0),
    .addr_own(),
    .addr_data(),
    .done(),
    .total()
  );
`endif

  always #(Period / 2) clk = ~clk;

  // CHAIN TABLE
  int length [Chains];
  bit inverted [Chains];
  int longest;

  initial begin
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int rows;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_flush: FAIL no +chains=TABLE");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan_flush: FAIL cannot read %s", path);
      $fatal(1);
    end
    for (int c = 0; c < Chains; c++) begin
      length[c] = -1;
    end
    rows = 0;
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverted) == 3) begin
      if (chain >= 0 && chain < Chains && chain_length > 0 && chain_length < MaxLength) begin
        length[chain] = chain_length;
        inverted[chain] = chain_inverted[0];
        rows++;
      end
    end
    $fclose(file);
    longest = 0;
    for (int c = 0; c < Chains; c++) begin
      if (length[c] < 0) begin
        $display("scan_flush: FAIL the table has no length for chain %0d", c);
        $fatal(1);
      end
      longest = (length[c] > longest) ? length[c] : longest;
    end
    $display("scan_flush: %0d chains, the longest %0d flops", rows, longest);
  end

  // SHIFT AND COMPARE
  // A bit driven before rising edge t leaves the last flop of a chain of n flops after edge
  // t + n - 1, so it is sampled at the falling edge n cycles after it was driven.
  bit sent [Chains][MaxLength + Checked];
  int mismatches [Chains];
  int first_miss [Chains];
  int unsigned state = 32'h1f2e3d4c;

  function automatic bit next_bit();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[0];
  endfunction

  initial begin
    int failed;
    bit expected;
    #1;
    for (int c = 0; c < Chains; c++) begin
      mismatches[c] = 0;
      first_miss[c] = -1;
    end
    for (int cycle = 0; cycle < longest + Checked; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < Chains; c++) begin
        if (cycle >= length[c] && cycle < length[c] + Checked) begin
          expected = sent[c][cycle - length[c]] ^ inverted[c];
          if (scan_out[c] !== expected) begin
            if (mismatches[c] == 0) begin
              first_miss[c] = cycle - length[c];
            end
            mismatches[c]++;
          end
        end
        sent[c][cycle] = next_bit();
        scan_in[c] = sent[c][cycle];
      end
    end
    failed = 0;
    for (int c = 0; c < Chains; c++) begin
      if (mismatches[c] != 0) begin
        failed++;
        $display("scan_flush: chain %0d of %0d flops (%s): %0d of %0d bits wrong, the first at bit %0d", c,
                 length[c], inverted[c] ? "inverted" : "not inverted", mismatches[c], Checked,
                 first_miss[c]);
      end else begin
        $display("scan_flush: chain %0d of %0d flops (%s): %0d bits through", c, length[c],
                 inverted[c] ? "inverted" : "not inverted", Checked);
      end
    end
    if (failed != 0) begin
      $display("scan_flush: FAIL %0d of %0d chains", failed, Chains);
      $fatal(1);
    end
    $display("scan_flush: PASS %0d chains", Chains);
    $finish;
  end

endmodule
