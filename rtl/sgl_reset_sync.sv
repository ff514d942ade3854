module sgl_reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  // plain flops, so the reset asserts and releases on a clock edge
  logic [2:0] stage;

  always_ff @(posedge clock) begin
    stage <= {stage[1:0], reset_n};
  end

  assign reset = test_mode ? !reset_n : !stage[2];

endmodule
