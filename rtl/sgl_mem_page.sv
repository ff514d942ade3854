// Single-port page-cache macro: its one clock behind a gate opened by the
// chip select in the same cycle.
module sgl_mem_page (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        gate,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clock;
  logic ram_open;

  sgl_mem_gate u_gate (
    .clock       (clk),
    .enable      (gate),
    .scan_en     (scan_en),
    .gated_clock (ram_clock),
    .gate_on     (ram_open)
  );

  fakeram_256x64 u_ram (
    .clk     (ram_clock),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

`ifndef SYNTHESIS
  // an access whose clock edge is gated off is lost
  always @(posedge clk) begin
    if (!scan_en && enable && !ram_open)
      $error("sgl_mem_page %m: chip select high with its clock gate closed");
  end
`endif

endmodule
