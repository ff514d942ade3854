// Two-port context memory: read and write clocks each behind a gate of their
// own, opened by the port's access in the same cycle. The macro's own enables,
// addresses and data are those of the ungated design, so a gated edge that is
// not an access costs power only.
module sgl_mem_ctx (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic        read_gate,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic        write_gate,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data
);

  logic read_clock;
  logic write_clock;
  logic read_open;
  logic write_open;

  sgl_mem_gate u_read_gate (
    .clock       (clock),
    .enable      (read_gate),
    .scan_en     (scan_en),
    .gated_clock (read_clock),
    .gate_on     (read_open)
  );

  sgl_mem_gate u_write_gate (
    .clock       (clock),
    .enable      (write_gate),
    .scan_en     (scan_en),
    .gated_clock (write_clock),
    .gate_on     (write_open)
  );

  fakeregfile_32x46 u_macro (
    .rdata_out (read_data),
    .rclk      (read_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .wclk      (write_clock),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}})
  );

`ifndef SYNTHESIS
  // an access whose clock edge is gated off is lost
  always @(posedge clock) begin
    if (!scan_en && read_enable && !read_open)
      $error("sgl_mem_ctx %m: read enable high with its clock gate closed");
    if (!scan_en && write_enable && !write_open)
      $error("sgl_mem_ctx %m: write enable high with its clock gate closed");
  end
`endif

endmodule
