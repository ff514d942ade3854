module sgl_duty_pin_counter #(
  parameter string PIN = "clk"
) (
  input logic pin
);

  longint unsigned pulses = 0;

  always @(posedge pin)
    if (pin === 1'b1)
      pulses++;

  final
    $display("DUTY PIN %m %s %0d", PIN, pulses);

endmodule
