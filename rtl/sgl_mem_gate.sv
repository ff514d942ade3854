// Clock gate of one SRAM macro clock pin (doc/plan.rst, section Memory clock
// gating). The macros are outside the scan chains, so the gate has no test
// enable: its enable is the port's access alone, forced low while scan_en is
// high, and no reset opens it. In shift mode no macro clock pin toggles.
module sgl_mem_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clock,
  output logic gate_on
);

  assign gate_on = enable & ~scan_en;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clock),
    .ENA  (gate_on),
    .SE   (1'b0),
    .GCLK (gated_clock)
  );

endmodule
