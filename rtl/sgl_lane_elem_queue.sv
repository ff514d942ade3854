module sgl_lane_elem_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  output logic                     full,
  output logic [2:0]               write_pointer,

  output logic                     head_valid,
  output logic [WIDTH-1:0]         head_data,
  input  logic                     pop,
  output logic [2:0]               read_pointer,

  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];

  assign full = write_pointer - read_pointer == 3'(DEPTH);
  assign head_valid = write_pointer != read_pointer;
  assign head_data = entries[read_pointer[AW-1:0]];
  assign read_data = entries[read_address];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
    end
  end

  // one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;
    logic [WIDTH-1:0] value;

    sgl_icg u_icg (
      .clock       (clk),
      .enable      ((push && write_pointer[AW-1:0] == i) || rst),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= push_data;
    end

    assign entries[i] = value;
  end

endmodule
