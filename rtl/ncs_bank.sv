// One bank partition of the context store.
module ncs_bank
  import ncs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          scan_en,
  input  logic [BANK_CHAINS-1:0]        scan_in,
  output logic [BANK_CHAINS-1:0]        scan_out,

  input  logic                          req0_valid,
  input  logic [BANK_REQUEST_WIDTH-1:0] req0_data,
  input  logic                          req1_valid,
  input  logic [BANK_REQUEST_WIDTH-1:0] req1_data,
  input  logic                          req2_valid,
  input  logic [BANK_REQUEST_WIDTH-1:0] req2_data,
  input  logic                          req3_valid,
  input  logic [BANK_REQUEST_WIDTH-1:0] req3_data,

  input  logic                          ret_grant,
  output logic [1:0]                    ret_valid,
  output logic [1:0]                    ret_port0,
  output logic [1:0]                    ret_port1,

  output logic                          rsp_valid,
  output logic [1:0]                    rsp_port,
  output logic                          rsp_edge,
  output logic [TAG_WIDTH-1:0]          rsp_tag,
  output logic [DATA_WIDTH-1:0]         rsp_data,

  output logic [PORTS-1:0]              credit,
  output logic                          conflict
);

  // Chains are stitched at layout
  assign scan_out = '0;

  // QUEUES
  logic [PORTS-1:0]                         request_valid;
  logic [PORTS-1:0][BANK_REQUEST_WIDTH-1:0] request_data;
  logic [PORTS-1:0]                         grant;
  logic [PORTS-1:0]                         head_valid;
  logic [PORTS-1:0]                         head_read;
  logic [PORTS-1:0]                         head_edge;
  logic [PORTS-1:0][2:0]                    head_resource;
  logic [PORTS-1:0][7:0]                    head_address;
  logic [PORTS-1:0][BREQ_TAG_MSB:0]         taken_payload;

  assign request_valid = {req3_valid, req2_valid, req1_valid, req0_valid};
  assign request_data = {req3_data, req2_data, req1_data, req0_data};

  for (genvar q = 0; q < PORTS; q++) begin : g_queue
    ncs_bank_queue u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write         (request_valid[q]),
      .write_data    (request_data[q]),
      .take          (grant[q]),
      .head_valid    (head_valid[q]),
      .head_read     (head_read[q]),
      .head_edge     (head_edge[q]),
      .head_resource (head_resource[q]),
      .head_address  (head_address[q]),
      .taken_payload (taken_payload[q]),
      .credit        (credit[q])
    );
  end

  // ARBITER
  logic [2:0] busy;
  logic       slot_free;

  ncs_bank_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_valid    (head_valid),
    .head_read     (head_read),
    .head_resource (head_resource),
    .busy          (busy),
    .slot_free     (slot_free),
    .grant         (grant),
    .conflict      (conflict)
  );

  // ACCESS PIPELINE
  logic                       granted_read;
  logic [1:0]                 granted_port;
  logic                       push;
  logic [1:0]                 push_port;
  logic                       push_edge;
  logic [TAG_WIDTH-1:0]       push_tag;
  logic [DATA_WIDTH-1:0]      push_data;
  logic [2:0]                 sram_enable;
  logic [2:0]                 sram_write;
  logic [2:0][7:0]            sram_address;
  logic [DATA_WIDTH-1:0]      sram_write_data;
  logic [2:0][DATA_WIDTH-1:0] sram_read_data;

  ncs_bank_pipeline u_pipeline (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .grant           (grant),
    .head_read       (head_read),
    .head_edge       (head_edge),
    .head_resource   (head_resource),
    .head_address    (head_address),
    .granted_read    (granted_read),
    .granted_port    (granted_port),
    .taken_payload   (taken_payload),
    .push            (push),
    .push_port       (push_port),
    .push_edge       (push_edge),
    .push_tag        (push_tag),
    .push_data       (push_data),
    .busy            (busy),
    .sram_enable     (sram_enable),
    .sram_write      (sram_write),
    .sram_address    (sram_address),
    .sram_write_data (sram_write_data),
    .sram_read_data  (sram_read_data)
  );

  // MEMORIES
  ncs_sram_ctx u_ctx (
    .clk          (clk),
    .chip_enable  (sram_enable[0]),
    .write_enable (sram_write[0]),
    .address      (sram_address[0][7:1]),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data[0])
  );

  ncs_sram_line u_line0 (
    .clk          (clk),
    .chip_enable  (sram_enable[1]),
    .write_enable (sram_write[1]),
    .address      (sram_address[1]),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data[1])
  );

  ncs_sram_line u_line1 (
    .clk          (clk),
    .chip_enable  (sram_enable[2]),
    .write_enable (sram_write[2]),
    .address      (sram_address[2]),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data[2])
  );

  // RESPONSES
  ncs_bank_response u_response (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push         (push),
    .push_port    (push_port),
    .push_edge    (push_edge),
    .push_tag     (push_tag),
    .push_data    (push_data),
    .granted_read (granted_read),
    .granted_port (granted_port),
    .slot_free    (slot_free),
    .ret_valid    (ret_valid),
    .ret_port0    (ret_port0),
    .ret_port1    (ret_port1),
    .ret_grant    (ret_grant),
    .rsp_valid    (rsp_valid),
    .rsp_port     (rsp_port),
    .rsp_edge     (rsp_edge),
    .rsp_tag      (rsp_tag),
    .rsp_data     (rsp_data)
  );

endmodule
