// Core side of the register transfer: configuration copy, error bits and conflict counters.
module ncs_reg_core
  import ncs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       reg_reset_n,     // reg_clk domain

  input  logic                       xfer_request,
  input  logic [1:0]                 xfer_kind,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                xfer_address,    // only ERROR and CONFLICT_B arrive
  input  logic [31:0]                xfer_write_data, // ERROR has 12 bits
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [50:0]                xfer_config,
  output logic                       xfer_acknowledge,
  output logic [31:0]                xfer_read_data,

  output logic                       config_valid,
  output logic [10:0]                frame_columns,
  output logic [PORTS-1:0][9:0]      tile_bound,      // tile t at [10t+9:10t]

  input  logic [3*PORTS-1:0]         error_event,
  input  logic [BANKS-1:0]           conflict
);

  localparam logic [1:0] KIND_CONFIG = 2'd0;
  localparam logic [1:0] KIND_STATUS_READ = 2'd1;
  localparam logic [1:0] KIND_STATUS_WRITE = 2'd2;

  logic                   reg_active;
  logic                   request_seen;
  logic                   take;
  logic                   take_config;
  logic                   take_read;
  logic                   take_write;
  logic                   conflict_selected;
  logic [2:0]             bank;
  logic [3*PORTS-1:0]     error;
  logic [3*PORTS-1:0]     error_clear;
  logic [31:0]            conflict_count [BANKS];

  // SYNCHRONIZERS
  ncs_sync u_reg_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (reg_reset_n),
    .sync_out (reg_active)
  );

  ncs_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (xfer_request),
    .sync_out (request_seen)
  );

  // HANDSHAKE
  // The acknowledge follows the request one cycle later, so take is a single
  // cycle. The held fields are stable while the toggles differ.
  assign take = reg_active && request_seen != xfer_acknowledge;
  assign take_config = take && xfer_kind == KIND_CONFIG;
  assign take_read = take && xfer_kind == KIND_STATUS_READ;
  assign take_write = take && xfer_kind == KIND_STATUS_WRITE;

  // The register reset lasts 8 reg_clk cycles, while this side clears the
  // toggle within four clk cycles of it, so the register side finds it at 0
  // when it leaves reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !reg_active) begin
      xfer_acknowledge <= 1'b0;
    end else begin
      xfer_acknowledge <= request_seen;
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_columns <= 11'd1024;
      for (int t = 0; t < PORTS; t++) begin
        tile_bound[t] <= 10'(256 * t + 255);
      end
    end else if (take_config) begin
      {tile_bound, frame_columns} <= xfer_config;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !reg_active) begin
      config_valid <= 1'b0;
    end else if (take_config) begin
      config_valid <= 1'b1;
    end
  end

  // STATUS DECODE
  // The register side sends only status addresses, so bit 6 separates
  // CONFLICT_B (0x40 + 4b) from ERROR (0x20).
  assign conflict_selected = xfer_address[6];
  assign bank = xfer_address[4:2];

  // ERROR
  assign error_clear = take_write && !conflict_selected ? xfer_write_data[3*PORTS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error | error_event) & ~error_clear;
    end
  end

  // CONFLICT COUNTERS
  for (genvar b = 0; b < BANKS; b++) begin : g_conflict
    logic clear;

    assign clear = take_write && conflict_selected && bank == 3'(b);

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        conflict_count[b] <= '0;
      end else if (conflict[b] && conflict_count[b] != '1) begin
        conflict_count[b] <= conflict_count[b] + 1'b1;
      end
    end
  end

  // READ DATA
  // Loaded at the edge that flips the acknowledge, and taken by the register
  // side two reg_clk cycles later at the earliest. There is no reset, because
  // the register side may still be taking the word when a core reset begins.
  always_ff @(posedge clk) begin
    if (take_read) begin
      if (conflict_selected) begin
        xfer_read_data <= conflict_count[bank];
      end else begin
        xfer_read_data <= 32'(error);
      end
    end
  end

  // ASSERTIONS
  held_fields_stable : assert property (@(posedge clk) disable iff (!rst_n)
    !($past(take) && {xfer_kind, xfer_address, xfer_write_data, xfer_config}
      != $past({xfer_kind, xfer_address, xfer_write_data, xfer_config})));

  acknowledge_cleared : assert property (@(posedge clk) disable iff (!rst_n)
    !(!$past(reg_active) && (xfer_acknowledge || config_valid)));

endmodule
