module sgl_req_arb #(
  parameter int NUM_LANES = 4,
  parameter int TAG_WIDTH = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       hold,

  input  logic                       table_valid,
  output logic                       table_ready,
  input  logic [63:0]                table_addr,
  input  logic [12:0]                table_len,
  input  logic [4:0]                 table_seq,

  input  logic [NUM_LANES-1:0]       lreq_valid,
  output logic [NUM_LANES-1:0]       lreq_ready,
  input  logic [NUM_LANES-1:0][63:0] lreq_addr,
  input  logic [NUM_LANES-1:0][12:0] lreq_len,
  input  logic [NUM_LANES-1:0][TAG_WIDTH-4:0] lreq_seq,

  output logic                       req_valid,
  input  logic                       req_ready,
  output logic [63:0]                req_addr,
  output logic [12:0]                req_len,
  output logic [TAG_WIDTH-1:0]       req_tag
);

  localparam int LANE_BITS = $clog2(NUM_LANES);

  // skid register behind the pin register, so the sources see a registered ready
  logic        skid_valid;
  logic [76+TAG_WIDTH:0] skid_request;
  logic        accept;

  assign accept = !skid_valid && !rst && !hold;

  // the prefetcher first, then the lanes round robin
  logic [LANE_BITS-1:0] last_lane;
  logic                 lane_found;
  logic [LANE_BITS-1:0] lane_pick;

  always_comb begin
    lane_found = 1'b0;
    lane_pick  = '0;
    for (int i = 1; i <= NUM_LANES; i++) begin
      logic [LANE_BITS-1:0] l;
      l = LANE_BITS'(int'(last_lane) + i);
      if (!lane_found && lreq_valid[l]) begin
        lane_found = 1'b1;
        lane_pick  = l;
      end
    end
  end

  logic        chosen_valid;
  logic [76+TAG_WIDTH:0] chosen_request;

  always_comb begin
    table_ready    = accept && table_valid;
    lreq_ready     = '0;
    chosen_valid   = accept && (table_valid || lane_found);
    if (table_valid) begin
      chosen_request = {table_addr, table_len, 3'd4, (TAG_WIDTH-3)'(table_seq)};
    end else begin
      chosen_request = {lreq_addr[lane_pick], lreq_len[lane_pick], 3'(lane_pick), lreq_seq[lane_pick]};
      lreq_ready[lane_pick] = accept && lane_found;
    end
  end

  logic load_pin;

  assign load_pin = !req_valid || req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid  <= 1'b0;
      skid_valid <= 1'b0;
      last_lane  <= '0;
    end else begin
      if (load_pin) begin
        req_valid  <= skid_valid || chosen_valid;
        skid_valid <= 1'b0;
      end else if (chosen_valid) begin
        skid_valid <= 1'b1;
      end
      if (chosen_valid && !table_valid)
        last_lane <= lane_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (load_pin)
      {req_addr, req_len, req_tag} <= skid_valid ? skid_request : chosen_request;
    if (!skid_valid)
      skid_request <= chosen_request;
  end

endmodule
