// Request queue of one tile port inside a bank.
module ncs_bank_queue
  import ncs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          write,
  input  logic [BANK_REQUEST_WIDTH-1:0] write_data,
  input  logic                          take,            // head granted

  output logic                          head_valid,
  output logic                          head_read,       // read, edge or void
  output logic                          head_edge,
  output logic [2:0]                    head_resource,   // one-hot: context, line 0, line 1
  output logic [7:0]                    head_address,    // {local column, line word[1]}
  output logic [BREQ_TAG_MSB:0]         taken_payload,   // tag, mask and data of the last entry taken
  output logic                          credit
);

  typedef struct packed {
    logic       read;
    logic       edge_read;
    logic [2:0] resource;
    logic [7:0] address;
  } head_t;

  logic [BANK_REQUEST_WIDTH-1:0]               entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]                      write_slot;
  logic [QUEUE_DEPTH-1:0]                      read_slot;
  logic [QUEUE_DEPTH-1:0]                      next_slot;
  logic [QUEUE_DEPTH-1:0]                      taken_slot;
  logic [2:0]                                  count;
  logic [BANK_REQUEST_WIDTH-1:BREQ_COLUMN_LSB] second;
  head_t                                       head;

  // An edge read is a context read whatever its space bit says
  function automatic head_t decode(logic [BANK_REQUEST_WIDTH-1:BREQ_COLUMN_LSB] request);
    logic [1:0] op;
    logic       line;
    op = request[BREQ_OP_MSB:BREQ_OP_LSB];
    line = request[BREQ_SPACE] == SPACE_LINE && (op == BANK_OP_READ || op == BANK_OP_UPDATE);
    decode.read = op != BANK_OP_UPDATE;
    decode.edge_read = op == BANK_OP_EDGE;
    decode.resource[0] = op != BANK_OP_VOID && !line;
    decode.resource[1] = line && !request[BREQ_WORD_LSB];
    decode.resource[2] = line && request[BREQ_WORD_LSB];
    decode.address = {request[BREQ_COLUMN_MSB:BREQ_COLUMN_LSB], line && request[BREQ_WORD_MSB]};
  endfunction

  // ENTRIES
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic                          entry_clk;
    logic [BANK_REQUEST_WIDTH-1:0] data;

    ncs_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_slot[i] && rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_data;
    end

    assign entry[i] = data;
  end

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= QUEUE_DEPTH'(1);
      read_slot <= QUEUE_DEPTH'(1);
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (write) begin
        write_slot <= {write_slot[QUEUE_DEPTH-2:0], write_slot[QUEUE_DEPTH-1]};
      end
      if (take) begin
        read_slot <= {read_slot[QUEUE_DEPTH-2:0], read_slot[QUEUE_DEPTH-1]};
      end
      count <= count + 3'(write) - 3'(take);
      credit <= take;
    end
  end

  assign next_slot = {read_slot[QUEUE_DEPTH-2:0], read_slot[QUEUE_DEPTH-1]};
  assign taken_slot = {read_slot[0], read_slot[QUEUE_DEPTH-1:1]};

  always_comb begin
    second = '0;
    taken_payload = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (next_slot[i]) begin
        second |= entry[i][BANK_REQUEST_WIDTH-1:BREQ_COLUMN_LSB];
      end
      if (taken_slot[i]) begin
        taken_payload |= entry[i][BREQ_TAG_MSB:0];
      end
    end
  end

  // HEAD REGISTER
  // The head is kept decoded in its own register so that the arbiter and the
  // memory address start from flip-flops, not from the entry mux.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (take) begin
      head_valid <= count > 3'd1 || write;
    end else if (write) begin
      head_valid <= 1'b1;
    end
  end

  // A write becomes the head when the queue is empty or its last entry leaves
  logic write_to_head;

  assign write_to_head = write && (!head_valid || (take && count == 3'd1));

  always_ff @(posedge clk) begin
    if (write_to_head) begin
      head <= decode(write_data[BANK_REQUEST_WIDTH-1:BREQ_COLUMN_LSB]);
    end else if (take) begin
      head <= decode(second);
    end
  end

  assign head_read = head.read;
  assign head_edge = head.edge_read;
  assign head_resource = head.resource;
  assign head_address = head.address;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(write && count == 3'(QUEUE_DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) !(take && !head_valid));

endmodule
