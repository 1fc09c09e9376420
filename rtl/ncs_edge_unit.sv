// Boundary snapshot buffers between neighbouring tiles.
module ncs_edge_unit
  import ncs_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       scan_en,

  input  logic [BOUNDARIES-1:0]                      reserve,
  input  logic [BOUNDARIES-1:0][TAG_WIDTH-1:0]       reserve_tag,

  input  logic [BOUNDARIES-1:0]                      collect_edge,    // edge flag of the collection bus
  input  logic [BOUNDARIES-1:0][RESPONSE_WIDTH-1:0]  response,        // port output register, {tag, data}

  output logic [BOUNDARIES-1:0]                      buffer_free,
  output logic [BOUNDARIES-1:0]                      ready,
  output logic [BOUNDARIES-1:0][DATA_WIDTH-1:0]      data,
  input  logic [BOUNDARIES-1:0]                      ack
);

  // Buffer A holds the oldest snapshot and drives the port, buffer B the next
  // one. Taking A moves B into A, so the outputs come straight from registers.
  for (genvar k = 0; k < BOUNDARIES; k++) begin : g_boundary
    logic                  response_edge;   // port output register holds an edge response
    logic [TAG_WIDTH-1:0]  response_tag;
    logic [DATA_WIDTH-1:0] response_data;

    logic                  a_reserved;
    logic                  a_full;
    logic [TAG_WIDTH-1:0]  a_tag;
    logic [DATA_WIDTH-1:0] a_data;
    logic                  b_reserved;
    logic                  b_full;
    logic [TAG_WIDTH-1:0]  b_tag;
    logic [DATA_WIDTH-1:0] b_data;

    logic                  take;            // registered ack of buffer A
    logic                  fill_a;
    logic                  fill_b;
    logic                  a_free;
    logic                  b_free;
    logic                  stay_a_reserved;
    logic                  stay_a_full;
    logic                  stay_b_reserved;
    logic                  stay_b_full;
    logic                  shift_a_reserved;
    logic                  shift_a_full;

    // RESPONSE FLAG
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        response_edge <= 1'b0;
      end else begin
        response_edge <= collect_edge[k];
      end
    end

    assign response_tag = response[k][RESPONSE_WIDTH-1:DATA_WIDTH];
    assign response_data = response[k][DATA_WIDTH-1:0];

    // ACK
    // The ack arrives late from the south edge, so it is registered first and
    // acted on in the next cycle. ready falls in that cycle, so the engine never
    // sees the taken snapshot twice.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        take <= 1'b0;
      end else begin
        take <= ack[k] && ready[k];
      end
    end

    // EVENTS
    assign fill_a = response_edge && a_reserved && response_tag == a_tag;
    assign fill_b = response_edge && b_reserved && response_tag == b_tag;
    assign a_free = !a_reserved && !a_full;
    assign b_free = !b_reserved && !b_full;

    // NEXT STATE
    // A reservation always finds B free, so B is free after a shift.
    assign stay_a_reserved = (a_reserved && !fill_a) || (reserve[k] && a_free);
    assign stay_a_full = a_full || fill_a;
    assign stay_b_reserved = (b_reserved && !fill_b) || (reserve[k] && !a_free);
    assign stay_b_full = b_full || fill_b;
    assign shift_a_reserved = (b_reserved && !fill_b) || reserve[k];
    assign shift_a_full = b_full || fill_b;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        a_reserved <= 1'b0;
        a_full <= 1'b0;
        b_reserved <= 1'b0;
        b_full <= 1'b0;
        buffer_free[k] <= 1'b0;
      end else begin
        a_reserved <= take ? shift_a_reserved : stay_a_reserved;
        a_full <= take ? shift_a_full : stay_a_full;
        b_reserved <= !take && stay_b_reserved;
        b_full <= !take && stay_b_full;
        buffer_free[k] <= take || (!stay_b_reserved && !stay_b_full);
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        a_tag <= b_free ? reserve_tag[k] : b_tag;
      end else if (reserve[k] && a_free) begin
        a_tag <= reserve_tag[k];
      end
    end

    always_ff @(posedge clk) begin
      if (reserve[k] && !a_free) begin
        b_tag <= reserve_tag[k];
      end
    end

    assign ready[k] = a_full && !take;

    // BUFFER A DATA
    // Both selects are low in reset, so the gate loads zero then.
    logic a_clk;
    logic a_from_b;
    logic a_from_response;

    assign a_from_b = rst_n && take && b_full;
    assign a_from_response = rst_n && (fill_a || (take && fill_b));

    ncs_clock_gate u_a_gate (
      .clk         (clk),
      .enable      (a_from_b || a_from_response || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (a_clk)
    );

    always_ff @(posedge a_clk) begin
      a_data <= ({DATA_WIDTH{a_from_b}} & b_data) | ({DATA_WIDTH{a_from_response}} & response_data);
    end

    assign data[k] = a_data;

    // BUFFER B DATA
    logic b_clk;

    ncs_clock_gate u_b_gate (
      .clk         (clk),
      .enable      (fill_b),
      .test_enable (scan_en),
      .gated_clk   (b_clk)
    );

    always_ff @(posedge b_clk) begin
      b_data <= response_data;
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (!rst_n) !(reserve[k] && !buffer_free[k]));
    assert property (@(posedge clk) disable iff (!rst_n) !((b_reserved || b_full) && !a_reserved && !a_full));
    assert property (@(posedge clk) disable iff (!rst_n) !(response_edge && !fill_a && !fill_b));
  end

endmodule
