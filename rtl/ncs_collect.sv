// AND-OR collection buses from the return stations to the tile ports.
module ncs_collect
  import ncs_pkg::*;
(
  input  logic [BANKS-1:0][PORTS-1:0]          station_select,
  input  logic [BANKS-1:0]                     station_edge,
  input  logic [BANKS-1:0][RESPONSE_WIDTH-1:0] station_data,

  output logic [PORTS-1:0]                     collect_valid,
  output logic [BOUNDARIES-1:0]                collect_edge,
  output logic [PORTS-1:0][RESPONSE_WIDTH-1:0] collect_data
);

  // The return arbiter sends each port at most one response per cycle, so at
  // most one station selects a port and its bus needs no priority.
  always_comb begin
    collect_valid = '0;
    collect_edge = '0;
    collect_data = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        collect_valid[p] |= station_select[b][p];
        collect_data[p] |= {RESPONSE_WIDTH{station_select[b][p]}} & station_data[b];
      end
    end
    for (int k = 0; k < BOUNDARIES; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        collect_edge[k] |= station_select[b][k] && station_edge[b];
      end
    end
  end

endmodule
