// Stands in for the clock gate cell in single-clock proofs, where every register steps
// once a cycle. Passing the clock is exact there only because each gate's enable is its
// port's enable and the macro models do nothing at an edge without that enable.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  assign GCLK = CLK;

endmodule
