// Tile port with its input buffer, head decode, credits, request station and response register.
module ncs_tile_port
  import ncs_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic [REQUEST_WIDTH-1:0]      req_data,
  output logic                          rsp_valid,
  output logic [RESPONSE_WIDTH-1:0]     rsp_data,

  input  logic                          config_valid,
  input  logic [COLUMN_WIDTH:0]         frame_columns,
  input  logic [COLUMN_WIDTH-1:0]       tile_bound,

  output logic [BANKS-1:0]              bank_valid,
  output logic [BANK_REQUEST_WIDTH-1:0] bank_request,
  input  logic [BANKS-1:0]              bank_credit,

  input  logic                          edge_free,       // a boundary buffer can be reserved
  output logic                          edge_reserve,
  output logic [TAG_WIDTH-1:0]          edge_tag,

  input  logic                          collect_valid,
  input  logic [RESPONSE_WIDTH-1:0]     collect_data,

  output logic                          error_read,
  output logic                          error_update,
  output logic                          error_reserved
);

  localparam bit HAS_BOUNDARY = PORT < BOUNDARIES;
  localparam int CREDIT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int BANK_WIDTH = COLUMN_WIDTH - LOCAL_COLUMN_WIDTH;

  typedef struct packed {
    logic [1:0]              op;
    logic                    space;
    logic [1:0]              word;
    logic [COLUMN_WIDTH-1:0] column;
  } header_t;

  typedef struct packed {
    logic [MASK_WIDTH-1:0]   mask;
    logic [DATA_WIDTH-1:0]   data;
  } payload_t;

  function automatic logic [BANKS-1:0] one_hot(input logic [BANK_WIDTH-1:0] bank);
    one_hot = '0;
    one_hot[bank] = 1'b1;
  endfunction

  // INPUT BUFFER
  // Payloads stay in two entries picked by pointers. The header of the oldest
  // request moves into a fixed register with its bank decoded, so the decode
  // starts at flops and not behind the entry mux.
  header_t          incoming_header;
  payload_t         incoming_payload;
  header_t          next_header;
  header_t          head;
  logic [BANKS-1:0] head_bank;   // one-hot bank of the head's column
  header_t          second;
  payload_t         payload [2];
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             write_pointer;
  logic             read_pointer;
  logic             head_valid;
  logic             accept;
  logic             pop;

  assign incoming_header.op = req_data[REQ_OP_MSB:REQ_OP_LSB];
  assign incoming_header.space = req_data[REQ_SPACE];
  assign incoming_header.word = req_data[REQ_WORD_MSB:REQ_WORD_LSB];
  assign incoming_header.column = req_data[REQ_COLUMN_MSB:REQ_COLUMN_LSB];
  assign incoming_payload.mask = req_data[REQ_MASK_MSB:REQ_MASK_LSB];
  assign incoming_payload.data = req_data[DATA_WIDTH-1:0];

  assign accept = req_valid && req_ready;
  assign head_valid = count != 2'd0;
  assign count_next = count + 2'(accept) - 2'(pop);

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic     entry_clk;
    payload_t stored;

    ncs_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_pointer == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming_payload;
    end

    assign payload[i] = stored;
  end

  // The port accepts nothing while it holds two, so second is free to load.
  assign next_header = count == 2'd2 ? second : incoming_header;

  always_ff @(posedge clk) begin
    if (pop || !head_valid) begin
      head <= next_header;
      head_bank <= one_hot(next_header.column[BANK_WIDTH-1:0]);
    end
    if (accept) begin
      second <= incoming_header;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ pop;
      req_ready <= config_valid && count_next != 2'd2;
    end
  end

  // CONFIGURATION COPY
  // The configuration registers sit at the west end. A local copy keeps that
  // wire out of the decode, and its one cycle of lag is far shorter than the
  // register handshake takes to acknowledge a write.
  logic [COLUMN_WIDTH:0]         frame_limit;
  logic [LOCAL_COLUMN_WIDTH-1:0] bound_local;
  logic [BANKS-1:0]              bound_bank;

  always_ff @(posedge clk) begin
    frame_limit <= frame_columns;
    bound_local <= tile_bound[COLUMN_WIDTH-1:BANK_WIDTH];
    bound_bank <= one_hot(tile_bound[BANK_WIDTH-1:0]);
  end

  // HEAD DECODE
  payload_t                      head_payload;
  logic                          is_read;
  logic                          is_update;
  logic                          is_edge;
  logic                          is_reserved;
  logic                          out_of_frame;
  logic [LOCAL_COLUMN_WIDTH-1:0] target_local;
  logic [BANKS-1:0]              target_bank;
  logic [BANKS-1:0]              credit_available;
  logic                          credit_ready;
  logic                          buffer_ready;
  logic                          drop;
  logic                          send;
  logic [1:0]                    bank_op;
  logic                          bank_space;
  logic [TAG_WIDTH-1:0]          tag;

  assign head_payload = payload[read_pointer];

  assign is_read = head.op == OP_READ;
  assign is_update = head.op == OP_UPDATE;
  assign is_edge = head.op == OP_EDGE;
  assign is_reserved = head.op == OP_RESERVED;

  assign out_of_frame = {1'b0, head.column} >= frame_limit;
  assign target_local = is_edge ? bound_local : head.column[COLUMN_WIDTH-1:BANK_WIDTH];
  assign target_bank = is_edge ? bound_bank : head_bank;

  assign credit_ready = |(target_bank & credit_available);
  assign buffer_ready = !(HAS_BOUNDARY && is_edge) || edge_free;
  assign drop = is_reserved || (is_update && out_of_frame);
  assign send = head_valid && !drop && credit_ready && buffer_ready;
  assign pop = send || (head_valid && drop);

  always_comb begin
    unique case (head.op)
      OP_READ:   bank_op = out_of_frame ? BANK_OP_VOID : BANK_OP_READ;
      OP_UPDATE: bank_op = BANK_OP_UPDATE;
      default:   bank_op = HAS_BOUNDARY ? BANK_OP_EDGE : BANK_OP_READ;
    endcase
  end

  assign bank_space = is_edge ? SPACE_CONTEXT : head.space;

  // TAG
  // Requests leave the head in acceptance order, so counting them here gives
  // the same number as counting at acceptance, without a tag in each entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= '0;
    end else if (pop) begin
      tag <= tag + 1'b1;
    end
  end

  // CREDITS
  logic [BANKS-1:0] credit_used;

  assign credit_used = send ? target_bank : '0;

  for (genvar b = 0; b < BANKS; b++) begin : g_credit
    logic [CREDIT_WIDTH-1:0] credits;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= CREDIT_WIDTH'(QUEUE_DEPTH);
      end else if (bank_credit[b] && !credit_used[b]) begin
        credits <= credits + 1'b1;
      end else if (credit_used[b] && !bank_credit[b]) begin
        credits <= credits - 1'b1;
      end
    end

    assign credit_available[b] = credits != '0;

    assert property (@(posedge clk) disable iff (!rst_n)
      !(bank_credit[b] && !credit_used[b] && credits == CREDIT_WIDTH'(QUEUE_DEPTH)));
    assert property (@(posedge clk) disable iff (!rst_n)
      !(credit_used[b] && !bank_credit[b] && credits == '0));
  end

  // REQUEST STATION
  logic                          station_clk;
  logic [BANK_REQUEST_WIDTH-1:0] station;

  ncs_clock_gate u_station_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (station_clk)
  );

  assign station[BREQ_OP_MSB:BREQ_OP_LSB] = bank_op;
  assign station[BREQ_SPACE] = bank_space;
  assign station[BREQ_WORD_MSB:BREQ_WORD_LSB] = head.word;
  assign station[BREQ_COLUMN_MSB:BREQ_COLUMN_LSB] = target_local;
  assign station[BREQ_TAG_MSB:BREQ_TAG_LSB] = tag;
  assign station[BREQ_MASK_MSB:BREQ_MASK_LSB] = head_payload.mask;
  assign station[DATA_WIDTH-1:0] = head_payload.data;

  always_ff @(posedge station_clk) begin
    bank_request <= station;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= credit_used;
    end
  end

  // EDGE RESERVATION
  assign edge_reserve = HAS_BOUNDARY && send && is_edge;
  assign edge_tag = tag;

  // ERROR PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_read <= 1'b0;
      error_update <= 1'b0;
      error_reserved <= 1'b0;
    end else begin
      error_read <= send && is_read && out_of_frame;
      error_update <= pop && is_update && out_of_frame;
      error_reserved <= pop && is_reserved;
    end
  end

  // OUTPUT REGISTER
  // The data follows the collection bus, which is zero between responses.
  always_ff @(posedge clk) begin
    rsp_data <= collect_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= collect_valid;
    end
  end

endmodule
