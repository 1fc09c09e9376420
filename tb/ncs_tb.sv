module ncs_tb;

  import ncs_pkg::*;

  // SCRIPT COMMANDS
  localparam int CMD_END = 0;
  localparam int CMD_PARAM = 1;
  localparam int CMD_REQ = 2;
  localparam int CMD_STEP = 3;
  localparam int CMD_DRAIN = 4;
  localparam int CMD_WAIT_SENT = 5;
  localparam int CMD_REG_WRITE = 6;
  localparam int CMD_REG_READ = 7;
  localparam int CMD_REG_RANGE = 8;
  localparam int CMD_REG_WAIT = 9;
  localparam int CMD_CORE_RESET = 10;
  localparam int CMD_REG_RESET = 11;
  localparam int CMD_EDGE_ACK = 12;
  localparam int CMD_CHECK_EDGE = 13;
  localparam int CMD_CHECK_READY = 14;
  localparam int CMD_QUIET = 15;
  localparam int CMD_MARK = 16;
  localparam int CMD_CHECK_STALLS = 17;
  localparam int CMD_CHECK_STREAK = 18;
  localparam int CMD_HOLD = 19;
  localparam int CMD_RELEASE = 20;
  localparam int CMD_ARM = 21;
  localparam int CMD_ENGINE = 22;
  localparam int CMD_FIGURE_LATENCY = 23;
  localparam int CMD_CHECK_NOT_READY = 24;
  localparam int CMD_WORKLOAD = 25;
  localparam int CMD_WORKLOAD_SUM = 26;
  localparam int CMD_NOTE = 27;
  localparam int CMD_TEST_MODE = 28;
  localparam int CMD_CHECK_ACCEPTED = 29;
  localparam int CMD_REPEAT = 30;
  localparam int WAIT_END = 100;

  // RULES
  localparam int RULE_RESPONSE_BOUND = 0;
  localparam int RULE_RESET_ENTRY = 2;
  localparam int RULE_RESET_HOLD = 3;
  localparam int RULE_DRAIN_IDLE = 4;
  localparam int RULE_CONFIG_READ_ACK = 5;
  localparam int RULE_REGISTER_TIMEOUT = 6;
  localparam int RULE_WATCHDOG = 8;
  localparam int RULE_READY_RETURN = 9;
  localparam int RULE_WORK_REQUESTS = 16;
  localparam int RULE_WORK_FIRST_ROW = 17;
  localparam int RULE_WORK_WARMUP = 18;
  localparam int RULE_WORK_WINDOW = 19;

  // REQUEST FLAGS
  localparam int FLAG_RESPOND = 0;
  localparam int FLAG_EDGE = 1;
  localparam int FLAG_FIGURE = 2;
  localparam int FLAG_NO_BANK = 3;
  localparam int FLAG_MIRROR = 4;

  // WORKLOAD VISITS
  localparam int VISIT_FIRST = 0;              // first row, every word written whole
  localparam int VISIT_FULL = 1;
  localparam int VISIT_LUMA = 2;
  localparam int VISIT_CONTEXT = 3;

  // BENCH SIZES
  localparam int SCRIPT_LINES = 8192;
  localparam int SEND_SLOTS = 2048;
  localparam int ORDER_QUEUES = BANKS + 1;     // the last one holds requests whose bank is uncertain
  localparam int REG_SLOTS = 256;
  localparam int MAX_FAILURES = 20;
  localparam int WAIT_LIMIT = 20000;

  typedef struct packed {
    logic [159:0] request;
    logic [127:0] expected;
    logic [15:0]  care;
    logic [15:0]  limit;
    logic [7:0]   flags;
    logic [7:0]   bank;
    logic [31:0]  index;
  } item_t;

  typedef struct packed {
    logic         write;
    logic         range;
    logic         reset_core;
    logic [15:0]  address;
    logic [31:0]  data;
    logic [31:0]  expected;
    logic [31:0]  mask;
    logic [31:0]  low;
    logic [31:0]  high;
    logic [31:0]  reset_cycles;
  } reg_item_t;

  // PORTS OF THE STORE
  logic                  clk;
  logic                  rst_n;
  logic                  reg_clk;
  logic                  reg_rst_n;
  logic [PORTS-1:0]      req_valid;
  logic [159:0]          req_data [PORTS];
  wire  [PORTS-1:0]      req_ready;
  wire  [PORTS-1:0]      rsp_valid;
  wire  [135:0]          rsp_data [PORTS];
  wire  [BOUNDARIES-1:0] edge_free;
  wire  [BOUNDARIES-1:0] edge_ready;
  wire  [127:0]          edge_data [BOUNDARIES];
  logic [BOUNDARIES-1:0] edge_ack;
  logic                  reg_req;
  logic                  reg_we;
  logic [15:0]           reg_addr;
  logic [31:0]           reg_wdata;
  wire                   reg_ack;
  wire  [31:0]           reg_rdata;
  logic                  scan_en;
  logic                  test_mode;
  logic [7:0]            scan_in;
  wire  [7:0]            scan_out;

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

  // RUN STATE
  string        test_name;
  string        case_file;
  string        case_folder;
  string        next_case;                     // a second case that the run goes on with
  int           seed;
  real          period_ns;
  logic [383:0] script [SCRIPT_LINES];
  int           pc;
  int           cycle;
  int           failures;
  int           rules [32];
  logic [31:0]  noise;
  bit           finished;
  bit           startup;                       // outputs are not judged before the first reset has acted

  // INTERPRETER
  int wait_kind;                               // the command that holds the script, 0 when running
  int wait_until;
  int wait_deadline;

  // TILE PORT STATE
  item_t       send_ring [PORTS][SEND_SLOTS];
  int          send_head [PORTS];
  int          send_count [PORTS];
  item_t       driven_item [PORTS];
  logic [7:0]  tag_count [PORTS];
  item_t       open_item [PORTS][256];
  bit          open_valid [PORTS][256];
  bit          open_lossy [PORTS][256];
  int          open_accept [PORTS][256];
  int          open_count [PORTS];
  logic [7:0]  order_ring [PORTS][ORDER_QUEUES][256];
  int          order_head [PORTS][ORDER_QUEUES];
  int          order_count [PORTS][ORDER_QUEUES];
  bit          port_hold [PORTS];
  bit          port_armed [PORTS];
  int          armed_since [PORTS];
  int          last_accept;
  int          stalls [PORTS];
  int          marked_accepts [PORTS];
  int          not_ready [PORTS];
  int          streak [PORTS];
  int          best_streak [PORTS];
  int          last_response [PORTS];
  int          quiet_until [PORTS];
  bit          ready_check [PORTS];
  bit          ready_expected [PORTS];
  int          worst_figure_latency;
  int          worst_limited_latency;          // over requests that carry their own limit
  int          worst_latency;
  int          accepted_total;
  int          responses_total;
  int          responses_whole;                // responses with every byte predicted

  // CORE RESET STATE
  bit          in_reset;                       // from rst_n asserted until ready returns
  int          reset_start;
  int          reset_entry;
  int          reset_cycles_left;
  int          core_reset_request;
  int          ready_return_cycle;

  // EDGE STATE
  logic [127:0] edge_fifo [BOUNDARIES][4];
  int           edge_count [BOUNDARIES];
  int           snapshots_open [BOUNDARIES];
  bit           edge_pulse [BOUNDARIES];
  int           last_edge_ack [BOUNDARIES];
  bit           engine_on [BOUNDARIES];
  bit           engine_noisy [BOUNDARIES];
  int           engine_delay [BOUNDARIES];
  int           engine_seen [BOUNDARIES];
  bit           edge_check [BOUNDARIES];
  logic [3:0]   edge_check_flags [BOUNDARIES];
  logic [127:0] edge_check_data [BOUNDARIES];
  logic [15:0]  edge_check_care [BOUNDARIES];

  // REGISTER PORT STATE
  reg_item_t reg_ring [REG_SLOTS];
  int        reg_head;
  int        reg_count;
  bit        reg_active;
  int        reg_cycle;
  int        reg_start;
  int        reg_age;
  bit        reg_ack_last;
  int        reg_reset_request;
  int        reg_reset_left;
  int        reg_reset_start;
  int        reg_quiet_until;                 // no acknowledge from reg_reset_start + 3 to here
  int        reg_reset_core_pending;
  bit        reg_disturbed;

  // WORKLOAD STATE
  bit          workload;
  logic [31:0] work_state [PORTS];
  int          work_index [PORTS];
  int          work_visit [PORTS];
  int          work_kind [PORTS];
  int          work_position [PORTS];
  logic [9:0]  work_column [PORTS];
  int          work_reads [PORTS];
  int          work_accepted [PORTS];
  logic [31:0] work_sum [PORTS];
  logic [31:0] work_expected_sum [PORTS];
  logic [127:0] mirror [5120];
  logic [15:0] mirror_known [5120];
  int          window_start;
  int          window_accepted;
  int          window_updates;
  real         window_start_ns;

  // FUNCTIONS
  function automatic logic [127:0] byte_bits(input logic [15:0] mask);
    logic [127:0] bits;
    for (int i = 0; i < 16; i++) begin
      bits[8*i +: 8] = {8{mask[i]}};
    end
    return bits;
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] fold(input logic [127:0] data);
    return data[31:0] ^ data[63:32] ^ data[95:64] ^ data[127:96];
  endfunction

  function automatic logic [31:0] random_word();
    noise = xorshift(noise);
    return noise;
  endfunction

  function automatic bit is_configuration(input logic [15:0] address);
    logic [15:0] word;
    word = address & 16'hfffc;
    return word == REG_FRAME_COLUMNS || (word >= REG_TILE_BOUND0 && word < REG_TILE_BOUND0 + 16);
  endfunction

  task automatic fail(input string text);
    failures++;
    $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
    if (failures >= MAX_FAILURES) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("bench: %0d cycles, %0d requests accepted, %0d responses, %0d of them predicted in every byte", cycle,
             accepted_total, responses_total, responses_whole);
    $display("bench: longest wait for a response %0d cycles, %0d among requests with a limit", worst_latency,
             worst_limited_latency);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", failures, test_name);
    end
    $finish;
  endtask

  // CLOCKS
  initial begin
    period_ns = 0.9434;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // The register clock starts at an odd phase so that its edges walk across the core clock's.
  initial begin
    reg_clk = 0;
    #1.37;
    forever begin
      #2.5 reg_clk = ~reg_clk;
    end
  end

  // SETUP
  // The design's own assertions wait until both resets have reached every
  // unit, because a gate-level run starts its registers at random values.
  initial begin
    $assertoff;
    #18.0;
    $asserton;
  end

  initial begin
    finished = 0;
    startup = 1;
    failures = 0;
    cycle = 0;
    pc = 0;
    noise = 32'h2545f491;
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case_folder = "tests/cases";
    void'($value$plusargs("cases=%s", case_folder));
    next_case = "";
    void'($value$plusargs("then=%s", next_case));
    case_file = (test_name == "random") ? $sformatf("%s/random_%0d.hex", case_folder, seed)
                                        : $sformatf("%s/%s.hex", case_folder, test_name);
    load_case(case_file);

    rules[RULE_RESPONSE_BOUND] = 256;
    rules[RULE_RESET_ENTRY] = 8;
    rules[RULE_RESET_HOLD] = 56;
    rules[RULE_DRAIN_IDLE] = 64;
    rules[RULE_CONFIG_READ_ACK] = 2;
    rules[RULE_REGISTER_TIMEOUT] = 400;
    rules[RULE_WATCHDOG] = 60000;
    rules[RULE_READY_RETURN] = 600;

    for (int p = 0; p < PORTS; p++) begin
      send_head[p] = 0;
      send_count[p] = 0;
      tag_count[p] = 0;
      open_count[p] = 0;
      port_hold[p] = 0;
      port_armed[p] = 0;
      stalls[p] = 0;
      marked_accepts[p] = 0;
      not_ready[p] = 0;
      streak[p] = 0;
      best_streak[p] = 0;
      last_response[p] = -10;
      quiet_until[p] = -1;
      ready_check[p] = 0;
      driven_item[p] = '0;
      work_index[p] = 0;
      work_visit[p] = 0;
      work_kind[p] = VISIT_FIRST;
      work_position[p] = 5;
      work_reads[p] = 0;
      work_accepted[p] = 0;
      work_sum[p] = 0;
      work_expected_sum[p] = 0;
      work_state[p] = 32'h12345678 ^ (p * 32'h9e3779b9);
      for (int t = 0; t < 256; t++) begin
        open_valid[p][t] = 0;
        open_lossy[p][t] = 0;
      end
      for (int b = 0; b < ORDER_QUEUES; b++) begin
        order_head[p][b] = 0;
        order_count[p][b] = 0;
      end
    end
    for (int k = 0; k < BOUNDARIES; k++) begin
      edge_count[k] = 0;
      snapshots_open[k] = 0;
      edge_pulse[k] = 0;
      last_edge_ack[k] = -10;
      engine_on[k] = 0;
      engine_noisy[k] = 0;
      engine_delay[k] = 0;
      engine_seen[k] = 0;
      edge_check[k] = 0;
    end
    for (int i = 0; i < 5120; i++) begin
      mirror[i] = '0;
      mirror_known[i] = '0;
    end
    wait_kind = 0;
    last_accept = 0;
    worst_figure_latency = 0;
    worst_limited_latency = 0;
    worst_latency = 0;
    accepted_total = 0;
    responses_total = 0;
    responses_whole = 0;
    workload = 0;
    window_start = -1;
    window_accepted = 0;
    window_updates = 0;
    reg_head = 0;
    reg_count = 0;
    reg_active = 0;
    reg_cycle = 0;
    reg_ack_last = 0;
    reg_reset_request = 0;
    reg_reset_core_pending = 0;
    reg_disturbed = 0;
    core_reset_request = 0;
    ready_return_cycle = -1;

    // Both resets are asserted from the start, so nothing is judged before reset has acted.
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    req_valid = '0;
    edge_ack = '0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int p = 0; p < PORTS; p++) begin
      req_data[p] = '0;
    end
    rst_n = 0;
    reg_rst_n = 0;
    reset_cycles_left = 20;
    reg_reset_left = 4;
    reg_reset_start = 1;
    reg_quiet_until = 11;
    start_reset_window();
  end

  // CORE CLOCK LOOP
  initial begin
    #0.01;
    forever begin
      @(negedge clk);
      if (finished) begin
        break;
      end
      reset_control();
      interpret();
      drive();
      #(period_ns / 2.0 - 0.05);
      sample();
    end
  end

  // REGISTER CLOCK LOOP
  initial begin
    #0.01;
    forever begin
      @(negedge reg_clk);
      if (finished) begin
        break;
      end
      reg_drive();
      #2.45;
      reg_sample();

      // A core reset that a register access asks for starts just after the block has sampled the access.
      if (reg_reset_core_pending > 0) begin
        #0.1;
        core_reset_request = reg_reset_core_pending;
        reg_reset_core_pending = 0;
        ready_return_cycle = -1;
      end
    end
  end

  // CASE FILES
  task automatic load_case(input string file);
    for (int i = 0; i < SCRIPT_LINES; i++) begin
      script[i] = '0;
    end
    $readmemh(file, script);
    if (script[0][383:376] != CMD_PARAM) begin
      $display("BENCH FAIL no case file %s", file);
      $finish;
    end
    pc = 0;
    $display("bench: cycle %0d test %s from %s", cycle, test_name, file);
  endtask

  // RESET CONTROL
  task automatic start_reset_window();
    for (int p = 0; p < PORTS; p++) begin
      send_head[p] = 0;
      send_count[p] = 0;
      port_armed[p] = 0;
      for (int t = 0; t < 256; t++) begin
        open_lossy[p][t] = open_valid[p][t];
      end
    end
    in_reset = 1;
    reset_start = cycle;
    reset_entry = cycle + rules[RULE_RESET_ENTRY];
  endtask

  task automatic reset_control();
    if (core_reset_request > 0) begin
      rst_n = 0;
      reset_cycles_left = core_reset_request;
      core_reset_request = 0;
      start_reset_window();
    end else if (reset_cycles_left > 0) begin
      reset_cycles_left--;
      if (reset_cycles_left == 0) begin
        rst_n = 1;
      end
    end
  endtask

  task automatic clear_port_state();
    for (int p = 0; p < PORTS; p++) begin
      tag_count[p] = 0;
      open_count[p] = 0;
      for (int t = 0; t < 256; t++) begin
        open_valid[p][t] = 0;
        open_lossy[p][t] = 0;
      end
      for (int b = 0; b < ORDER_QUEUES; b++) begin
        order_head[p][b] = 0;
        order_count[p][b] = 0;
      end
    end
    for (int k = 0; k < BOUNDARIES; k++) begin
      edge_count[k] = 0;
      snapshots_open[k] = 0;
    end
  endtask

  // SCRIPT
  function automatic bit drained();
    if (in_reset || cycle - last_accept < rules[RULE_DRAIN_IDLE]) begin
      return 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (send_count[p] != 0 || open_count[p] != 0 || port_armed[p]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit all_sent();
    for (int p = 0; p < PORTS; p++) begin
      if (send_count[p] != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit wait_done();
    case (wait_kind)
      CMD_STEP: return cycle >= wait_until;
      CMD_DRAIN: return drained();
      CMD_WAIT_SENT: return all_sent();
      CMD_REG_WAIT: return reg_count == 0 && !reg_active;
      CMD_WORKLOAD: return work_done() && drained();
      WAIT_END: return drained() && reg_count == 0 && !reg_active && !workload;
      default: return 1;
    endcase
  endfunction

  task automatic report_wait();
    string text;
    text = $sformatf("script line %0d (command %0d) waited too long:", pc - 1, wait_kind);
    for (int p = 0; p < PORTS; p++) begin
      text = {text, $sformatf(" port %0d unsent %0d open %0d ready %0b;", p, send_count[p], open_count[p],
                              req_ready[p])};
    end
    text = {text, $sformatf(" register queue %0d active %0b in reset %0b", reg_count, reg_active, in_reset)};
    fail(text);
  endtask

  task automatic push(input int p, input item_t item);
    if (send_count[p] == SEND_SLOTS) begin
      fail($sformatf("port %0d send queue overflow in the bench", p));
      return;
    end
    send_ring[p][(send_head[p] + send_count[p]) % SEND_SLOTS] = item;
    send_count[p]++;
  endtask

  task automatic reg_push(input reg_item_t item);
    if (reg_count == REG_SLOTS) begin
      fail("register queue overflow in the bench");
      return;
    end
    reg_ring[(reg_head + reg_count) % REG_SLOTS] = item;
    reg_count++;
  endtask

  task automatic interpret();
    logic [383:0] line;
    int           command;
    int           unit;
    logic [15:0]  care;
    logic [31:0]  x;
    logic [31:0]  y;
    logic [159:0] request;
    logic [127:0] data;
    item_t        item;
    reg_item_t    access;

    forever begin
      if (finished) begin
        return;
      end
      if (wait_kind != 0) begin
        if (!wait_done()) begin
          if (cycle > wait_deadline) begin
            report_wait();
            finish_run();
          end
          return;
        end
        if (wait_kind == WAIT_END && next_case != "") begin
          load_case($sformatf("%s/%s.hex", case_folder, next_case));
          next_case = "";
        end else if (wait_kind == WAIT_END) begin
          finish_run();
          return;
        end
        wait_kind = 0;
      end

      line = script[pc];
      pc++;
      command = int'(line[383:376]);
      unit = int'(line[375:368]);
      care = line[367:352];
      x = line[351:320];
      y = line[319:288];
      request = line[287:128];
      data = line[127:0];

      case (command)
        CMD_END: begin
          wait_kind = WAIT_END;
          wait_deadline = cycle + WAIT_LIMIT;
        end
        CMD_PARAM: rules[unit] = x;
        CMD_NOTE: $display("bench: cycle %0d %s", cycle, data);
        CMD_REQ: begin
          item.request = request;
          item.expected = data;
          item.care = care;
          item.limit = x[31:16];
          item.flags = x[15:8];
          item.bank = x[7:0];
          item.index = y;
          push(unit, item);
        end
        CMD_REPEAT: begin
          int span;
          int base;
          span = int'(x[31:16]);
          base = send_head[unit] + send_count[unit] - span + SEND_SLOTS;
          for (int copy = 0; copy < int'(x[15:0]); copy++) begin
            for (int k = 0; k < span; k++) begin
              item = send_ring[unit][(base + k) % SEND_SLOTS];
              item.index = y + copy * span + k;
              push(unit, item);
            end
          end
        end
        CMD_STEP, CMD_DRAIN, CMD_WAIT_SENT, CMD_REG_WAIT: begin
          wait_kind = command;
          wait_until = cycle + x;
          wait_deadline = cycle + WAIT_LIMIT;
        end
        CMD_REG_WRITE, CMD_REG_READ, CMD_REG_RANGE: begin
          access.write = command == CMD_REG_WRITE;
          access.range = command == CMD_REG_RANGE;
          access.reset_core = unit[0];
          access.address = x[15:0];
          access.data = y;
          access.expected = y;
          access.mask = data[31:0];
          access.low = data[31:0];
          access.high = data[63:32];
          access.reset_cycles = (command == CMD_REG_RANGE) ? data[95:64] : data[63:32];
          reg_push(access);
        end
        CMD_CORE_RESET: begin
          rst_n = 0;
          reset_cycles_left = x;
          start_reset_window();
        end
        CMD_REG_RESET: reg_reset_request = x;
        CMD_EDGE_ACK: edge_pulse[unit] = 1;
        CMD_CHECK_EDGE: begin
          edge_check[unit] = 1;
          edge_check_flags[unit] = x[3:0];
          edge_check_data[unit] = data;
          edge_check_care[unit] = care;
        end
        CMD_CHECK_READY: begin
          ready_check[unit] = 1;
          ready_expected[unit] = x[0];
        end
        CMD_QUIET: quiet_until[unit] = cycle + x;
        CMD_MARK: begin
          stalls[unit] = 0;
          marked_accepts[unit] = 0;
          not_ready[unit] = 0;
          best_streak[unit] = 0;
          streak[unit] = 0;
        end
        CMD_CHECK_STALLS: begin
          if (stalls[unit] < x || stalls[unit] > y) begin
            fail($sformatf("port %0d: %0d cycles with valid high and ready low, expected %0d to %0d", unit,
                           stalls[unit], x, y));
          end
        end
        CMD_CHECK_NOT_READY: begin
          if (not_ready[unit] < x || not_ready[unit] > y) begin
            fail($sformatf("port %0d: ready low in %0d cycles, expected %0d to %0d", unit, not_ready[unit], x, y));
          end
        end
        CMD_CHECK_STREAK: begin
          if (best_streak[unit] < x) begin
            fail($sformatf("port %0d: longest run of responses in consecutive cycles %0d, expected %0d", unit,
                           best_streak[unit], x));
          end
        end
        CMD_CHECK_ACCEPTED: begin
          int total;
          total = 0;
          for (int p = 0; p < PORTS; p++) begin
            if (unit[p]) begin
              total += marked_accepts[p];
            end
          end
          if (total < x || total > y) begin
            fail($sformatf("ports %b: %0d requests accepted since their mark, expected %0d to %0d", unit[PORTS-1:0],
                           total, x, y));
          end
        end
        CMD_TEST_MODE: test_mode = x[0];
        CMD_HOLD: port_hold[unit] = 1;
        CMD_RELEASE: port_hold[unit] = 0;
        CMD_ARM: begin
          port_armed[unit] = 1;
          armed_since[unit] = cycle;
        end
        CMD_ENGINE: begin
          engine_on[unit] = x[0];
          engine_noisy[unit] = x[1];
          engine_delay[unit] = y;
          engine_seen[unit] = 0;
        end
        CMD_FIGURE_LATENCY: $display("FIGURE uncontended_read_cycles %0d", worst_figure_latency);
        CMD_WORKLOAD_SUM: work_expected_sum[unit] = x;
        CMD_WORKLOAD: begin
          workload = 1;
          wait_kind = CMD_WORKLOAD;
          wait_deadline = cycle + rules[RULE_WATCHDOG];
        end
        default: begin
          fail($sformatf("unknown script command %0d at line %0d", command, pc - 1));
          finish_run();
        end
      endcase
    end
  endtask

  // WORKLOAD GENERATOR
  function automatic bit work_done();
    for (int p = 0; p < PORTS; p++) begin
      if (work_index[p] < rules[RULE_WORK_REQUESTS] || send_count[p] != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic int visit_length(input int kind);
    case (kind)
      VISIT_FIRST: return 5;
      VISIT_FULL: return 10;
      VISIT_LUMA: return 6;
      default: return 2;
    endcase
  endfunction

  task automatic work_next(input int p);
    bit           first_row;
    bit           update;
    int           slot;
    logic         space;
    logic [1:0]   word;
    logic [15:0]  mask;
    logic [127:0] data;
    item_t        item;

    // next visit
    if (work_position[p] == visit_length(work_kind[p])) begin
      if (work_visit[p] < 256) begin
        work_kind[p] = VISIT_FIRST;
      end else begin
        work_state[p] = xorshift(work_state[p]);
        work_kind[p] = (work_state[p] % 8 < 5) ? VISIT_FULL : (work_state[p] % 8 < 7) ? VISIT_LUMA : VISIT_CONTEXT;
      end
      work_column[p] = 10'(256 * p + (2 * p + work_visit[p]) % 256);
      work_visit[p]++;
      work_position[p] = 0;
    end
    first_row = work_kind[p] == VISIT_FIRST;

    // reads come first, in the order context, line words 0 to 3
    case (work_kind[p])
      VISIT_FIRST: begin
        update = 1;
        slot = work_position[p];
      end
      VISIT_FULL: begin
        update = work_position[p] >= 5;
        slot = update ? work_position[p] - 5 : work_position[p];
      end
      VISIT_LUMA: begin
        update = work_position[p] >= 3;
        slot = update ? work_position[p] - 3 : work_position[p];
      end
      default: begin
        update = work_position[p] >= 1;
        slot = update ? 2 : 0;
      end
    endcase
    work_position[p]++;

    // updates go line words 0 and 1, the context word, then line words 2 and 3
    if (update) begin
      space = slot != 2;
      word = (slot < 2) ? 2'(slot) : (slot == 2) ? 2'd0 : 2'(slot - 1);
    end else begin
      space = slot != 0;
      word = (slot == 0) ? 2'd0 : 2'(slot - 1);
    end

    mask = '0;
    data = '0;
    if (update) begin
      work_state[p] = xorshift(work_state[p]);
      mask = first_row ? 16'hffff : work_state[p][15:0];
      for (int part = 0; part < 4; part++) begin
        work_state[p] = xorshift(work_state[p]);
        data[32*part +: 32] = work_state[p];
      end
    end
    item.request = {update ? 2'd1 : 2'd0, space, word, work_column[p], 1'b0, mask, data};
    item.expected = '0;
    item.care = '0;
    item.limit = '0;
    item.flags = '0;
    item.flags[FLAG_RESPOND] = !update;
    item.flags[FLAG_MIRROR] = 1;
    item.bank = 8'(work_column[p] % BANKS);
    item.index = update ? 0 : work_reads[p];
    if (!update) begin
      work_reads[p]++;
    end
    work_index[p]++;
    push(p, item);
  endtask

  function automatic int mirror_index(input logic [159:0] request);
    logic [9:0] column;
    column = request[154:145];
    return request[157] ? 1024 + 4 * int'(column) + int'(request[156:155]) : int'(column);
  endfunction

  // DRIVE
  task automatic drive();
    for (int p = 0; p < PORTS; p++) begin
      if (workload) begin
        while (send_count[p] < 2 && work_index[p] < rules[RULE_WORK_REQUESTS]) begin
          work_next(p);
        end
      end
      if (send_count[p] != 0 && !port_hold[p] && !port_armed[p] && !(in_reset && cycle < reset_entry)) begin
        req_valid[p] = 1;
        driven_item[p] = send_ring[p][send_head[p]];
        req_data[p] = driven_item[p].request;
      end else begin
        // Fields are scrambled while valid is low, so that a port that samples them then is caught.
        req_valid[p] = 0;
        req_data[p] = {random_word(), random_word(), random_word(), random_word(), random_word()};
      end
    end

    for (int k = 0; k < BOUNDARIES; k++) begin
      logic ack;
      ack = edge_pulse[k];
      edge_pulse[k] = 0;
      if (engine_on[k]) begin
        if (engine_seen[k] > engine_delay[k]) begin
          ack = 1;
          engine_seen[k] = 0;
        end else if (engine_noisy[k] && !edge_ready[k] && random_word() % 8 == 0) begin
          ack = 1;
        end
      end
      edge_ack[k] = ack;
    end
  endtask

  // SAMPLE
  task automatic sample();
    logic [PORTS-1:0]      ready_now;
    logic [PORTS-1:0]      rsp_now;
    logic [135:0]          rsp_data_now [PORTS];
    logic [BOUNDARIES-1:0] edge_ready_now;
    logic [BOUNDARIES-1:0] edge_free_now;
    logic [127:0]          edge_data_now [BOUNDARIES];
    bit                    hold_window;

    cycle++;
    ready_now = req_ready;
    rsp_now = rsp_valid;
    edge_ready_now = edge_ready;
    edge_free_now = edge_free;
    for (int p = 0; p < PORTS; p++) begin
      rsp_data_now[p] = rsp_data[p];
    end
    for (int k = 0; k < BOUNDARIES; k++) begin
      edge_data_now[k] = edge_data[k];
    end

    if (cycle > rules[RULE_WATCHDOG]) begin
      fail("watchdog");
      finish_run();
      return;
    end
    if (startup) begin
      if (cycle < reset_entry) begin
        return;
      end
      startup = 0;
    end

    // core reset window
    hold_window = 0;
    if (in_reset) begin
      if (cycle == reset_entry) begin
        clear_port_state();
      end
      if (cycle >= reset_entry && cycle < reset_entry + rules[RULE_RESET_HOLD]) begin
        hold_window = 1;
        if (ready_now != 0 || rsp_now != 0 || edge_ready_now != 0 || edge_free_now != 0) begin
          fail($sformatf("in core reset: ready %b responses %b edge ready %b edge free %b", ready_now, rsp_now,
                         edge_ready_now, edge_free_now));
        end
      end
      if (cycle >= reset_entry + rules[RULE_RESET_HOLD] && ready_now != 0) begin
        in_reset = 0;
        ready_return_cycle = cycle;
        $display("bench: cycle %0d ready back after core reset, %0d cycles after rst_n", cycle, cycle - reset_start);
        if (ready_now != '1) begin
          fail($sformatf("ready returned at some ports only: %b", ready_now));
        end
      end else if (cycle > reset_entry + rules[RULE_READY_RETURN]) begin
        fail("ready did not return after a core reset");
        finish_run();
        return;
      end
    end

    // edge outputs, against the snapshots that have reached each port
    for (int k = 0; k < BOUNDARIES; k++) begin
      check_edge_outputs(k, edge_ready_now[k], edge_free_now[k], edge_data_now[k]);
    end

    // responses
    for (int p = 0; p < PORTS; p++) begin
      if (rsp_now[p] && in_reset && cycle >= reset_entry) begin
        if (!hold_window) begin
          fail($sformatf("port %0d: response tag %0d during core reset", p, rsp_data_now[p][135:128]));
        end
      end else if (rsp_now[p]) begin
        take_response(p, rsp_data_now[p]);
      end
      if (rsp_now[p]) begin
        streak[p] = (last_response[p] == cycle - 1) ? streak[p] + 1 : 1;
        if (streak[p] > best_streak[p]) begin
          best_streak[p] = streak[p];
        end
        last_response[p] = cycle;
        if (cycle <= quiet_until[p]) begin
          fail($sformatf("port %0d: response tag %0d while its port must be quiet", p, rsp_data_now[p][135:128]));
        end
      end
    end

    // acceptances
    for (int p = 0; p < PORTS; p++) begin
      if (req_valid[p] && ready_now[p]) begin
        if (in_reset && cycle >= reset_entry) begin
          fail($sformatf("port %0d accepted a request in core reset", p));
        end else begin
          accept(p);
        end
      end
      if (!in_reset) begin
        if (req_valid[p] && !ready_now[p]) begin
          stalls[p]++;
        end
        if (!ready_now[p]) begin
          not_ready[p]++;
        end
      end
      if (port_armed[p]) begin
        if (!in_reset && !ready_now[p]) begin
          port_armed[p] = 0;
        end else if (cycle - armed_since[p] > rules[RULE_READY_RETURN]) begin
          fail($sformatf("port %0d: ready never fell after a register reset", p));
          port_armed[p] = 0;
        end
      end
      if (ready_check[p]) begin
        ready_check[p] = 0;
        if (ready_now[p] != ready_expected[p]) begin
          fail($sformatf("port %0d: ready %0b, expected %0b", p, ready_now[p], ready_expected[p]));
        end
      end
    end

    // edge acknowledges take effect only while ready is high
    for (int k = 0; k < BOUNDARIES; k++) begin
      if (edge_ack[k] && edge_ready_now[k] && !in_reset) begin
        if (edge_count[k] > 0) begin
          for (int i = 0; i < 3; i++) begin
            edge_fifo[k][i] = edge_fifo[k][i+1];
          end
          edge_count[k]--;
        end
        last_edge_ack[k] = cycle;
      end
      if (engine_on[k]) begin
        engine_seen[k] = edge_ready_now[k] && !edge_ack[k] ? engine_seen[k] + 1 : 0;
      end
    end

    check_ages();

    if (workload) begin
      workload_window();
    end
  endtask

  task automatic check_edge_outputs(input int k, input logic ready, input logic free, input logic [127:0] data);
    bit after_ack;

    if (edge_check[k]) begin
      edge_check[k] = 0;
      if (edge_check_flags[k][0] && ready != edge_check_flags[k][1]) begin
        fail($sformatf("edge %0d: ready %0b, expected %0b", k, ready, edge_check_flags[k][1]));
      end
      if (edge_check_flags[k][2] && free != edge_check_flags[k][3]) begin
        fail($sformatf("edge %0d: free %0b, expected %0b", k, free, edge_check_flags[k][3]));
      end
      if (edge_check_flags[k][1] && ready && ((data ^ edge_check_data[k]) & byte_bits(edge_check_care[k])) != 0) begin
        fail($sformatf("edge %0d: data %h, expected %h under byte mask %h", k, data, edge_check_data[k],
                       edge_check_care[k]));
      end
    end

    if (in_reset) begin
      return;
    end

    // The flags may follow an acknowledge one cycle late.
    after_ack = last_edge_ack[k] == cycle - 1;
    if (ready && edge_count[k] == 0) begin
      fail($sformatf("edge %0d: ready with no snapshot held", k));
    end else if (!ready && edge_count[k] != 0 && !after_ack) begin
      fail($sformatf("edge %0d: ready low while %0d snapshots are held", k, edge_count[k]));
    end else if (ready && data != edge_fifo[k][0]) begin
      fail($sformatf("edge %0d: data %h, the oldest snapshot is %h", k, data, edge_fifo[k][0]));
    end
    if (free && edge_count[k] >= 2) begin
      fail($sformatf("edge %0d: free while both buffers are full", k));
    end
    if (!free && edge_count[k] + snapshots_open[k] < 2 && !after_ack) begin
      fail($sformatf("edge %0d: not free with %0d full and %0d snapshots open", k, edge_count[k], snapshots_open[k]));
    end
  endtask

  task automatic accept(input int p);
    item_t item;
    int    tag;
    int    bank;
    int    index;

    item = send_ring[p][send_head[p]];
    send_head[p] = (send_head[p] + 1) % SEND_SLOTS;
    send_count[p]--;
    tag = tag_count[p];
    tag_count[p]++;
    last_accept = cycle;
    accepted_total++;
    marked_accepts[p]++;
    if (workload) begin
      work_accepted[p]++;
      if (window_start >= 0 && cycle >= window_start && cycle < window_start + rules[RULE_WORK_WINDOW]) begin
        window_accepted++;
        if (item.request[159:158] == OP_UPDATE) begin
          window_updates++;
        end
      end
    end

    if (item.flags[FLAG_MIRROR]) begin
      index = mirror_index(item.request);
      if (item.request[159:158] == OP_UPDATE) begin
        mirror[index] = (mirror[index] & ~byte_bits(item.request[143:128])) |
                        (item.request[127:0] & byte_bits(item.request[143:128]));
        mirror_known[index] = mirror_known[index] | item.request[143:128];
      end else begin
        item.expected = mirror[index];
        item.care = mirror_known[index];
      end
    end

    if (!item.flags[FLAG_RESPOND]) begin
      return;
    end
    if (open_valid[p][tag]) begin
      fail($sformatf("port %0d: tag %0d given to request %0d while request %0d still waits for it", p, tag,
                     item.index, open_item[p][tag].index));
    end
    bank = item.flags[FLAG_NO_BANK] ? BANKS : int'(item.bank);
    open_valid[p][tag] = 1;
    open_lossy[p][tag] = 0;
    open_item[p][tag] = item;
    open_accept[p][tag] = cycle;
    open_count[p]++;
    order_ring[p][bank][(order_head[p][bank] + order_count[p][bank]) % 256] = 8'(tag);
    order_count[p][bank]++;
    if (item.flags[FLAG_EDGE] && p < BOUNDARIES) begin
      snapshots_open[p]++;
    end
  endtask

  task automatic take_response(input int p, input logic [135:0] response);
    int           tag;
    int           bank;
    int           latency;
    item_t        item;
    logic [127:0] data;

    tag = response[135:128];
    data = response[127:0];
    if (!open_valid[p][tag]) begin
      fail($sformatf("port %0d: response with tag %0d matches no outstanding request", p, tag));
      return;
    end
    item = open_item[p][tag];
    bank = item.flags[FLAG_NO_BANK] ? BANKS : int'(item.bank);

    if (bank < BANKS) begin
      if (order_ring[p][bank][order_head[p][bank]] != tag) begin
        fail($sformatf("port %0d: tag %0d (request %0d) returned before tag %0d of the same bank %0d", p, tag,
                       item.index, order_ring[p][bank][order_head[p][bank]], bank));
      end
    end
    remove_order(p, bank, tag);

    latency = cycle - open_accept[p][tag];
    if (item.limit != 0 && latency > int'(item.limit)) begin
      fail($sformatf("port %0d: request %0d to bank %0d answered after %0d cycles, limit %0d", p, item.index, bank,
                     latency, item.limit));
    end
    if (latency > rules[RULE_RESPONSE_BOUND]) begin
      fail($sformatf("port %0d: request %0d answered after %0d cycles", p, item.index, latency));
    end
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    if (item.limit != 0 && latency > worst_limited_latency) begin
      worst_limited_latency = latency;
    end
    if (item.flags[FLAG_FIGURE] && latency > worst_figure_latency) begin
      worst_figure_latency = latency;
    end

    if (((data ^ item.expected) & byte_bits(item.care)) != 0) begin
      fail($sformatf("port %0d: request %0d (%s column %0d word %0d) tag %0d returned %h, expected %h under byte mask %h",
                     p, item.index, item.request[157] ? "line" : "context", item.request[154:145],
                     item.request[156:155], tag, data, item.expected, item.care));
    end
    responses_total++;
    if (item.care == 16'hffff) begin
      responses_whole++;
    end
    if (item.flags[FLAG_MIRROR]) begin
      work_sum[p] = work_sum[p] + (fold(data) ^ (item.index * 32'h9e3779b9));
    end

    if (item.flags[FLAG_EDGE] && p < BOUNDARIES) begin
      snapshots_open[p]--;
      if (edge_count[p] >= 2) begin
        fail($sformatf("edge %0d: a snapshot arrived while both buffers were full", p));
      end else begin
        edge_fifo[p][edge_count[p]] = data;
        edge_count[p]++;
      end
    end

    open_valid[p][tag] = 0;
    open_lossy[p][tag] = 0;
    open_count[p]--;
  endtask

  task automatic remove_order(input int p, input int bank, input int tag);
    int found;
    int head;

    found = -1;
    head = order_head[p][bank];
    for (int i = 0; i < order_count[p][bank]; i++) begin
      if (found < 0 && order_ring[p][bank][(head + i) % 256] == 8'(tag)) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("port %0d: tag %0d missing from the order of bank %0d", p, tag, bank));
      return;
    end
    if (found == 0) begin
      order_head[p][bank] = (head + 1) % 256;
    end else begin
      for (int i = found; i < order_count[p][bank] - 1; i++) begin
        order_ring[p][bank][(head + i) % 256] = order_ring[p][bank][(head + i + 1) % 256];
      end
    end
    order_count[p][bank]--;
  endtask

  task automatic check_ages();
    int tag;
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < ORDER_QUEUES; b++) begin
        if (order_count[p][b] != 0) begin
          tag = order_ring[p][b][order_head[p][b]];
          if (open_valid[p][tag] && !open_lossy[p][tag] &&
              cycle - open_accept[p][tag] == rules[RULE_RESPONSE_BOUND] + 1) begin
            fail($sformatf("port %0d: request %0d (tag %0d) has no response after %0d cycles", p,
                           open_item[p][tag].index, tag, rules[RULE_RESPONSE_BOUND]));
          end
        end
      end
    end
  endtask

  task automatic workload_window();
    bit first_rows_done;

    // the window opens once every tile has left its first row
    if (window_start < 0) begin
      first_rows_done = 1;
      for (int p = 0; p < PORTS; p++) begin
        if (work_accepted[p] < rules[RULE_WORK_FIRST_ROW]) begin
          first_rows_done = 0;
        end
      end
      if (first_rows_done) begin
        window_start = cycle + rules[RULE_WORK_WARMUP];
      end
    end
    if (window_start >= 0 && cycle == window_start) begin
      window_start_ns = $realtime;
    end
    if (window_start >= 0 && cycle == window_start + rules[RULE_WORK_WINDOW]) begin
      $display("FIGURE accesses_per_cycle %0.3f", real'(window_accepted) / real'(rules[RULE_WORK_WINDOW]));
      $display("FIGURE update_pct %0.2f", 100.0 * real'(window_updates) / real'(window_accepted));
      $display("FIGURE workload_start_ns %0.1f", window_start_ns);
      $display("FIGURE workload_end_ns %0.1f", $realtime);
    end
    if (work_done() && wait_kind == CMD_WORKLOAD && drained()) begin
      if (window_start < 0 || cycle < window_start + rules[RULE_WORK_WINDOW]) begin
        fail("the workload ended before its measurement window");
      end
      for (int p = 0; p < PORTS; p++) begin
        if (work_sum[p] != work_expected_sum[p]) begin
          fail($sformatf("tile %0d: read data checksum %h, the model gives %h", p, work_sum[p],
                         work_expected_sum[p]));
        end
      end
      workload = 0;
    end
  endtask

  // REGISTER PORT
  task automatic reg_drive();
    reg_item_t access;
    bit        starting;

    if (reg_reset_request > 0) begin
      reg_rst_n = 0;
      reg_reset_left = reg_reset_request;
      reg_reset_request = 0;
      reg_reset_start = reg_cycle + 1;
      reg_quiet_until = test_mode ? 0 : reg_reset_start + 10;
    end else if (reg_reset_left > 0) begin
      reg_reset_left--;
      if (reg_reset_left == 0) begin
        reg_rst_n = 1;
        if (!test_mode && reg_quiet_until < reg_cycle + 3) begin
          reg_quiet_until = reg_cycle + 3;
        end
      end
    end

    // A new access waits out the first cycles of a register reset, before the reset has passed its synchronizer.
    starting = reg_count != 0 && !reg_active && !(!reg_rst_n && reg_cycle + 1 < reg_reset_start + 3);
    if (starting) begin
      access = reg_ring[reg_head];
      reg_active = 1;
      reg_start = reg_cycle + 1;
      reg_age = 0;
      reg_disturbed = !reg_rst_n || in_reset;
      if (access.reset_core) begin
        reg_reset_core_pending = access.reset_cycles;
      end
    end
    if (reg_active) begin
      access = reg_ring[reg_head];
      reg_req = 1;
      reg_we = access.write;
      reg_addr = access.address;
      reg_wdata = access.data;
    end else begin
      reg_req = 0;
      reg_we = random_word() % 2 == 0;
      reg_addr = random_word();
      reg_wdata = random_word();
    end
  endtask

  task automatic reg_sample();
    reg_item_t access;
    logic [31:0] value;

    reg_cycle++;
    value = reg_rdata;
    if (reg_active && (!reg_rst_n || reg_cycle <= reg_quiet_until || in_reset)) begin
      reg_disturbed = 1;
    end

    if (reg_ack && reg_cycle > 3) begin
      if (reg_cycle >= reg_reset_start + 3 && (!reg_rst_n || reg_cycle <= reg_quiet_until)) begin
        fail("reg_ack while the register domain is in reset");
      end
      if (!reg_req) begin
        fail("reg_ack without reg_req");
      end else if (reg_ack_last) begin
        fail("reg_ack in two consecutive register cycles");
      end else if (reg_active) begin
        access = reg_ring[reg_head];
        if (!access.write) begin
          if (access.range) begin
            if (value < access.low || value > access.high) begin
              fail($sformatf("register %h read %0d, expected %0d to %0d", access.address, value, access.low,
                             access.high));
            end
          end else if ((value & access.mask) != (access.expected & access.mask)) begin
            fail($sformatf("register %h read %h, expected %h under mask %h", access.address, value,
                           access.expected, access.mask));
          end
        end
        if (!access.write && is_configuration(access.address) && !reg_disturbed &&
            reg_cycle - reg_start > rules[RULE_CONFIG_READ_ACK]) begin
          fail($sformatf("configuration read of %h acknowledged after %0d register cycles", access.address,
                         reg_cycle - reg_start + 1));
        end
        if (access.reset_core && (in_reset || ready_return_cycle < 0 || reset_cycles_left > 0)) begin
          fail($sformatf("register %h acknowledged before the core reset ended and the configuration was resent",
                         access.address));
        end
        reg_head = (reg_head + 1) % REG_SLOTS;
        reg_count--;
        reg_active = 0;
      end
    end else if (reg_active) begin
      reg_age++;
      if (reg_age > rules[RULE_REGISTER_TIMEOUT]) begin
        fail($sformatf("register %h not acknowledged after %0d register cycles", reg_ring[reg_head].address,
                       reg_age));
        finish_run();
      end
    end
    reg_ack_last = reg_ack;
  endtask

endmodule
