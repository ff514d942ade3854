module sgl_cpl_route #(
  parameter int NUM_LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 cpl_valid,
  input  logic [511:0]         cpl_data,
  input  logic [7:0]           cpl_tag,
  input  logic                 cpl_last,
  input  logic                 cpl_err,
  output logic [4:0]           cpl_credit,
  output logic                 cpl_flush,

  output logic [NUM_LANES-1:0] lane_beat_valid,
  output logic                 table_beat_valid,
  output logic [511:0]         beat_data,
  output logic                 beat_last,
  output logic                 beat_err,
  input  logic [NUM_LANES-1:0] lane_credit,
  input  logic                 table_credit
);

  // pin registers
  logic       beat_valid;
  logic [2:0] beat_destination;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid       <= 1'b0;
      beat_destination <= '0;
      cpl_credit       <= '0;
    end else begin
      beat_valid       <= cpl_valid;
      beat_destination <= cpl_tag[7:5];
      cpl_credit       <= {table_credit, 4'(lane_credit)};
    end
    cpl_flush <= rst;
  end

  always_ff @(posedge clk) begin
    beat_data <= cpl_data;
    beat_last <= cpl_last;
    beat_err  <= cpl_err;
  end

  // steering by destination
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++)
      lane_beat_valid[l] = beat_valid && beat_destination == 3'(l);
    table_beat_valid = beat_valid && beat_destination == 3'd4;
  end

endmodule
