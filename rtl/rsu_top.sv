// Top level of the radix-sort unit with its reset trees, control, record path and four slices.
module rsu_top (
  input  logic         clk,
  input  logic         clk_reg,
  input  logic         rst_n,
  input  logic         rst_reg_n,

  // READ-REQUEST PORT
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [15:0]  rd_addr,

  // RECORD STREAM
  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [255:0] rec_data,

  // SCATTER PORT
  output logic         sc_valid,
  input  logic         sc_ready,
  output logic [63:0]  sc_addr,
  output logic [255:0] sc_data,
  output logic [3:0]   sc_strb,

  // REGISTER PORT
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out
);

  // CORE RESET TREE
  logic       rst_sync_n;
  logic       reset_sync;
  logic       reset_early;
  logic       reset_core;
  logic       reset_late;
  logic       reset_port;
  logic [3:0] slice_reset_n;

  rsu_sync u_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (rst_sync_n)
  );

  assign reset_sync = ~rst_sync_n;

  always_ff @(posedge clk) begin
    reset_early <= reset_sync;
    reset_core <= reset_early;
    reset_late <= reset_core;
  end

  assign reset_port = reset_early | reset_core | reset_late;

  // The slice registers rst_n once more, so taking it from reset_sync puts every slice
  // in reset on exactly the cycles of reset_core. The four flops are kept apart on purpose.
  always_ff @(posedge clk) begin
    slice_reset_n <= {4{rst_sync_n}};
  end

  // REGISTER RESET TREE
  logic rst_reg_sync_n;
  logic reg_reset_sync;
  logic reg_reset_early;
  logic reg_reset_core;
  logic reg_reset_late;
  logic reg_reset_port;

  rsu_sync u_reg_reset_sync (
    .clk      (clk_reg),
    .async_in (rst_reg_n),
    .sync_out (rst_reg_sync_n)
  );

  assign reg_reset_sync = ~rst_reg_sync_n;

  always_ff @(posedge clk_reg) begin
    reg_reset_early <= reg_reset_sync;
    reg_reset_core <= reg_reset_early;
    reg_reset_late <= reg_reset_core;
  end

  assign reg_reset_port = reg_reset_early | reg_reset_core | reg_reset_late;

  // REGISTER PORT
  logic        control_hold;
  logic        desc_push;
  logic [15:0] desc_src;
  logic [15:0] desc_dst;
  logic [15:0] desc_count;
  logic [31:0] desc_flags;
  logic [5:0]  error_clear;
  logic [5:0]  error_bits;
  logic [2:0]  queued;
  logic        busy;
  logic [7:0]  last_tag;
  logic [15:0] done_count;

  rsu_regport u_regport (
    .clk_reg        (clk_reg),
    .reg_reset_core (reg_reset_core),
    .reg_reset_port (reg_reset_port),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .rst_n          (rst_n),
    .rst_reg_n      (rst_reg_n),
    .clk            (clk),
    .reset_core     (reset_core),
    .scan_en        (scan_en),
    .control_hold   (control_hold),
    .desc_push      (desc_push),
    .desc_src       (desc_src),
    .desc_dst       (desc_dst),
    .desc_count     (desc_count),
    .desc_flags     (desc_flags),
    .error_clear    (error_clear),
    .error_bits     (error_bits),
    .queued         (queued),
    .busy           (busy),
    .last_tag       (last_tag),
    .done_count     (done_count)
  );

  // DESCRIPTOR QUEUE
  logic        head_valid;
  logic [15:0] head_src;
  logic [15:0] head_dst;
  logic [15:0] head_count;
  logic [7:0]  head_tag;
  logic        pop;

  rsu_desc_queue u_desc_queue (
    .clk         (clk),
    .reset_core  (reset_core),
    .scan_en     (scan_en),
    .push        (desc_push),
    .push_src    (desc_src),
    .push_dst    (desc_dst),
    .push_count  (desc_count),
    .push_flags  (desc_flags),
    .error_clear (error_clear),
    .error_bits  (error_bits),
    .queued      (queued),
    .head_valid  (head_valid),
    .head_src    (head_src),
    .head_dst    (head_dst),
    .head_count  (head_count),
    .head_tag    (head_tag),
    .pop         (pop)
  );

  // SEQUENCER
  logic        read_go;
  logic [15:0] read_base;
  logic [13:0] pass_beats;
  logic [13:0] pass_last;
  logic [3:0]  last_lanes;
  logic        accept_go;
  logic        issue_idle;
  logic        pass_scatter;
  logic        pass_hist;
  logic        pass_half;
  logic [1:0]  digit_current;
  logic [1:0]  digit_next;
  logic        ctl_clear;
  logic        ctl_scan;
  logic        ctl_half;
  logic [3:0]  slice_done;
  logic        chain_go;
  logic        chain_window;
  logic [15:0] chain_base;
  logic        ctl_base_load;
  logic [63:0] ctl_base;
  logic [63:0] slice_total;
  logic        beat_accepted;

  logic         beat_valid;
  logic         beat_scatter;
  logic [255:0] beat_data;
  logic [3:0]   beat_lanes;
  logic         beat_last;

  rsu_sequencer u_sequencer (
    .clk           (clk),
    .reset_core    (reset_core),
    .scan_en       (scan_en),
    .head_valid    (head_valid),
    .head_src      (head_src),
    .head_dst      (head_dst),
    .head_count    (head_count),
    .head_tag      (head_tag),
    .pop           (pop),
    .control_hold  (control_hold),
    .busy          (busy),
    .last_tag      (last_tag),
    .done_count    (done_count),
    .read_go       (read_go),
    .read_base     (read_base),
    .pass_beats    (pass_beats),
    .pass_last     (pass_last),
    .last_lanes    (last_lanes),
    .accept_go     (accept_go),
    .issue_idle    (issue_idle),
    .beat_valid    (beat_valid),
    .beat_last     (beat_last),
    .pass_scatter  (pass_scatter),
    .pass_hist     (pass_hist),
    .pass_half     (pass_half),
    .digit_current (digit_current),
    .digit_next    (digit_next),
    .ctl_clear     (ctl_clear),
    .ctl_scan      (ctl_scan),
    .ctl_half      (ctl_half),
    .slice_done    (slice_done),
    .chain_go      (chain_go),
    .chain_window  (chain_window),
    .chain_base    (chain_base),
    .base_loaded   (ctl_base_load),
    .beat_accepted (beat_accepted)
  );

  // READER
  logic room;

  rsu_reader u_reader (
    .clk          (clk),
    .reset_core   (reset_core),
    .reset_port   (reset_port),
    .scan_en      (scan_en),
    .rd_valid     (rd_valid),
    .rd_ready     (rd_ready),
    .rd_addr      (rd_addr),
    .rec_valid    (rec_valid),
    .rec_ready    (rec_ready),
    .rec_data     (rec_data),
    .read_go      (read_go),
    .read_base    (read_base),
    .pass_beats   (pass_beats),
    .pass_last    (pass_last),
    .last_lanes   (last_lanes),
    .accept_go    (accept_go),
    .pass_scatter (pass_scatter),
    .room         (room),
    .issue_idle   (issue_idle),
    .beat_valid   (beat_valid),
    .beat_scatter (beat_scatter),
    .beat_data    (beat_data),
    .beat_lanes   (beat_lanes),
    .beat_last    (beat_last)
  );

  // DIGIT AND BROADCAST
  logic [127:0] beat_keys;
  logic [15:0]  bc_scatter;
  logic [15:0]  bc_hist;
  logic [127:0] bc_digit;
  logic [31:0]  bc_rank;
  logic [127:0] bc_next;
  logic [3:0]   bc_half;

  for (genvar l = 0; l < 4; l++) begin : g_key
    assign beat_keys[32 * l +: 32] = beat_data[64 * l +: 32];
  end

  rsu_digit u_digit (
    .clk           (clk),
    .reset_core    (reset_core),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_keys     (beat_keys),
    .beat_lanes    (beat_lanes),
    .digit_current (digit_current),
    .digit_next    (digit_next),
    .pass_scatter  (pass_scatter),
    .pass_hist     (pass_hist),
    .pass_half     (pass_half),
    .bc_scatter    (bc_scatter),
    .bc_hist       (bc_hist),
    .bc_digit      (bc_digit),
    .bc_rank       (bc_rank),
    .bc_next       (bc_next),
    .bc_half       (bc_half)
  );

  // CHAIN
  rsu_chain u_chain (
    .clk           (clk),
    .reset_core    (reset_core),
    .scan_en       (scan_en),
    .total         (slice_total),
    .dest_base     (chain_base),
    .chain_go      (chain_go),
    .chain_window  (chain_window),
    .ctl_base      (ctl_base),
    .ctl_base_load (ctl_base_load)
  );

  // SLICES
  logic [15:0]  slice_own;
  logic [255:0] slice_addr;

  rsu_slice u_slice0 (
    .clk           (clk),
    .rst_n         (slice_reset_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[13:8]),
    .scan_out      (scan_out[13:8]),
    .slice_index   (2'd0),
    .bc_scatter    (bc_scatter[3:0]),
    .bc_hist       (bc_hist[3:0]),
    .bc_digit      (bc_digit[31:0]),
    .bc_rank       (bc_rank[7:0]),
    .bc_next       (bc_next[31:0]),
    .bc_half       (bc_half[0]),
    .ctl_clear     (ctl_clear),
    .ctl_scan      (ctl_scan),
    .ctl_half      (ctl_half),
    .ctl_base_load (ctl_base_load),
    .ctl_base      (ctl_base[15:0]),
    .addr_own      (slice_own[3:0]),
    .addr_data     (slice_addr[63:0]),
    .done          (slice_done[0]),
    .total         (slice_total[15:0])
  );

  rsu_slice u_slice1 (
    .clk           (clk),
    .rst_n         (slice_reset_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[19:14]),
    .scan_out      (scan_out[19:14]),
    .slice_index   (2'd1),
    .bc_scatter    (bc_scatter[7:4]),
    .bc_hist       (bc_hist[7:4]),
    .bc_digit      (bc_digit[63:32]),
    .bc_rank       (bc_rank[15:8]),
    .bc_next       (bc_next[63:32]),
    .bc_half       (bc_half[1]),
    .ctl_clear     (ctl_clear),
    .ctl_scan      (ctl_scan),
    .ctl_half      (ctl_half),
    .ctl_base_load (ctl_base_load),
    .ctl_base      (ctl_base[31:16]),
    .addr_own      (slice_own[7:4]),
    .addr_data     (slice_addr[127:64]),
    .done          (slice_done[1]),
    .total         (slice_total[31:16])
  );

  rsu_slice u_slice2 (
    .clk           (clk),
    .rst_n         (slice_reset_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[25:20]),
    .scan_out      (scan_out[25:20]),
    .slice_index   (2'd2),
    .bc_scatter    (bc_scatter[11:8]),
    .bc_hist       (bc_hist[11:8]),
    .bc_digit      (bc_digit[95:64]),
    .bc_rank       (bc_rank[23:16]),
    .bc_next       (bc_next[95:64]),
    .bc_half       (bc_half[2]),
    .ctl_clear     (ctl_clear),
    .ctl_scan      (ctl_scan),
    .ctl_half      (ctl_half),
    .ctl_base_load (ctl_base_load),
    .ctl_base      (ctl_base[47:32]),
    .addr_own      (slice_own[11:8]),
    .addr_data     (slice_addr[191:128]),
    .done          (slice_done[2]),
    .total         (slice_total[47:32])
  );

  rsu_slice u_slice3 (
    .clk           (clk),
    .rst_n         (slice_reset_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:26]),
    .scan_out      (scan_out[31:26]),
    .slice_index   (2'd3),
    .bc_scatter    (bc_scatter[15:12]),
    .bc_hist       (bc_hist[15:12]),
    .bc_digit      (bc_digit[127:96]),
    .bc_rank       (bc_rank[31:24]),
    .bc_next       (bc_next[127:96]),
    .bc_half       (bc_half[3]),
    .ctl_clear     (ctl_clear),
    .ctl_scan      (ctl_scan),
    .ctl_half      (ctl_half),
    .ctl_base_load (ctl_base_load),
    .ctl_base      (ctl_base[63:48]),
    .addr_own      (slice_own[15:12]),
    .addr_data     (slice_addr[255:192]),
    .done          (slice_done[3]),
    .total         (slice_total[63:48])
  );

  // STAGING FIFO AND SCATTER PORT

  rsu_stage_fifo u_stage_fifo (
    .clk           (clk),
    .reset_core    (reset_core),
    .reset_port    (reset_port),
    .scan_en       (scan_en),
    .alloc_valid   (beat_scatter),
    .alloc_data    (beat_data),
    .alloc_lanes   (beat_lanes),
    .room          (room),
    .slice_own     (slice_own),
    .slice_addr    (slice_addr),
    .sc_valid      (sc_valid),
    .sc_ready      (sc_ready),
    .sc_addr       (sc_addr),
    .sc_data       (sc_data),
    .sc_strb       (sc_strb),
    .beat_accepted (beat_accepted),
    .empty         ()
  );

  // Chains 0 to 7 are stitched by the flow.
  assign scan_out[7:0] = '0;

endmodule
