// Round-robin grant of one queue head per cycle.
module ncs_bank_arbiter
  import ncs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [PORTS-1:0]      head_valid,
  input  logic [PORTS-1:0]      head_read,
  input  logic [PORTS-1:0][2:0] head_resource,
  input  logic [2:0]            busy,          // resource in stage W
  input  logic                  slot_free,     // response FIFO can take one more read

  output logic [PORTS-1:0]      grant,
  output logic                  conflict
);

  logic [PORTS-1:0] ready;         // resource free and, for a read, a slot free
  logic [PORTS-1:0] eligible;
  logic [PORTS-1:0] pointer;       // one-hot
  logic [PORTS-1:0] first;         // first valid head at or after the pointer
  logic [2:0]       first_resource;
  logic             first_read;

  // FIRST WAITING HEAD
  // The first valid head at or after the pointer is protected until it is
  // granted. Without this a read that lacks its memory in one cycle and a slot
  // in the next can be passed for ever, because each competitor that the
  // rule lets through takes away the other.
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      logic reach;
      logic passed;
      reach = 1'b0;
      passed = 1'b1;
      for (int d = 0; d < PORTS; d++) begin
        reach |= pointer[(q + PORTS - d) % PORTS] && passed;
        passed &= !head_valid[(q + PORTS - d - 1) % PORTS];
      end
      first[q] = head_valid[q] && reach;
    end
  end

  always_comb begin
    first_resource = 3'b000;
    first_read = 1'b0;
    for (int q = 0; q < PORTS; q++) begin
      first_resource |= first[q] ? head_resource[q] : 3'b000;
      first_read |= first[q] && head_read[q];
    end
  end

  // ELIGIBILITY
  // While the first head waits, no other head of its memory is granted, and
  // if it is a read no other read is granted.
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      ready[q] = head_valid[q]
                 && (head_resource[q] & busy) == 3'b000
                 && (!head_read[q] || slot_free);
      eligible[q] = ready[q]
                    && (first[q]
                        || ((head_resource[q] & first_resource) == 3'b000
                            && !(head_read[q] && first_read)));
    end
  end

  // ROUND ROBIN
  // Queue q wins when the pointer is at q, or at a queue before q whose
  // eligible-free run reaches q. Spelled out as a sum of products to keep the
  // grant a few gates from the head registers.
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      logic reach;
      logic passed;
      reach = 1'b0;
      passed = 1'b1;
      for (int d = 0; d < PORTS; d++) begin
        reach |= pointer[(q + PORTS - d) % PORTS] && passed;
        passed &= !eligible[(q + PORTS - d - 1) % PORTS];
      end
      grant[q] = eligible[q] && reach;
    end
  end

  // POINTER
  // The pointer stands on the first head until that head is granted, then
  // moves past it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= PORTS'(1);
      conflict <= 1'b0;
    end else begin
      if ((grant & first) != '0) begin
        pointer <= {first[PORTS-2:0], first[PORTS-1]};
      end else if (first != '0) begin
        pointer <= first;
      end
      conflict <= grant != '0 && (ready & (ready - 1'b1)) != '0;
    end
  end

endmodule
