// Register stages that carry the core reset to one of its consumers.
module ncs_reset_pipe
  import ncs_pkg::*;
(
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  // Plain shift stages with no reset of their own, so that assertion and
  // release take the same number of cycles at every consumer.
  logic [RESET_PIPE_DEPTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[RESET_PIPE_DEPTH-2:0], reset_n_in};
  end

  assign reset_n_out = stage[RESET_PIPE_DEPTH-1];

endmodule
