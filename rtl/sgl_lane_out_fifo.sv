module sgl_lane_out_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  logic [1:0] count;
  logic [WIDTH-1:0] tail;
  logic head_load;
  logic tail_load;

  // the head has its own register to drive the outputs straight from flops
  assign full = count == 2'd2;
  assign head_valid = count != 2'd0;
  assign head_load = (push && (count == 2'd0 || (count == 2'd1 && pop))) || (pop && count == 2'd2);
  assign tail_load = push && !pop && count == 2'd1;

  always_ff @(posedge clk) begin
    if (rst)
      count <= 2'd0;
    else
      count <= count + {1'b0, push} - {1'b0, pop};
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (count == 2'd2)
        head_data <= tail;
      else
        head_data <= push_data;
    end

    if (tail_load)
      tail <= push_data;
  end

endmodule
