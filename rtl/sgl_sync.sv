module sgl_sync (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  // no reset, so the stages keep following the source through either reset
  logic [2:0] stage;

  always_ff @(posedge clock) begin
    stage <= {stage[1:0], data_in};
  end

  assign data_out = stage[2];

endmodule
