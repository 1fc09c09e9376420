// Return station that carries one bank's response to the port collection buses.
module ncs_return_station
  import ncs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  input  logic                      rsp_valid,
  input  logic [1:0]                rsp_port,
  input  logic                      rsp_edge,
  input  logic [TAG_WIDTH-1:0]      rsp_tag,
  input  logic [DATA_WIDTH-1:0]     rsp_data,

  output logic [PORTS-1:0]          station_select,   // one-hot port of a held response
  output logic                      station_edge,
  output logic [RESPONSE_WIDTH-1:0] station_data      // {tag, data}
);

  // PORT SELECT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_select <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        station_select[p] <= rsp_valid && rsp_port == 2'(p);
      end
    end
  end

  // PAYLOAD
  logic payload_clk;

  ncs_clock_gate u_gate (
    .clk         (clk),
    .enable      (rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    station_edge <= rsp_edge;
    station_data <= {rsp_tag, rsp_data};
  end

endmodule
