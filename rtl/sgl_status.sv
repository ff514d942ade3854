module sgl_status #(
  parameter int NUM_LANES = 4
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic [NUM_LANES-1:0]       lsts_valid,
  output logic [NUM_LANES-1:0]       lsts_ready,
  input  logic [NUM_LANES-1:0][15:0] lsts_wqe,
  input  logic [NUM_LANES-1:0][7:0]  lsts_qp,
  input  logic [NUM_LANES-1:0][2:0]  lsts_code,
  input  logic [NUM_LANES-1:0][31:0] lsts_bytes,

  output logic                       sts_valid,
  input  logic                       sts_ready,
  output logic [15:0]                sts_wqe,
  output logic [7:0]                 sts_qp,
  output logic [2:0]                 sts_code,
  output logic [31:0]                sts_bytes,

  output logic [31:0]                wqe_done_count,
  output logic [31:0]                wqe_error_count,
  output logic                       wqe_error_event
);

  localparam int LANE_BITS = $clog2(NUM_LANES);

  // lanes round robin
  logic                 skid_valid;
  logic [58:0]          skid_status;
  logic                 accept;
  logic [LANE_BITS-1:0] last_lane;
  logic                 lane_found;
  logic [LANE_BITS-1:0] lane_pick;
  logic [58:0]          chosen_status;
  logic                 take;
  logic                 load_pin;

  assign accept   = !skid_valid && !rst;
  assign take     = accept && lane_found;
  assign load_pin = !sts_valid || sts_ready;

  always_comb begin
    lane_found = 1'b0;
    lane_pick  = '0;
    for (int i = 1; i <= NUM_LANES; i++) begin
      logic [LANE_BITS-1:0] l;
      l = LANE_BITS'(int'(last_lane) + i);
      if (!lane_found && lsts_valid[l]) begin
        lane_found = 1'b1;
        lane_pick  = l;
      end
    end
    chosen_status         = {lsts_wqe[lane_pick], lsts_qp[lane_pick], lsts_code[lane_pick], lsts_bytes[lane_pick]};
  end

  always_comb begin
    lsts_ready            = '0;
    lsts_ready[lane_pick] = take;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sts_valid  <= 1'b0;
      skid_valid <= 1'b0;
      last_lane  <= '0;
    end else begin
      if (load_pin) begin
        sts_valid  <= skid_valid || take;
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
      if (take)
        last_lane <= lane_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (load_pin)
      {sts_wqe, sts_qp, sts_code, sts_bytes} <= skid_valid ? skid_status : chosen_status;
    if (!skid_valid)
      skid_status <= chosen_status;
  end

  // counters
  logic error_status;

  assign error_status = lsts_code[lane_pick] != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      wqe_done_count  <= '0;
      wqe_error_count <= '0;
      wqe_error_event <= 1'b0;
    end else begin
      wqe_error_event <= take && error_status;
      if (take)
        wqe_done_count <= wqe_done_count + 32'd1;
      if (take && error_status)
        wqe_error_count <= wqe_error_count + 32'd1;
    end
  end

endmodule
