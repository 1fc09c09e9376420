// Return arbiter that lets each bank send one response per cycle and each port take one.
module ncs_return_arbiter
  import ncs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [BANKS-1:0][1:0]     ret_valid,
  input  logic [BANKS-1:0][1:0]     ret_port0,
  input  logic [BANKS-1:0][1:0]     ret_port1,

  output logic [BANKS-1:0]          ret_grant
);

  // HEADS
  // A bank granted in the previous cycle reports the entry that is leaving
  // as its oldest, so its second entry is the head.
  logic [BANKS-1:0]      head_valid;
  logic [BANKS-1:0][1:0] head_port;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      head_valid[b] = ret_grant[b] ? ret_valid[b][1] : ret_valid[b][0];
      head_port[b] = ret_grant[b] ? ret_port1[b] : ret_port0[b];
    end
  end

  // ROUND ROBIN PER PORT
  logic [PORTS-1:0][BANKS-1:0] request;
  logic [PORTS-1:0][BANKS-1:0] grant;
  logic [BANKS-1:0]            granted;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [BANKS-1:0] priority_mask;   // banks after the last one granted
    logic [BANKS-1:0] masked;
    logic [BANKS-1:0] candidates;

    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        request[p][b] = head_valid[b] && head_port[b] == 2'(p);
      end
    end

    assign masked = request[p] & priority_mask;
    assign candidates = |masked ? masked : request[p];

    // Lowest candidate
    assign grant[p] = candidates & (~candidates + 1'b1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        priority_mask <= '0;
      end else if (|request[p]) begin
        priority_mask <= ~(grant[p] | (grant[p] - 1'b1));
      end
    end
  end

  always_comb begin
    granted = '0;
    for (int p = 0; p < PORTS; p++) begin
      granted |= grant[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_grant <= '0;
    end else begin
      ret_grant <= granted;
    end
  end

endmodule
