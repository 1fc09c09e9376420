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

  logic [PORTS-1:0] eligible;
  logic [PORTS-1:0] pointer;       // one-hot
  logic             hold;

  // ELIGIBILITY
  // The pointer rule needs no mask of its own here. Every head of a busy
  // resource sees the same busy flag, and every read sees the same slot flag,
  // so the heads that the rule holds back are already ineligible.
  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      eligible[q] = head_valid[q]
                    && (head_resource[q] & busy) == 3'b000
                    && (!head_read[q] || slot_free);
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

  // A valid head at the pointer that cannot go keeps the pointer
  assign hold = (pointer & head_valid & ~eligible) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= PORTS'(1);
      conflict <= 1'b0;
    end else begin
      if (!hold && grant != '0) begin
        pointer <= {grant[PORTS-2:0], grant[PORTS-1]};
      end
      conflict <= (eligible & (eligible - 1'b1)) != '0;
    end
  end

endmodule
