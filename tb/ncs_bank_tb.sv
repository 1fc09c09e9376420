module ncs_bank_tb;

  import ncs_pkg::*;

  // LIMITS
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int DRAIN_LIMIT = 3000;
  localparam int MAX_FAILURES = 20;
  localparam int RESPONSE_ENTRIES = 4;
  localparam int LOCAL_COLUMNS = 128;
  localparam int WORDS = 5 * LOCAL_COLUMNS;      // context word, then four line words per column
  localparam int POOL = 6;
  localparam int PROTECTED_WAIT = 2;             // protected read, ret_grant in every third cycle
  localparam int STREAM = 60;

  // RESOURCES
  localparam int CONTEXT = 0;
  localparam int LINE0 = 1;
  localparam int LINE1 = 2;
  localparam int NO_RESOURCE = 3;

  typedef struct packed {
    logic [1:0]   op;
    logic         space;
    logic [1:0]   word;
    logic [6:0]   column;
    logic [7:0]   tag;
    logic [15:0]  mask;
    logic [127:0] data;
  } request_t;

  typedef struct packed {
    logic [1:0]   port;
    logic         edge_flag;
    logic [7:0]   tag;
    logic [127:0] data;
    logic [15:0]  care;
  } response_t;

  typedef struct packed {
    logic [31:0]  granted;
    logic [31:0]  index;
    logic [15:0]  mask;
  } update_t;

  // PORTS OF THE BANK
  logic                   clk;
  logic                   rst_n;
  logic                   scan_en;
  logic [BANK_CHAINS-1:0] scan_in;
  wire  [BANK_CHAINS-1:0] scan_out;
  logic [PORTS-1:0]       req_valid;
  request_t               req_data [PORTS];
  logic                   ret_grant;
  wire  [1:0]             ret_valid;
  wire  [1:0]             ret_port0;
  wire  [1:0]             ret_port1;
  wire                    rsp_valid;
  wire  [1:0]             rsp_port;
  wire                    rsp_edge;
  wire  [TAG_WIDTH-1:0]   rsp_tag;
  wire  [DATA_WIDTH-1:0]  rsp_data;
  wire  [PORTS-1:0]       credit;
  wire                    conflict;

  ncs_bank dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .req0_valid (req_valid[0]),
    .req0_data  (req_data[0]),
    .req1_valid (req_valid[1]),
    .req1_data  (req_data[1]),
    .req2_valid (req_valid[2]),
    .req2_data  (req_data[2]),
    .req3_valid (req_valid[3]),
    .req3_data  (req_data[3]),
    .ret_grant  (ret_grant),
    .ret_valid  (ret_valid),
    .ret_port0  (ret_port0),
    .ret_port1  (ret_port1),
    .rsp_valid  (rsp_valid),
    .rsp_port   (rsp_port),
    .rsp_edge   (rsp_edge),
    .rsp_tag    (rsp_tag),
    .rsp_data   (rsp_data),
    .credit     (credit),
    .conflict   (conflict)
  );

  // RUN STATE
  string        test_name;
  int           seed;
  real          period_ns;
  int           cycle;
  int           failures;
  bit           finished;
  logic [31:0]  noise;
  int           pool [POOL];

  // STIMULUS
  request_t     pending [PORTS][$];
  int           release_at [PORTS];
  int           density [PORTS];             // percent of cycles in which a queue may send
  int           return_percent;
  int           pause_until;                 // no ret_grant before this cycle
  int           credits [PORTS];
  int           reset_left;
  bit           reset_now;                   // rst_n low in the cycle being driven
  bit           reset_last;                  // rst_n low at the edge that opened it
  bit           return_now;
  bit           return_last;
  bit           next_return;
  int           return_every;                // ret_grant on a fixed beat when not 0
  int           return_from;
  bit [PORTS-1:0] sent;
  request_t     sent_request [PORTS];

  // REFERENCE
  request_t     queue_model [PORTS][$];
  response_t    responses [$];
  logic [127:0] memory [WORDS];
  logic [15:0]  known [WORDS];
  update_t      recent [$];
  int           update_resource [2];         // updates granted one and two cycles before
  int           last_update_index;
  int           last_update_cycle;
  bit [PORTS-1:0] pointers;                  // queues the pointer may stand on
  bit           model_in_reset;

  // ARBITRATION EXPECTED FOR THE CYCLE JUST SAMPLED
  bit [PORTS-1:0] plan_heads;
  bit [PORTS-1:0] plan_ready;
  int           plan_protected [PORTS];      // by pointer, -1 for none
  int           plan_grant [PORTS];
  bit [PORTS-1:0] plan_masked [PORTS];

  // WATCHED READ
  int           watch_port;
  int           watch_head;                  // first cycle at the head of its queue
  int           watch_grant;
  bit           watch_late;

  // COUNTS
  int           count_requests;
  int           count_responses;
  int           count_edge [PORTS];
  int           count_void;
  int           count_conflicts;
  int           count_forwarded;
  int           count_chained;
  int           count_slot_waits;
  int           count_busy_waits;
  int           count_protected_waits;
  int           count_masked;
  int           count_full_fifo;
  int           count_resets;

  // FUNCTIONS
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [31:0] random_word();
    noise = xorshift(noise);
    return noise;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random_data();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  function automatic logic [15:0] random_mask();
    int pick;
    pick = random_below(10);
    if (pick == 0) return 16'h0000;
    if (pick < 3) return 16'hffff;
    if (pick < 5) return 16'h0001 << random_below(16);
    return 16'(random_word());
  endfunction

  function automatic logic [127:0] byte_bits(input logic [15:0] mask);
    logic [127:0] bits;
    for (int i = 0; i < 16; i++) begin
      bits[8*i +: 8] = {8{mask[i]}};
    end
    return bits;
  endfunction

  function automatic logic [127:0] merge(input logic [127:0] old, input logic [127:0] data,
                                         input logic [15:0] mask);
    return (old & ~byte_bits(mask)) | (data & byte_bits(mask));
  endfunction

  function automatic int resource_of(input request_t request);
    if (request.op == BANK_OP_VOID) return NO_RESOURCE;
    if (request.op == BANK_OP_EDGE || request.space == SPACE_CONTEXT) return CONTEXT;
    return request.word[0] ? LINE1 : LINE0;
  endfunction

  function automatic int word_index(input request_t request);
    if (request.op == BANK_OP_EDGE || request.space == SPACE_CONTEXT) return int'(request.column);
    return LOCAL_COLUMNS + 4 * int'(request.column) + int'(request.word);
  endfunction

  function automatic int first_from(input bit [PORTS-1:0] candidates, input int start);
    for (int i = 0; i < PORTS; i++) begin
      if (candidates[(start + i) % PORTS]) return (start + i) % PORTS;
    end
    return -1;
  endfunction

  // Slot 0 is the context word, slots 1 to 4 are line words 0 to 3.
  function automatic request_t make_request(input logic [1:0] op, input int slot, input int column,
                                            input logic [15:0] mask, input logic [127:0] data);
    request_t request;
    request.op = op;
    request.space = slot == 0 ? SPACE_CONTEXT : SPACE_LINE;
    request.word = slot == 0 ? 2'(random_word()) : 2'(slot - 1);
    request.column = 7'(column);
    request.tag = 8'(random_word());
    request.mask = mask;
    request.data = data;
    // Edge reads carry the context space, as the tile ports send them.
    if (op == BANK_OP_EDGE) begin
      request.space = SPACE_CONTEXT;
    end
    if (op == BANK_OP_VOID) begin
      request.space = 1'(random_word());
      request.column = 7'(random_word());
    end
    return request;
  endfunction

  function automatic request_t read_of(input int slot, input int column);
    return make_request(BANK_OP_READ, slot, column, 16'(random_word()), random_data());
  endfunction

  function automatic request_t edge_of(input int column);
    return make_request(BANK_OP_EDGE, 0, column, 16'(random_word()), random_data());
  endfunction

  function automatic request_t void_read();
    return make_request(BANK_OP_VOID, random_below(5), 0, 16'(random_word()), random_data());
  endfunction

  function automatic request_t update_of(input int slot, input int column, input logic [15:0] mask);
    return make_request(BANK_OP_UPDATE, slot, column, mask, random_data());
  endfunction

  function automatic request_t random_request(input int column_a, input int column_b);
    int pick;
    int column;
    pick = random_below(20);
    column = chance(50) ? column_a : column_b;
    if (pick < 7) return read_of(random_below(5), column);
    if (pick < 14) return update_of(random_below(5), column, random_mask());
    if (pick < 17) return edge_of(column);
    return void_read();
  endfunction

  task automatic send(input int port, input request_t request);
    pending[port].push_back(request);
    count_requests++;
  endtask

  task automatic fail(input string text);
    if (finished) begin
      return;
    end
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (failures >= MAX_FAILURES) begin
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("bench: %s, %0d cycles, %0d requests, %0d responses (%0d void, edge by port %0d %0d %0d %0d)",
             test_name, cycle, count_requests, count_responses, count_void, count_edge[0], count_edge[1],
             count_edge[2], count_edge[3]);
    $display("bench: %0d conflicts, %0d reads forwarded from W, %0d chained updates, %0d resets",
             count_conflicts, count_forwarded, count_chained, count_resets);
    $display("bench: %0d cycles with a full response FIFO, heads waiting %0d for a slot and %0d for W",
             count_full_fifo, count_slot_waits, count_busy_waits);
    $display("bench: %0d cycles in which the protected head waited, %0d ready heads held back by it",
             count_protected_waits, count_masked);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", failures, test_name);
    end
    $finish;
  endtask

  // CLOCK
  initial begin
    period_ns = 0.9434;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // DRIVE
  // Inputs change on the falling edge. Request data is scrambled while its valid is low.
  task automatic drive();
    reset_last = reset_now;
    return_last = return_now;
    reset_now = reset_left > 0;
    if (reset_left > 0) begin
      reset_left--;
    end
    rst_n = !reset_now;

    // The return arbiter's grant register is cleared by the same reset as the bank.
    return_now = next_return && !reset_last;
    ret_grant = return_now;

    for (int q = 0; q < PORTS; q++) begin
      sent[q] = 0;
      if (!reset_now && pending[q].size() > 0 && credits[q] > 0 && cycle >= release_at[q] &&
          chance(density[q])) begin
        sent_request[q] = pending[q].pop_front();
        sent[q] = 1;
        credits[q]--;
        req_data[q] = sent_request[q];
      end else begin
        req_data[q] = {4'(random_word()), random_data(), random_data()};
      end
      req_valid[q] = sent[q];
    end
  endtask

  // REFERENCE STEPS
  task automatic forget_in_flight();
    request_t request;
    for (int q = 0; q < PORTS; q++) begin
      foreach (queue_model[q][i]) begin
        request = queue_model[q][i];
        if (request.op == BANK_OP_UPDATE) begin
          known[word_index(request)] &= ~request.mask;
        end
      end
    end
    foreach (recent[i]) begin
      if (int'(recent[i].granted) >= cycle - 4) begin
        known[recent[i].index] &= ~recent[i].mask;
      end
    end
  endtask

  task automatic clear_model();
    for (int q = 0; q < PORTS; q++) begin
      queue_model[q].delete();
      credits[q] = QUEUE_DEPTH;
    end
    responses.delete();
    recent.delete();
    update_resource[0] = NO_RESOURCE;
    update_resource[1] = NO_RESOURCE;
    last_update_index = -1;
    pointers = '1;
  endtask

  // A granted request acts on the reference memory in grant order.
  task automatic take(input int port);
    request_t  request;
    response_t response;
    int        index;

    request = queue_model[port].pop_front();
    index = word_index(request);

    if (port == watch_port && watch_grant < 0) begin
      watch_grant = cycle - 1;
    end

    if (request.op == BANK_OP_UPDATE) begin
      if (index == last_update_index && last_update_cycle == cycle - 2) begin
        count_chained++;
      end
      memory[index] = merge(memory[index], request.data, request.mask);
      known[index] |= request.mask;
      recent.push_back({32'(cycle - 1), 32'(index), request.mask});
      while (recent.size() > 0 && int'(recent[0].granted) < cycle - 8) begin
        void'(recent.pop_front());
      end
      last_update_index = index;
      last_update_cycle = cycle - 1;
      return;
    end

    response.port = 2'(port);
    response.edge_flag = request.op == BANK_OP_EDGE;
    response.tag = request.tag;
    if (request.op == BANK_OP_VOID) begin
      response.data = '0;
      response.care = 16'hffff;
      count_void++;
    end else begin
      response.data = memory[index];
      response.care = known[index];
      if (index == last_update_index && last_update_cycle == cycle - 2) begin
        count_forwarded++;
      end
    end
    responses.push_back(response);
  endtask

  // CHECKS
  task automatic check_response();
    response_t expected;
    logic [127:0] care_bits;

    if (!return_last) begin
      if (rsp_valid) begin
        fail("rsp_valid high with no ret_grant in the cycle before");
      end
      return;
    end

    if (responses.size() == 0) begin
      fail("ret_grant was given for a response that the reference does not hold");
      return;
    end
    expected = responses.pop_front();
    if (!rsp_valid) begin
      fail($sformatf("rsp_valid low in the cycle after ret_grant (expected port %0d tag %02x)",
                     expected.port, expected.tag));
      return;
    end

    count_responses++;
    if (expected.edge_flag) begin
      count_edge[expected.port]++;
    end
    care_bits = byte_bits(expected.care);
    if (rsp_port != expected.port || rsp_tag != expected.tag || rsp_edge != expected.edge_flag) begin
      fail($sformatf("response: expected port %0d tag %02x edge %0d, got port %0d tag %02x edge %0d",
                     expected.port, expected.tag, expected.edge_flag, rsp_port, rsp_tag, rsp_edge));
    end
    if (((rsp_data ^ expected.data) & care_bits) != '0) begin
      fail($sformatf("response data, port %0d tag %02x: expected %032x, got %032x, byte care %04x",
                     expected.port, expected.tag, expected.data, rsp_data, expected.care));
    end
  endtask

  // credit in this cycle shows the grant of the cycle before.
  task automatic check_grant();
    int             granted;
    int             matched_pointer;
    int             protected_head;
    bit             expected_conflict;
    bit [PORTS-1:0] matching;
    bit [PORTS-1:0] next_pointers;
    string          expected_text;

    granted = -1;
    if ($countones(credit) > 1) begin
      fail($sformatf("credit %04b pulses for more than one queue", credit));
    end
    for (int q = PORTS - 1; q >= 0; q--) begin
      if (credit[q]) begin
        granted = q;
      end
    end

    // Keep every pointer position that explains the grant seen.
    matching = '0;
    expected_text = "";
    for (int p = 0; p < PORTS; p++) begin
      if (pointers[p]) begin
        matching[p] = granted == plan_grant[p];
        expected_text = {expected_text, $sformatf(" %0d at pointer %0d,", plan_grant[p], p)};
      end
    end
    if (matching == '0) begin
      fail($sformatf("grant of cycle %0d: expected queue%s got queue %0d (heads %04b, ready %04b)",
                     cycle - 1, expected_text, granted, plan_heads, plan_ready));
    end

    expected_conflict = granted >= 0 && $countones(plan_ready) >= 2;
    if (conflict != expected_conflict) begin
      fail($sformatf("conflict after cycle %0d: expected %0d, got %0d (granted queue %0d, heads %04b, ready %04b)",
                     cycle - 1, expected_conflict, conflict, granted, plan_heads, plan_ready));
    end
    if (conflict) begin
      count_conflicts++;
    end

    matched_pointer = first_from(matching, 0);
    if (matched_pointer >= 0) begin
      protected_head = plan_protected[matched_pointer];
      if (protected_head >= 0 && granted != protected_head) begin
        count_protected_waits++;
      end
      count_masked += $countones(plan_masked[matched_pointer]);
    end

    // The pointer stands on the protected head until it is granted.
    next_pointers = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (!matching[p]) begin
        continue;
      end
      protected_head = plan_protected[p];
      if (protected_head < 0) begin
        next_pointers[p] = 1;
      end else if (granted == protected_head) begin
        next_pointers[(protected_head + 1) % PORTS] = 1;
      end else begin
        next_pointers[protected_head] = 1;
      end
    end
    pointers = next_pointers == '0 ? '1 : next_pointers;

    update_resource[1] = update_resource[0];
    update_resource[0] = NO_RESOURCE;
    if (granted < 0) begin
      return;
    end

    if (credits[granted] >= QUEUE_DEPTH) begin
      fail($sformatf("credit[%0d] pulses with no request of queue %0d outstanding", granted, granted));
    end else begin
      credits[granted]++;
    end
    if (!plan_heads[granted]) begin
      fail($sformatf("credit[%0d] pulses but queue %0d had no head in the cycle before", granted, granted));
      return;
    end
    if (queue_model[granted][0].op == BANK_OP_UPDATE) begin
      update_resource[0] = resource_of(queue_model[granted][0]);
    end
    take(granted);
  endtask

  task automatic check_report();
    int size;
    size = responses.size();
    if (size > RESPONSE_ENTRIES) begin
      fail($sformatf("%0d reads granted and not returned, more than the response FIFO holds", size));
    end
    if (ret_valid != {size >= 2, size >= 1}) begin
      fail($sformatf("ret_valid: expected %0d%0d, got %02b", size >= 2, size >= 1, ret_valid));
    end else begin
      if (size >= 1 && ret_port0 != responses[0].port) begin
        fail($sformatf("ret_port0: expected %0d, got %0d", responses[0].port, ret_port0));
      end
      if (size >= 2 && ret_port1 != responses[1].port) begin
        fail($sformatf("ret_port1: expected %0d, got %0d", responses[1].port, ret_port1));
      end
    end
  endtask

  // An entry that leaves under ret_grant in this cycle still holds its slot.
  task automatic plan_arbitration();
    request_t       head;
    bit             slot_free;
    bit             resource_free;
    bit [PORTS-1:0] is_read;
    int             resource [PORTS];
    int             protected_head;
    bit [PORTS-1:0] eligible;

    slot_free = responses.size() <= RESPONSE_ENTRIES - 1;
    if (!slot_free) begin
      count_full_fifo++;
    end

    // READY HEADS
    plan_heads = '0;
    plan_ready = '0;
    is_read = '0;
    for (int q = 0; q < PORTS; q++) begin
      resource[q] = NO_RESOURCE;
      if (queue_model[q].size() == 0) begin
        continue;
      end
      head = queue_model[q][0];
      plan_heads[q] = 1;
      is_read[q] = head.op != BANK_OP_UPDATE;
      resource[q] = resource_of(head);
      resource_free = resource[q] == NO_RESOURCE || resource[q] != update_resource[1];
      if (!resource_free) begin
        count_busy_waits++;
      end else if (is_read[q] && !slot_free) begin
        count_slot_waits++;
      end
      plan_ready[q] = resource_free && (!is_read[q] || slot_free);
    end

    // GRANT FOR EACH POINTER POSITION
    // Beside the protected head, only a ready head of another memory goes,
    // and a read only when the protected head is an update.
    for (int p = 0; p < PORTS; p++) begin
      protected_head = first_from(plan_heads, p);
      eligible = '0;
      for (int q = 0; q < PORTS && protected_head >= 0; q++) begin
        eligible[q] = plan_ready[q] &&
                      (q == protected_head ||
                       (resource[q] != resource[protected_head] && !(is_read[q] && is_read[protected_head])));
      end
      plan_protected[p] = protected_head;
      plan_grant[p] = first_from(eligible, p);
      plan_masked[p] = plan_ready & ~eligible;
    end
  endtask

  // The return arbiter takes the second entry as the head of a bank that it has just granted.
  task automatic plan_return();
    bit head_exists;
    head_exists = return_now ? ret_valid[1] : ret_valid[0];
    if (return_every > 0) begin
      next_return = head_exists && cycle + 1 >= return_from && (cycle + 1 - return_from) % return_every == 0;
    end else begin
      next_return = head_exists && cycle >= pause_until && chance(return_percent);
    end
  endtask

  // SAMPLE
  // Outputs are sampled 50 ps before the rising edge that ends the cycle.
  task automatic sample();
    if (reset_last) begin
      if (rsp_valid || ret_valid != '0 || credit != '0 || conflict) begin
        fail($sformatf("outputs in reset: rsp_valid %0d ret_valid %02b credit %04b conflict %0d",
                       rsp_valid, ret_valid, credit, conflict));
      end
      if (!model_in_reset) begin
        $display("bench: cycle %0d reset with %0d %0d %0d %0d requests queued and %0d reads outstanding", cycle,
                 queue_model[0].size(), queue_model[1].size(), queue_model[2].size(), queue_model[3].size(),
                 responses.size());
        forget_in_flight();
      end
      model_in_reset = 1;
      clear_model();

      // A request sent in the last cycle of reset reaches the cleared queue.
      for (int q = 0; q < PORTS; q++) begin
        credits[q] -= int'(sent[q]);
      end
    end else begin
      model_in_reset = 0;
      check_response();
      check_grant();
      check_report();
    end

    plan_arbitration();

    for (int q = 0; q < PORTS; q++) begin
      if (sent[q]) begin
        if (queue_model[q].size() >= QUEUE_DEPTH) begin
          fail($sformatf("bench wrote into a full queue %0d", q));
        end
        queue_model[q].push_back(sent_request[q]);
      end
    end

    plan_return();
  endtask

  task automatic step();
    @(negedge clk);
    drive();
    #(period_ns / 2.0 - 0.05);
    sample();
    cycle++;
    if (cycle >= WATCHDOG_CYCLES) begin
      fail("watchdog");
      finish_run();
    end
  endtask

  function automatic bit busy();
    for (int q = 0; q < PORTS; q++) begin
      if (pending[q].size() > 0 || queue_model[q].size() > 0) return 1;
    end
    return responses.size() > 0 || return_now || next_return || reset_left > 0;
  endfunction

  task automatic wait_idle();
    int start;
    start = cycle;
    if (return_percent < 50) begin
      return_percent = 50;
    end
    while (busy()) begin
      step();
      if (cycle - start > DRAIN_LIMIT) begin
        fail("drain: requests or responses still outstanding");
        finish_run();
      end
    end
    repeat (3) step();
    for (int q = 0; q < PORTS; q++) begin
      if (credits[q] != QUEUE_DEPTH) begin
        fail($sformatf("queue %0d: %0d credits returned of %0d after the drain", q, credits[q], QUEUE_DEPTH));
        credits[q] = QUEUE_DEPTH;
      end
    end
  endtask

  task automatic all_queues(input int percent);
    for (int q = 0; q < PORTS; q++) begin
      density[q] = percent;
      release_at[q] = 0;
    end
  endtask

  // TRAFFIC
  task automatic fill();
    for (int i = 0; i < POOL; i++) begin
      for (int slot = 0; slot < 5; slot++) begin
        send((i + slot) % PORTS, update_of(slot, pool[i], 16'hffff));
      end
    end
    wait_idle();
  endtask

  task automatic sweep();
    for (int column = 0; column < LOCAL_COLUMNS; column++) begin
      for (int slot = 0; slot < 5; slot++) begin
        send((column + slot) % PORTS, update_of(slot, column, 16'hffff));
      end
    end
    for (int column = 0; column < LOCAL_COLUMNS; column++) begin
      for (int slot = 0; slot < 5; slot++) begin
        send((column + slot + 1) % PORTS, read_of(slot, column));
      end
    end
    wait_idle();
  endtask

  task automatic read_back();
    for (int i = 0; i < POOL; i++) begin
      for (int slot = 0; slot < 5; slot++) begin
        send((i + slot + 2) % PORTS, read_of(slot, pool[i]));
      end
      send((i + 3) % PORTS, edge_of(pool[i]));
    end
    wait_idle();
  endtask

  task automatic directed();
    int column;
    int slot;
    int other;

    all_queues(100);
    return_percent = 100;

    // each port alone, every op
    for (int q = 0; q < PORTS; q++) begin
      column = pool[q];
      for (int s = 0; s < 5; s++) begin
        send(q, read_of(s, column));
      end
      send(q, edge_of(column));
      send(q, void_read());
      send(q, read_of(0, column));
      send(q, edge_of(pool[q + 1]));
      wait_idle();
    end

    // update then read at once from one queue, so the read meets the word in W
    for (int q = 0; q < PORTS; q++) begin
      for (int k = 0; k < 3; k++) begin
        slot = random_below(5);
        column = pool[random_below(POOL)];
        send(q, update_of(slot, column, random_mask()));
        send(q, read_of(slot, column));
        send(q, update_of(slot, column, random_mask()));
        send(q, update_of(slot, column, random_mask()));
        send(q, slot == 0 ? edge_of(column) : read_of(slot, column));
        send(q, void_read());
      end
      wait_idle();
    end

    // update on one queue, read of the word on another one cycle later
    for (int q = 0; q < PORTS; q++) begin
      other = (q + 1 + random_below(3)) % PORTS;
      slot = random_below(5);
      column = pool[random_below(POOL)];
      send(q, update_of(slot, column, random_mask()));
      send(other, slot == 0 && chance(50) ? edge_of(column) : read_of(slot, column));
      release_at[q] = cycle + 1;
      release_at[other] = cycle + 2;
      wait_idle();
    end

    // one word updated from every queue at once, then read from every queue
    for (int k = 0; k < 4; k++) begin
      slot = random_below(5);
      column = pool[random_below(POOL)];
      for (int q = 0; q < PORTS; q++) begin
        send(q, update_of(slot, column, random_mask()));
        send(q, update_of(slot, column, random_mask()));
      end
      for (int q = 0; q < PORTS; q++) begin
        send(q, slot == 0 ? edge_of(column) : read_of(slot, column));
      end
      wait_idle();
    end

    // reads at every queue at once
    for (int k = 0; k < 3; k++) begin
      for (int q = 0; q < PORTS; q++) begin
        send(q, read_of(random_below(5), pool[random_below(POOL)]));
        send(q, chance(50) ? edge_of(pool[q]) : void_read());
      end
      wait_idle();
    end

    // response FIFO full while every queue fills behind it
    return_percent = 0;
    for (int q = 0; q < PORTS; q++) begin
      for (int i = 0; i < QUEUE_DEPTH + 2; i++) begin
        if (i == 3) begin
          send(q, update_of(random_below(5), pool[random_below(POOL)], random_mask()));
        end else begin
          send(q, i % 3 == 2 ? edge_of(pool[q]) : read_of(random_below(5), pool[random_below(POOL)]));
        end
      end
    end
    repeat (30) step();
    if (test_name == "reset") begin
      reset_left = 1;
      count_resets++;
      repeat (6) step();
    end
    return_percent = 100;
    wait_idle();
  endtask

  // STARVATION CASES
  // Port 1 keeps its queue full of line reads and context updates while
  // ret_grant comes in every third cycle. The context read arrives in cycle 5
  // at read_port, where the pointer stands after port 1's grant (2), or after
  // two empty queues (0), so it is the protected head at once. No other read
  // or context access goes while it waits, so the context leaves W and a slot
  // frees within two cycles, and the read must be granted by cycle 8.
  task automatic starvation(input int read_port);
    int start;

    all_queues(100);
    start = cycle;
    for (int i = 0; i < 4; i++) begin
      send(1, read_of(1, 1));
    end
    for (int i = 0; i < STREAM; i++) begin
      send(1, i % 2 == 0 ? update_of(0, 2, random_mask()) : read_of(1, 1));
    end
    send(read_port, read_of(0, 0));
    release_at[read_port] = start + 5;
    return_every = 3;
    return_from = start + 6;
    watch_port = read_port;
    watch_head = start + 6;
    watch_grant = -1;
    watch_late = 0;

    // The grant of a cycle is seen at the end of the next one.
    while (pending[1].size() > 0 || queue_model[1].size() > 0) begin
      step();
      if (!watch_late && watch_grant < 0 && cycle - 2 >= watch_head + PROTECTED_WAIT) begin
        watch_late = 1;
        fail($sformatf("context read of port %0d not granted within %0d cycles at the head of its queue",
                       read_port, PROTECTED_WAIT));
      end
    end
    if (watch_grant < 0) begin
      fail($sformatf("context read of port %0d still waits after %0d cycles, when port 1 has run dry",
                     read_port, cycle - 2 - watch_head));
    end else begin
      $display("bench: starvation case at port %0d, read granted after %0d cycles at its head", read_port,
               watch_grant - watch_head);
    end

    wait_idle();
    watch_port = -1;
    return_every = 0;
  endtask

  task automatic random_phase(input int count, input int return_low, input int return_high,
                              input int hold_percent, input int pause_percent, input bit reset_inside);
    int column_a;
    int column_b;
    int reset_at;

    column_a = pool[random_below(POOL)];
    column_b = chance(30) ? column_a : pool[random_below(POOL)];
    return_percent = return_low + random_below(return_high - return_low + 1);
    for (int q = 0; q < PORTS; q++) begin
      density[q] = 30 + random_below(71);
      for (int i = 0; i < count; i++) begin
        send(q, random_request(column_a, column_b));
      end
    end

    reset_at = reset_inside ? cycle + 4 + random_below(3 * count) : -1;
    while (pending[0].size() + pending[1].size() + pending[2].size() + pending[3].size() > 0) begin
      for (int q = 0; q < PORTS; q++) begin
        if (chance(hold_percent)) begin
          release_at[q] = cycle + 1 + random_below(8);
        end
      end
      if (chance(pause_percent)) begin
        pause_until = cycle + 8 + random_below(24);
      end
      if (cycle == reset_at) begin
        reset_left = 1 + random_below(5);
        count_resets++;
      end
      step();
    end
  endtask

  // PROGRAM
  initial begin
    test_name = "traffic";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    noise = 32'h1d872b41 ^ (32'(seed) * 32'h9e3779b9);
    if (noise == 0) begin
      noise = 1;
    end

    cycle = 0;
    failures = 0;
    finished = 0;
    count_requests = 0;
    count_responses = 0;
    count_void = 0;
    count_conflicts = 0;
    count_forwarded = 0;
    count_chained = 0;
    count_slot_waits = 0;
    count_busy_waits = 0;
    count_protected_waits = 0;
    count_masked = 0;
    count_full_fifo = 0;
    count_resets = 0;
    for (int q = 0; q < PORTS; q++) begin
      count_edge[q] = 0;
    end
    for (int i = 0; i < WORDS; i++) begin
      memory[i] = '0;
      known[i] = '0;
    end
    clear_model();
    model_in_reset = 1;
    plan_heads = '0;
    plan_ready = '0;
    for (int p = 0; p < PORTS; p++) begin
      plan_protected[p] = -1;
      plan_grant[p] = -1;
      plan_masked[p] = '0;
    end
    watch_port = -1;
    return_every = 0;
    all_queues(100);
    return_percent = 100;
    pause_until = 0;

    scan_en = 0;
    scan_in = '0;
    rst_n = 0;
    ret_grant = 0;
    req_valid = '0;
    reset_now = 1;
    reset_last = 1;
    return_now = 0;
    return_last = 0;
    next_return = 0;
    sent = '0;
    reset_left = 6;

    pool[0] = 0;
    pool[1] = LOCAL_COLUMNS - 1;
    for (int i = 2; i < POOL; i++) begin
      pool[i] = 1 + random_below(LOCAL_COLUMNS - 2);
    end
    $display("bench: test %s, seed %0d, QUEUE_DEPTH %0d, columns %0d %0d %0d %0d %0d %0d", test_name, seed,
             QUEUE_DEPTH, pool[0], pool[1], pool[2], pool[3], pool[4], pool[5]);

    while (reset_left > 0) begin
      step();
    end
    fill();
    directed();

    case (test_name)
      "traffic": begin
        sweep();
        for (int phase = 0; phase < 24; phase++) begin
          random_phase(10, 60, 100, 5, 0, 0);
        end
      end
      "stall": begin
        starvation(2);
        starvation(0);
        for (int phase = 0; phase < 24; phase++) begin
          random_phase(12, 10, 50, 15, 3, 0);
          if (phase % 6 == 5) begin
            wait_idle();
          end
        end
      end
      "reset": begin
        for (int phase = 0; phase < 24; phase++) begin
          random_phase(10, 20, 100, 8, 1, phase % 5 == 2);
        end
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle();
    all_queues(100);
    return_percent = 100;
    read_back();
    finish_run();
  end

endmodule
