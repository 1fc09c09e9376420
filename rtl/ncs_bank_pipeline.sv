// Access stages A, R and W of the bank memories, with forwarding and byte merge.
module ncs_bank_pipeline
  import ncs_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Stage A
  input  logic [PORTS-1:0]                   grant,
  input  logic [PORTS-1:0]                   head_read,
  input  logic [PORTS-1:0]                   head_edge,
  input  logic [PORTS-1:0][2:0]              head_resource,
  input  logic [PORTS-1:0][7:0]              head_address,
  output logic                               granted_read,
  output logic [1:0]                         granted_port,

  // Stage R
  input  logic [PORTS-1:0][BREQ_TAG_MSB:0]   taken_payload,
  output logic                               push,
  output logic [1:0]                         push_port,
  output logic                               push_edge,
  output logic [TAG_WIDTH-1:0]               push_tag,
  output logic [DATA_WIDTH-1:0]              push_data,

  // Memories, indexed by resource: context, line 0, line 1
  output logic [2:0]                         busy,
  output logic [2:0]                         sram_enable,
  output logic [2:0]                         sram_write,
  output logic [2:0][7:0]                    sram_address,  // context uses bits 7:1
  output logic [DATA_WIDTH-1:0]              sram_write_data,
  input  logic [2:0][DATA_WIDTH-1:0]         sram_read_data
);

  // STAGE A
  logic       granted_update;
  logic       granted_edge;
  logic [2:0] granted_resource;
  logic [7:0] granted_address;

  always_comb begin
    granted_read = 1'b0;
    granted_update = 1'b0;
    granted_edge = 1'b0;
    granted_resource = '0;
    granted_address = '0;
    for (int q = 0; q < PORTS; q++) begin
      if (grant[q]) begin
        granted_read |= head_read[q];
        granted_update |= !head_read[q];
        granted_edge |= head_edge[q];
        granted_resource |= head_resource[q];
        granted_address |= head_address[q];
      end
    end
  end

  assign granted_port = {grant[3] | grant[2], grant[3] | grant[1]};

  // STAGE R REGISTER
  logic                  read_r;
  logic                  update_r;
  logic                  edge_r;
  logic [2:0]            resource_r;
  logic [7:0]            address_r;
  logic [PORTS-1:0]      grant_r;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_r <= 1'b0;
      update_r <= 1'b0;
      resource_r <= '0;
    end else begin
      read_r <= granted_read;
      update_r <= granted_update;
      resource_r <= granted_resource;
    end
  end

  always_ff @(posedge clk) begin
    edge_r <= granted_edge;
    address_r <= granted_address;
    grant_r <= grant;
  end

  // STAGE R
  // Mask and data are read from the queue slot that was taken in stage A. That
  // slot cannot be written again before the end of stage R, because the top
  // never writes a full queue, and this keeps the wide data off the grant path.
  logic [BREQ_TAG_MSB:0]   payload;
  logic [DATA_WIDTH-1:0]   memory_word;
  logic [DATA_WIDTH-1:0]   word;
  logic [DATA_WIDTH-1:0]   merged;
  logic [2:0]              resource_w;
  logic [7:0]              address_w;
  logic [DATA_WIDTH-1:0]   data_w;
  logic                    forward;

  always_comb begin
    payload = '0;
    for (int q = 0; q < PORTS; q++) begin
      if (grant_r[q]) begin
        payload |= taken_payload[q];
      end
    end
  end

  always_comb begin
    memory_word = '0;
    for (int r = 0; r < 3; r++) begin
      if (resource_r[r]) begin
        memory_word |= sram_read_data[r];
      end
    end
  end

  assign forward = (resource_w & resource_r) != 3'b000 && address_w == address_r;
  assign word = forward ? data_w : memory_word;

  always_comb begin
    for (int b = 0; b < MASK_WIDTH; b++) begin
      merged[8*b +: 8] = payload[BREQ_MASK_LSB + b] ? payload[8*b +: 8] : word[8*b +: 8];
    end
  end

  assign push = read_r;
  assign push_port = {grant_r[3] | grant_r[2], grant_r[3] | grant_r[1]};
  assign push_edge = edge_r;
  assign push_tag = payload[BREQ_TAG_MSB:BREQ_TAG_LSB];
  assign push_data = word;

  // WRITE REGISTER
  logic write_clk;

  ncs_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (update_r),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resource_w <= '0;
    end else begin
      resource_w <= update_r ? resource_r : 3'b000;
    end
  end

  always_ff @(posedge write_clk) begin
    address_w <= address_r;
    data_w <= merged;
  end

  // MEMORY PINS
  // Stage W owns a resource in its cycle. The arbiter grants no head of a busy
  // resource, so the write address can simply override the granted one.
  assign busy = resource_w;

  always_comb begin
    for (int r = 0; r < 3; r++) begin
      sram_enable[r] = rst_n && (resource_w[r] || granted_resource[r]);
      sram_write[r] = resource_w[r];
      sram_address[r] = resource_w[r] ? address_w : granted_address;
    end
  end

  assign sram_write_data = data_w;

endmodule
