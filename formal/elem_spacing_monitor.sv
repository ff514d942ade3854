module elem_spacing_monitor #(
  parameter int CYCLES = 3
) (
  input  logic clk,
  input  logic elem_valid,
  input  logic elem_ready,
  output logic early
);

  // accepts of the last CYCLES cycles
  logic [CYCLES-1:0] recent = '0;

  always_ff @(posedge clk)
    recent <= {recent[CYCLES-2:0], elem_valid && elem_ready};

  assign early = elem_valid && recent != '0;

endmodule
