module sgl_miss_port #(
  parameter int NUM_LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic [NUM_LANES-1:0]       miss_valid,
  output logic [NUM_LANES-1:0]       miss_ready,
  input  logic [NUM_LANES-1:0]       miss_kind,
  input  logic [NUM_LANES-1:0][63:0] miss_addr,
  output logic [NUM_LANES-1:0]       fill_valid,
  output logic                       fill_kind,
  output logic [63:0]                fill_data,
  output logic                       fill_err,
  output logic                       fill_last,

  output logic                       xlt_req_valid,
  input  logic                       xlt_req_ready,
  output logic                       xlt_req_kind,
  output logic [1:0]                 xlt_req_lane,
  output logic [63:0]                xlt_req_addr,
  input  logic                       xlt_fill_valid,
  output logic                       xlt_fill_ready,
  input  logic                       xlt_fill_kind,
  input  logic [1:0]                 xlt_fill_lane,
  input  logic [63:0]                xlt_fill_data,
  input  logic                       xlt_fill_err,
  input  logic                       xlt_fill_last,
  output logic                       xlt_flush
);

  localparam int LANE_BITS = $clog2(NUM_LANES);

  // miss requests, round robin
  logic                 skid_valid;
  logic [66:0]          skid_request;
  logic                 accept;
  logic [LANE_BITS-1:0] last_lane;
  logic                 lane_found;
  logic [LANE_BITS-1:0] lane_pick;
  logic [66:0]          chosen_request;
  logic                 load_pin;

  assign accept   = !skid_valid && !rst;
  assign load_pin = !xlt_req_valid || xlt_req_ready;

  always_comb begin
    lane_found = 1'b0;
    lane_pick  = '0;
    for (int i = 1; i <= NUM_LANES; i++) begin
      logic [LANE_BITS-1:0] l;
      l = LANE_BITS'(int'(last_lane) + i);
      if (!lane_found && miss_valid[l]) begin
        lane_found = 1'b1;
        lane_pick  = l;
      end
    end
    miss_ready            = '0;
    miss_ready[lane_pick] = accept && lane_found;
    chosen_request        = {miss_kind[lane_pick], 2'(lane_pick), miss_addr[lane_pick]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xlt_req_valid <= 1'b0;
      skid_valid    <= 1'b0;
      last_lane     <= '0;
    end else begin
      if (load_pin) begin
        xlt_req_valid <= skid_valid || (accept && lane_found);
        skid_valid    <= 1'b0;
      end else if (accept && lane_found) begin
        skid_valid <= 1'b1;
      end
      if (accept && lane_found)
        last_lane <= lane_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (load_pin)
      {xlt_req_kind, xlt_req_lane, xlt_req_addr} <= skid_valid ? skid_request : chosen_request;
    if (!skid_valid)
      skid_request <= chosen_request;
  end

  // fill beats, steered by lane
  logic       fill_beat;
  logic [1:0] fill_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      xlt_fill_ready <= 1'b0;
      fill_beat      <= 1'b0;
      fill_lane      <= '0;
    end else begin
      xlt_fill_ready <= 1'b1;
      fill_beat      <= xlt_fill_valid && xlt_fill_ready;
      fill_lane      <= xlt_fill_lane;
    end
    xlt_flush <= rst;
  end

  always_ff @(posedge clk) begin
    fill_kind <= xlt_fill_kind;
    fill_data <= xlt_fill_data;
    fill_err  <= xlt_fill_err;
    fill_last <= xlt_fill_last;
  end

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++)
      fill_valid[l] = fill_beat && fill_lane == 2'(l);
  end

endmodule
