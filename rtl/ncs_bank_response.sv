// Response FIFO, return report and output register of a bank.
module ncs_bank_response
  import ncs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [1:0]            push_port,
  input  logic                  push_edge,
  input  logic [TAG_WIDTH-1:0]  push_tag,
  input  logic [DATA_WIDTH-1:0] push_data,
  input  logic                  granted_read,   // enters stage R next cycle
  input  logic [1:0]            granted_port,
  output logic                  slot_free,

  output logic [1:0]            ret_valid,
  output logic [1:0]            ret_port0,
  output logic [1:0]            ret_port1,
  input  logic                  ret_grant,

  output logic                  rsp_valid,
  output logic [1:0]            rsp_port,
  output logic                  rsp_edge,
  output logic [TAG_WIDTH-1:0]  rsp_tag,
  output logic [DATA_WIDTH-1:0] rsp_data
);

  localparam int DEPTH = 4;
  localparam int ENTRY_WIDTH = 2 + 1 + TAG_WIDTH + DATA_WIDTH;

  logic [ENTRY_WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0]       write_slot;
  logic [DEPTH-1:0]       read_slot;
  logic [2:0]             count;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] data;

    ncs_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= {push_port, push_edge, push_tag, push_data};
    end

    assign entry[i] = data;
  end

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (ret_grant) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      count <= count + 3'(push) - 3'(ret_grant);
    end
  end

  // SLOTS
  // A read granted in this cycle is pushed in the next one, and the read now
  // in stage R already holds a slot.
  logic [2:0] queued;

  assign queued = count + 3'(push);
  assign slot_free = queued <= 3'd3;

  // OLDEST ENTRIES
  // The head reads as zero in reset so that the output register clears.
  logic [ENTRY_WIDTH-1:0] head;
  logic [2:0][1:0]        oldest_port;

  always_comb begin
    head = '0;
    oldest_port = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_slot[i] && rst_n) begin
        head |= entry[i];
      end
      for (int k = 0; k < 3; k++) begin
        if (read_slot[(i + DEPTH - k) % DEPTH]) begin
          oldest_port[k] |= entry[i][ENTRY_WIDTH-1 -: 2];
        end
      end
    end
  end

  // RETURN REPORT
  // Every term but ret_grant is settled early, and ret_grant only picks
  // between two precomputed candidates at the end.
  logic [3:0]      candidates;
  logic [2:0][1:0] candidate_port;

  assign candidates = 4'(queued) + 4'(granted_read);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (count > 3'(k)) begin
        candidate_port[k] = oldest_port[k];
      end else if (queued > 3'(k)) begin
        candidate_port[k] = push_port;
      end else begin
        candidate_port[k] = granted_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 2'b00;
      ret_port0 <= 2'd0;
      ret_port1 <= 2'd0;
    end else if (ret_grant) begin
      ret_valid <= {candidates > 4'd2, candidates > 4'd1};
      ret_port0 <= candidate_port[1];
      ret_port1 <= candidate_port[2];
    end else begin
      ret_valid <= {candidates > 4'd1, candidates > 4'd0};
      ret_port0 <= candidate_port[0];
      ret_port1 <= candidate_port[1];
    end
  end

  // OUTPUT REGISTER
  // The data holds its last response while rsp_valid is low.
  logic output_clk;

  ncs_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (ret_grant || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {rsp_port, rsp_edge, rsp_tag, rsp_data} <= head;
  end

  always_ff @(posedge clk) begin
    rsp_valid <= ret_grant && rst_n;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(ret_grant && count == 3'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !(push && count == 3'(DEPTH)));

endmodule
