`timescale 1ns / 1ps

module sgl_macro_duty_tb;

  gorgonea_sgl_tb bench ();

  // every macro clock gate and every macro clock pin
  bind sgl_mem_gate sgl_duty_gate_counter u_duty (
    .clock       (clock),
    .enable      (u_cell.ENA),
    .gated_clock (u_cell.GCLK)
  );

  bind fakeregfile_128x64 sgl_duty_pin_counter #(.PIN("rclk")) u_duty_rclk (.pin(rclk));
  bind fakeregfile_128x64 sgl_duty_pin_counter #(.PIN("wclk")) u_duty_wclk (.pin(wclk));
  bind fakeregfile_32x46 sgl_duty_pin_counter #(.PIN("rclk")) u_duty_rclk (.pin(rclk));
  bind fakeregfile_32x46 sgl_duty_pin_counter #(.PIN("wclk")) u_duty_wclk (.pin(wclk));
  bind fakeram7_64x28 sgl_duty_pin_counter #(.PIN("clk")) u_duty_clk (.pin(clk));
  bind fakeram_256x64 sgl_duty_pin_counter #(.PIN("clk")) u_duty_clk (.pin(clk));

  // core clock cycles of the run, and read requests taken at the request port
  longint unsigned cycles = 0;
  longint unsigned reads = 0;

  always @(posedge bench.clk) begin
    cycles++;
    if (bench.req_valid === 1'b1 && bench.req_ready === 1'b1)
      reads++;
  end

  final
    $display("DUTY RUN %0d %0d %0.3f", cycles, reads, $realtime);

endmodule
