// Register port, configuration registers and the register side of the transfer to the core.
module ncs_reg_block
  import ncs_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_reset_n,       // clk domain

  input  logic        reg_req,
  input  logic        reg_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,           // bits 1:0 ignored
  input  logic [31:0] reg_wdata,          // no register is wider than 12 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        xfer_request,
  output logic [1:0]  xfer_kind,
  output logic [15:0] xfer_address,
  output logic [31:0] xfer_write_data,
  output logic [50:0] xfer_config,
  input  logic        xfer_acknowledge,
  input  logic [31:0] xfer_read_data
);

  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_STATUS_READ = 2'd1;
  localparam logic [1:0] KIND_STATUS_WRITE = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,    // fields set, toggle flips at the end of this cycle
    WAIT
  } state_t;

  state_t               state;
  logic                 core_active;
  logic                 acknowledge_seen;
  logic                 resend;            // configuration must go before any status access
  logic                 write_pending;     // configuration write waits for its transfer
  logic [4:0]           status_word;       // reg_addr[6:2] of the status access
  logic [11:0]          status_data;
  logic [10:0]          frame_columns;
  logic [PORTS-1:0][9:0] tile_bound;

  logic                 frame_hit;
  logic                 bound_hit;
  logic                 status_hit;
  logic                 access;
  logic                 local_access;
  logic                 write_apply;
  logic                 config_launch;
  logic                 status_launch;
  logic                 done;
  logic [31:0]          local_rdata;

  // SYNCHRONIZERS
  ncs_sync u_core_reset_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .async_in (core_reset_n),
    .sync_out (core_active)
  );

  ncs_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (xfer_acknowledge),
    .sync_out (acknowledge_seen)
  );

  // ADDRESS DECODE
  assign frame_hit = reg_addr[15:2] == REG_FRAME_COLUMNS[15:2];
  assign bound_hit = reg_addr[15:4] == REG_TILE_BOUND0[15:4];
  assign status_hit = reg_addr[15:2] == REG_ERROR[15:2] || reg_addr[15:5] == REG_CONFLICT0[15:5];

  always_comb begin
    local_rdata = '0;
    if (frame_hit) begin
      local_rdata[10:0] = frame_columns;
    end
    if (bound_hit) begin
      local_rdata[9:0] = tile_bound[reg_addr[3:2]];
    end
  end

  // ACCESS CLASSES
  // reg_req is ignored in the cycle of reg_ack, since it still belongs to the
  // access being acknowledged.
  assign access = reg_req && !reg_ack;
  assign local_access = access && !status_hit && !((frame_hit || bound_hit) && reg_we);
  assign write_apply = access && (frame_hit || bound_hit) && reg_we && !write_pending && state == IDLE;

  // TRANSFER CONTROL
  // A configuration write goes out with the transfer that it starts, or with
  // the resend if the core is in reset. The registers change only in IDLE, so
  // xfer_config holds while a transfer is outstanding.
  assign config_launch = state == IDLE && core_active && (resend || write_pending || write_apply);
  assign status_launch = state == IDLE && core_active && !resend && !write_pending && access && status_hit;
  assign done = state == WAIT && core_active && acknowledge_seen == xfer_request;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || !core_active) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (config_launch || status_launch) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          state <= WAIT;
        end
        default: begin
          if (done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // While the core is seen in reset the toggle is held at 0 and a transfer in
  // flight is dropped. The core reset lasts at least 64 clk cycles (60 ns),
  // and the toggle is 0 within four reg_clk cycles of its start (40 ns at a
  // 10 ns reg_clk), so both toggles are 0 when the core leaves reset.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || !core_active) begin
      xfer_request <= 1'b0;
    end else if (state == LAUNCH) begin
      xfer_request <= !xfer_request;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || !core_active) begin
      resend <= 1'b1;
    end else if (done && xfer_kind == KIND_CONFIG) begin
      resend <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      write_pending <= 1'b0;
    end else if (write_apply) begin
      write_pending <= 1'b1;
    end else if (done && xfer_kind == KIND_CONFIG) begin
      write_pending <= 1'b0;
    end
  end

  // HELD FIELDS
  // Set one reg_clk cycle before the toggle flips. A register reset changes
  // them and the configuration one reg_clk cycle after reg_rst_n falls, by
  // which time the core has seen that reset (within three clk cycles) and
  // takes no transfer.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      xfer_kind <= KIND_CONFIG;
      status_word <= '0;
      status_data <= '0;
    end else if (config_launch) begin
      xfer_kind <= KIND_CONFIG;
    end else if (status_launch) begin
      xfer_kind <= reg_we ? KIND_STATUS_WRITE : KIND_STATUS_READ;
      status_word <= reg_addr[6:2];
      status_data <= reg_wdata[11:0];
    end
  end

  assign xfer_address = {9'd0, status_word, 2'd0};
  assign xfer_write_data = {20'd0, status_data};

  // CONFIGURATION
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      frame_columns <= 11'd1024;
      for (int t = 0; t < PORTS; t++) begin
        tile_bound[t] <= 10'(256 * t + 255);
      end
    end else if (write_apply && frame_hit) begin
      frame_columns <= reg_wdata[10:0];
    end else if (write_apply) begin
      tile_bound[reg_addr[3:2]] <= reg_wdata[9:0];
    end
  end

  assign xfer_config = {tile_bound, frame_columns};

  // ACKNOWLEDGE
  // A resend alone is not acknowledged. With a configuration write pending it
  // acknowledges that write.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= local_access || (done && (xfer_kind != KIND_CONFIG || write_pending));
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (local_access) begin
      reg_rdata <= local_rdata;
    end else if (done && xfer_kind == KIND_STATUS_READ) begin
      reg_rdata <= xfer_read_data;
    end
  end

  // ASSERTIONS
  held_fields_stable : assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
    !($past(state != IDLE) && {xfer_kind, xfer_address, xfer_write_data, xfer_config}
      != $past({xfer_kind, xfer_address, xfer_write_data, xfer_config})));

  toggles_agree_when_idle : assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
    !(state == IDLE && core_active && acknowledge_seen != xfer_request));

  ack_single_cycle : assert property (@(posedge reg_clk) disable iff (!reg_rst_n)
    !($past(reg_ack) && reg_ack));

endmodule
