`timescale 1ns/1ps
module ncs_reset_x_tb;

  localparam realtime CLK_HALF = 0.4717;        // 943.4 ps core clock
  localparam realtime REG_CLK_HALF = 2.5;
  localparam realtime REG_CLK_PHASE = 1.3;      // keeps the two clocks' edges apart
  localparam int HOLD_CYCLES = 200;             // clk cycles with both resets low
  localparam int READY_LIMIT = 1000;
  localparam int RESPONSE_LIMIT = 40;
  localparam int ACK_LIMIT = 40;                // reg_clk cycles
  localparam int RUN_CYCLES = 3000;             // clk cycles after the release
  localparam int CONTROLS = 15;

  // PORTS OF THE STORE
  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [3:0]   req_valid = '0;
  logic [159:0] req_data [4];
  wire  [3:0]   req_ready;
  wire  [3:0]   rsp_valid;
  wire  [135:0] rsp_data [4];
  wire  [2:0]   edge_free;
  wire  [2:0]   edge_ready;
  wire  [127:0] edge_data [3];
  logic [2:0]   edge_ack = '0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;

  initial begin
    for (int p = 0; p < 4; p++) begin
      req_data[p] = '0;
    end
  end

  ncs_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .tile0_req_valid (req_valid[0]),
    .tile0_req_ready (req_ready[0]),
    .tile0_req_data  (req_data[0]),
    .tile0_rsp_valid (rsp_valid[0]),
    .tile0_rsp_data  (rsp_data[0]),
    .tile1_req_valid (req_valid[1]),
    .tile1_req_ready (req_ready[1]),
    .tile1_req_data  (req_data[1]),
    .tile1_rsp_valid (rsp_valid[1]),
    .tile1_rsp_data  (rsp_data[1]),
    .tile2_req_valid (req_valid[2]),
    .tile2_req_ready (req_ready[2]),
    .tile2_req_data  (req_data[2]),
    .tile2_rsp_valid (rsp_valid[2]),
    .tile2_rsp_data  (rsp_data[2]),
    .tile3_req_valid (req_valid[3]),
    .tile3_req_ready (req_ready[3]),
    .tile3_req_data  (req_data[3]),
    .tile3_rsp_valid (rsp_valid[3]),
    .tile3_rsp_data  (rsp_data[3]),
    .tile0_edge_free (edge_free[0]),
    .tile1_edge_free (edge_free[1]),
    .tile2_edge_free (edge_free[2]),
    .edge0_ready     (edge_ready[0]),
    .edge0_data      (edge_data[0]),
    .edge0_ack       (edge_ack[0]),
    .edge1_ready     (edge_ready[1]),
    .edge1_data      (edge_data[1]),
    .edge1_ack       (edge_ack[1]),
    .edge2_ready     (edge_ready[2]),
    .edge2_data      (edge_data[2]),
    .edge2_ack       (edge_ack[2]),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLOCKS
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(REG_CLK_PHASE);
    forever #(REG_CLK_HALF) reg_clk = ~reg_clk;
  end

  // CONTROL OUTPUTS
  wire [CONTROLS-1:0] control = {req_ready, rsp_valid, edge_free, edge_ready, reg_ack};
  string names [CONTROLS] = '{
    "tile3_req_ready", "tile2_req_ready", "tile1_req_ready", "tile0_req_ready",
    "tile3_rsp_valid", "tile2_rsp_valid", "tile1_rsp_valid", "tile0_rsp_valid",
    "tile2_edge_free", "tile1_edge_free", "tile0_edge_free",
    "edge2_ready", "edge1_ready", "edge0_ready",
    "reg_ack"
  };

  bit checking = 1'b0;
  int samples = 0;
  int unknown [CONTROLS];
  realtime first_unknown [CONTROLS];
  int failures = 0;

  // Each output is judged at both clocks' falling edges, away from the
  // rising edges that change it.
  task automatic judge();
    logic value;
    samples++;
    for (int i = 0; i < CONTROLS; i++) begin
      value = control[CONTROLS-1-i];
      if (value !== 1'b0 && value !== 1'b1) begin
        if (unknown[i] == 0) begin
          first_unknown[i] = $realtime;
          $display("X at %0.3f ns: %s is %b", $realtime, names[i], value);
        end
        unknown[i]++;
      end
    end
  endtask

  always @(negedge clk) if (checking) judge();
  always @(negedge reg_clk) if (checking) judge();

  task automatic fail(input string text);
    failures++;
    $display("FAIL %s", text);
  endtask

  // SEQUENCE
  int ready_cycle;
  int waited;

  initial begin
    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i] = 0;
    end

    // Both resets low with both clocks running. The judging starts halfway,
    // once both synchronizers have passed the reset on.
    repeat (HOLD_CYCLES / 2) @(posedge clk);
    checking = 1'b1;
    $display("judging from %0.3f ns, in reset", $realtime);
    repeat (HOLD_CYCLES / 2) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    @(negedge reg_clk) reg_rst_n = 1'b1;
    $display("both resets released at %0.3f ns", $realtime);

    // Reset stretch and configuration transfer
    ready_cycle = -1;
    for (int cycle = 0; cycle < READY_LIMIT && ready_cycle < 0; cycle++) begin
      @(posedge clk);
      if (req_ready === 4'hf) ready_cycle = cycle;
    end
    if (ready_cycle < 0) fail($sformatf("the tile ports are not ready %0d cycles after the release", READY_LIMIT));
    else $display("every tile port ready %0d clk cycles after the release", ready_cycle);

    // One register read, so that reg_ack pulses
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_addr = 16'h0000;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    @(negedge reg_clk) reg_req = 1'b0;
    if (waited >= ACK_LIMIT) fail("no reg_ack for a read of FRAME_COLUMNS");
    else $display("reg_ack %0d reg_clk cycles after reg_req", waited);

    // One context read of column 0 at tile port 0, so that tile0_rsp_valid pulses
    @(negedge clk);
    req_valid[0] = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (req_ready[0] !== 1'b1 && waited < RESPONSE_LIMIT);
    @(negedge clk) req_valid[0] = 1'b0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (rsp_valid[0] !== 1'b1 && waited < RESPONSE_LIMIT);
    if (waited >= RESPONSE_LIMIT) fail("no response to a read at tile port 0");
    else $display("tile0_rsp_valid %0d clk cycles after the read", waited);

    repeat (RUN_CYCLES) @(posedge clk);
    checking = 1'b0;

    // SUMMARY
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] != 0) begin
        fail($sformatf("%s unknown in %0d of %0d samples, first at %0.3f ns", names[i], unknown[i], samples,
                       first_unknown[i]));
      end
    end
    $display("checked %0d control outputs at %0d samples each:", CONTROLS, samples);
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] == 0) $display("  %s: known", names[i]);
      else $display("  %s: UNKNOWN", names[i]);
    end
    $display("RESET X %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
