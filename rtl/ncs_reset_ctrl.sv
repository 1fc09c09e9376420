// Reset synchronizers and stretchers of the core and register domains.
module ncs_reset_ctrl
  import ncs_pkg::*;
(
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic core_reset_n,
  output logic reg_reset_n
);

  localparam int CORE_COUNT_WIDTH = $clog2(CORE_RESET_STRETCH);
  localparam int REG_COUNT_WIDTH = $clog2(REG_RESET_STRETCH);

  logic                        core_sync_n;
  logic [CORE_COUNT_WIDTH-1:0] core_count;
  logic                        core_stretched_n;
  logic                        reg_sync_n;
  logic [REG_COUNT_WIDTH-1:0]  reg_count;
  logic                        reg_stretched_n;

  // Each stretched reset outlasts the time that the other domain takes to see
  // it, clear its handshake toggle and let that clear come back.

  // CORE DOMAIN
  ncs_sync u_core_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (core_sync_n)
  );

  always_ff @(posedge clk) begin
    if (!core_sync_n) begin
      core_count <= '0;
      core_stretched_n <= 1'b0;
    end else if (!core_stretched_n) begin
      core_count <= core_count + 1'b1;
      core_stretched_n <= core_count == CORE_COUNT_WIDTH'(CORE_RESET_STRETCH - 1);
    end
  end

  // REGISTER DOMAIN
  ncs_sync u_reg_sync (
    .clk      (reg_clk),
    .rst_n    (1'b1),
    .async_in (reg_rst_n),
    .sync_out (reg_sync_n)
  );

  always_ff @(posedge reg_clk) begin
    if (!reg_sync_n) begin
      reg_count <= '0;
      reg_stretched_n <= 1'b0;
    end else if (!reg_stretched_n) begin
      reg_count <= reg_count + 1'b1;
      reg_stretched_n <= reg_count == REG_COUNT_WIDTH'(REG_RESET_STRETCH - 1);
    end
  end

  // TEST BYPASS
  assign core_reset_n = test_mode ? rst_n : core_stretched_n;
  assign reg_reset_n = test_mode ? reg_rst_n : reg_stretched_n;

endmodule
