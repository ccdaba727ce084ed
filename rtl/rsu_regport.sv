// Register port on clk_reg, its crossing into clk, and the core-domain registers.
module rsu_regport (
  // REGISTER DOMAIN
  input  logic        clk_reg,
  input  logic        reg_reset_core,
  input  logic        reg_reset_port,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        rst_n,          // raw core reset pin, read as CORE_IN_RESET
  input  logic        rst_reg_n,      // raw register-port reset pin, read by the core side

  // CORE DOMAIN
  input  logic        clk,
  input  logic        reset_core,
  input  logic        scan_en,
  output logic        control_hold,
  output logic        desc_push,
  output logic [15:0] desc_src,
  output logic [15:0] desc_dst,
  output logic [15:0] desc_count,
  output logic [31:0] desc_flags,
  output logic [5:0]  error_clear,
  input  logic [5:0]  error_bits,
  input  logic [2:0]  queued,
  input  logic        busy,
  input  logic [7:0]  last_tag,
  input  logic [15:0] done_count
);

  // ADDRESS MAP
  localparam logic [5:0]  ADDR_RESET_STATUS = 6'h01;
  localparam logic [5:0]  ADDR_STATUS       = 6'h02;
  localparam logic [5:0]  ADDR_ERROR        = 6'h03;
  localparam logic [5:0]  ADDR_CONTROL      = 6'h04;
  localparam logic [5:0]  ADDR_DESC_SRC     = 6'h08;
  localparam logic [5:0]  ADDR_DESC_DST     = 6'h09;
  localparam logic [5:0]  ADDR_DESC_COUNT   = 6'h0A;
  localparam logic [5:0]  ADDR_DESC_PUSH    = 6'h0B;
  localparam logic [31:0] ID_VALUE          = 32'h5253_0100;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LAUNCH,
    PORT_CORE,
    PORT_DONE
  } port_state_t;

  port_state_t port_state;
  logic        core_request;          // level into the core domain
  logic        core_ack;              // level back into the register domain
  logic        ack_sync;
  logic        request_sync;
  logic        reg_running;           // rst_reg_n through a synchronizer in clk
  logic [1:0]  reg_running_delay;     // two more core stages, so the core sees the pin rise late
  logic        take;
  logic        core_running;
  logic        accept;
  logic        request_local;
  logic        answer_local;
  logic        answer_core;
  logic        release_ack;
  logic [5:0]  request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic [31:0] local_rdata;
  logic [31:0] core_rdata;
  logic [31:0] read_value;
  logic        access;
  logic        read_access;
  logic        write_access;
  logic        write_error;
  logic        write_control;
  logic        write_src;
  logic        write_dst;
  logic        write_count;
  logic        write_push;
  logic        clk_src;
  logic        clk_dst;
  logic        clk_count;
  logic        clk_flags;

  // SYNCHRONIZERS
  rsu_sync u_ack_sync (
    .clk      (clk_reg),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  rsu_sync u_core_reset_sync (
    .clk      (clk_reg),
    .async_in (rst_n),
    .sync_out (core_running)
  );

  rsu_sync u_request_sync (
    .clk      (clk),
    .async_in (core_request),
    .sync_out (request_sync)
  );

  rsu_sync u_reg_running_sync (
    .clk      (clk),
    .async_in (rst_reg_n),
    .sync_out (reg_running)
  );

  // Not reset: the flops only follow the pin.
  always_ff @(posedge clk) begin
    reg_running_delay <= {reg_running_delay[0], reg_running};
  end

  // REGISTER SIDE CONTROL
  // A request is taken only with the acknowledge low, so that a core access
  // left over from a register reset is never mistaken for the new one.
  assign accept        = (port_state == PORT_IDLE) && reg_req && !ack_sync && !reg_reset_core;
  assign request_local = request_addr[5:1] == 5'b00000;
  assign answer_local  = (port_state == PORT_LAUNCH) && request_local;
  assign answer_core   = (port_state == PORT_CORE) && ack_sync;
  assign release_ack   = (port_state == PORT_DONE) && !reg_req && !ack_sync;

  always_ff @(posedge clk_reg) begin
    if (reg_reset_core) begin
      port_state   <= PORT_IDLE;
      core_request <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (accept) begin
            port_state <= PORT_LAUNCH;
          end
        end
        PORT_LAUNCH: begin
          if (request_local) begin
            port_state <= PORT_DONE;
          end else if (!ack_sync) begin
            port_state   <= PORT_CORE;
            core_request <= 1'b1;
          end
        end
        PORT_CORE: begin
          if (ack_sync) begin
            port_state   <= PORT_DONE;
            core_request <= 1'b0;
          end
        end
        default: begin
          if (release_ack) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // A request withdrawn before its answer, as by a master reset, is finished
  // inside without an acknowledge.
  always_ff @(posedge clk_reg) begin
    if (reg_reset_port) begin
      reg_ack <= 1'b0;
    end else if ((answer_local || answer_core) && reg_req) begin
      reg_ack <= 1'b1;
    end else if (release_ack) begin
      reg_ack <= 1'b0;
    end
  end

  // REQUEST REGISTERS
  // Loaded one clk_reg cycle before the request is raised and held until the
  // next request, so the core samples them long after they settle.
  always_ff @(posedge clk_reg) begin
    if (accept) begin
      request_addr  <= reg_addr;
      request_write <= reg_write;
      request_wdata <= reg_wdata;
    end
  end

  // READ DATA
  assign local_rdata = (request_addr == ADDR_RESET_STATUS) ? {31'b0, !core_running} : ID_VALUE;

  always_ff @(posedge clk_reg) begin
    if (reg_reset_core) begin
      reg_rdata <= 32'b0;
    end else if (answer_local && !request_write) begin
      reg_rdata <= local_rdata;
    end else if (answer_core && !request_write) begin
      reg_rdata <= core_rdata;
    end
  end

  // CORE SIDE HANDSHAKE
  // The register side's flops, core_request and the request registers among
  // them, hold any value until its reset takes hold, and that reset clears
  // core_request while rst_reg_n is still low. So the core takes no request
  // while it sees rst_reg_n low, and sees the pin rise four core edges late:
  // by then the cleared level has passed the request synchronizer, even where
  // the pin rises on the edge that clears it. With both resets low from
  // power-up, no level left from power-up is taken, whichever is released
  // first.
  assign take = !reset_core && reg_running_delay[1];

  // core_ack follows the request level and is kept through reset_core, so an
  // access done just before a core reset is acknowledged, not repeated.
  assign access = request_sync && !core_ack && take;

  always_ff @(posedge clk) begin
    core_ack <= request_sync && (core_ack || take);
  end

  // CORE SIDE DECODE
  assign read_access   = access && !request_write;
  assign write_access  = access && request_write;
  assign write_error   = write_access && (request_addr == ADDR_ERROR);
  assign write_control = write_access && (request_addr == ADDR_CONTROL);
  assign write_src     = write_access && (request_addr == ADDR_DESC_SRC);
  assign write_dst     = write_access && (request_addr == ADDR_DESC_DST);
  assign write_count   = write_access && (request_addr == ADDR_DESC_COUNT);
  assign write_push    = write_access && (request_addr == ADDR_DESC_PUSH);

  // CONTROL AND PULSES
  always_ff @(posedge clk) begin
    if (reset_core) begin
      control_hold <= 1'b0;
      desc_push    <= 1'b0;
      error_clear  <= 6'b0;
    end else begin
      desc_push   <= write_push;
      error_clear <= {6{write_error}} & request_wdata[5:0];
      if (write_control) begin
        control_hold <= request_wdata[1];
      end
    end
  end

  // STAGING REGISTERS
  rsu_clock_gate u_src_gate (
    .clk       (clk),
    .enable    (write_src || reset_core),
    .scan_en   (scan_en),
    .clk_gated (clk_src)
  );

  rsu_clock_gate u_dst_gate (
    .clk       (clk),
    .enable    (write_dst || reset_core),
    .scan_en   (scan_en),
    .clk_gated (clk_dst)
  );

  rsu_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (write_count || reset_core),
    .scan_en   (scan_en),
    .clk_gated (clk_count)
  );

  rsu_clock_gate u_flags_gate (
    .clk       (clk),
    .enable    (write_push || reset_core),
    .scan_en   (scan_en),
    .clk_gated (clk_flags)
  );

  always_ff @(posedge clk_src) begin
    if (reset_core) begin
      desc_src <= 16'b0;
    end else begin
      desc_src <= request_wdata[15:0];
    end
  end

  always_ff @(posedge clk_dst) begin
    if (reset_core) begin
      desc_dst <= 16'b0;
    end else begin
      desc_dst <= request_wdata[15:0];
    end
  end

  always_ff @(posedge clk_count) begin
    if (reset_core) begin
      desc_count <= 16'b0;
    end else begin
      desc_count <= request_wdata[15:0];
    end
  end

  always_ff @(posedge clk_flags) begin
    desc_flags <= request_wdata;
  end

  // CORE READ DATA
  always_comb begin
    case (request_addr)
      ADDR_STATUS:     read_value = {done_count, last_tag, 1'b0, queued, 3'b000, busy};
      ADDR_ERROR:      read_value = {26'b0, error_bits};
      ADDR_CONTROL:    read_value = {30'b0, control_hold, 1'b0};
      ADDR_DESC_SRC:   read_value = {16'b0, desc_src};
      ADDR_DESC_DST:   read_value = {16'b0, desc_dst};
      ADDR_DESC_COUNT: read_value = {16'b0, desc_count};
      default:         read_value = 32'b0;
    endcase
  end

  // Held while core_ack is high. Not gated, because the gate would be forced
  // on by reset_core and overwrite a response that is still to be taken.
  always_ff @(posedge clk) begin
    if (read_access) begin
      core_rdata <= read_value;
    end
  end

endmodule
