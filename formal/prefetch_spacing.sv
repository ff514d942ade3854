`ifndef ELEM_SPACING
`define ELEM_SPACING 3
`endif

module prefetch_spacing #(
  parameter int NUM_LANES = 2
) (
  input logic                 clk,
  input logic [NUM_LANES-1:0] elem_valid,
  input logic [NUM_LANES-1:0] elem_ready
);

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    logic early;

    elem_spacing_monitor #(.CYCLES(`ELEM_SPACING)) u_monitor (
      .clk        (clk),
      .elem_valid (elem_valid[l]),
      .elem_ready (elem_ready[l]),
      .early      (early)
    );

    always_comb assert (!early);
  end

endmodule

bind sgl_prefetch prefetch_spacing #(.NUM_LANES(NUM_LANES)) u_spacing (
  .clk        (clk),
  .elem_valid (elem_valid),
  .elem_ready (elem_ready)
);
