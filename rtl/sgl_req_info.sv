module sgl_req_info #(
  parameter int WIDTH = 43,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             full_next,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int AW = $clog2(DEPTH);

  logic [WIDTH-1:0] entries [DEPTH];
  logic [AW-1:0] write_pointer;
  logic [AW-1:0] next_pointer;
  logic [AW:0] count;
  logic load_head;

  assign full = count == DEPTH[AW:0];
  assign full_next = (full && !pop) || (count == DEPTH[AW:0] - 1'b1 && push && !pop);
  assign head_valid = count != '0;

  // the head register follows the entry at the read pointer
  assign load_head = (push && (count == '0 || (pop && count == 'd1))) || (pop && count > 'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      next_pointer <= 'd1;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        next_pointer <= next_pointer + 1'b1;
      count <= count + {{AW{1'b0}}, push} - {{AW{1'b0}}, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      if (pop && count > 'd1)
        head_data <= entries[next_pointer];
      else
        head_data <= push_data;
    end
  end

  // one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;

    sgl_icg u_icg (
      .clock       (clk),
      .enable      ((push && write_pointer == i) || rst),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clock) begin
      value <= push_data;
    end

    assign entries[i] = value;
  end

endmodule
