module sgl_duty_gate_counter (
  input logic clock,
  input logic enable,
  input logic gated_clock
);

  longint unsigned cycles = 0;
  longint unsigned enabled = 0;
  longint unsigned pulses = 0;

  // the bench drives the design with nonblocking assignments, so enable holds its value from before the edge
  always @(posedge clock) begin
    cycles++;
    if (enable === 1'b1)
      enabled++;
  end

  always @(posedge gated_clock)
    if (gated_clock === 1'b1)
      pulses++;

  final
    $display("DUTY GATE %m %0d %0d %0d", cycles, enabled, pulses);

endmodule
