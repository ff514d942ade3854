module sgl_cpl_route #(
  parameter int NUM_LANES   = 4,
  parameter int TAG_WIDTH   = 8,
  parameter int RESET_QUIET = 0
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 cpl_valid,
  input  logic [511:0]         cpl_data,
  input  logic [TAG_WIDTH-1:0] cpl_tag,
  input  logic                 cpl_last,
  input  logic                 cpl_err,
  output logic [4:0]           cpl_credit,
  output logic                 cpl_flush,
  output logic                 request_hold,
  output logic                 credit_hold,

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
    end else begin
      // cpl_flush is rst a cycle late, so the first edge out of reset still sees a beat
      // that the host-DMA block sent during the flush
      beat_valid       <= cpl_valid && !cpl_flush;
      beat_destination <= cpl_tag[TAG_WIDTH-1 -: 3];
    end
  end

  if (RESET_QUIET > 0) begin : g_quiet
    localparam int QUIET_BITS = $clog2(RESET_QUIET + 1);

    logic [QUIET_BITS-1:0] quiet_remaining;
    logic                  quiet;
    logic                  table_out;
    logic [1:0]            table_deferred;

    // quiet period after the core reset
    assign quiet = quiet_remaining != '0;
    assign request_hold = quiet;

    // The lanes keep owing their credits while the flush is high, because a credit paid
    // then would leave after the flush without the grant rule.
    assign credit_hold = cpl_flush;

    always_ff @(posedge clk) begin
      if (rst)
        quiet_remaining <= QUIET_BITS'(RESET_QUIET);
      else if (quiet)
        quiet_remaining <= quiet_remaining - 1'b1;
    end

    // the prefetcher's credits granted meanwhile are held back until the cycle after the
    // flush falls, because the host-DMA block zeroes its counts until then
    assign table_out = !cpl_flush && !quiet && (table_credit || table_deferred != 2'd0);

    // written so that the late credit only enables a precomputed count
    always_ff @(posedge clk) begin
      if (rst) begin
        table_deferred <= '0;
      end else if (cpl_flush || quiet) begin
        if (table_credit)
          table_deferred <= table_deferred + 2'd1;
      end else if (!table_credit && table_deferred != 2'd0) begin
        table_deferred <= table_deferred - 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        cpl_credit <= '0;
      else
        cpl_credit <= {table_out, 4'(lane_credit)};
      cpl_flush <= rst || quiet;
    end
  end else begin : g_flush
    assign request_hold = 1'b0;
    assign credit_hold  = 1'b0;

    always_ff @(posedge clk) begin
      if (rst)
        cpl_credit <= '0;
      else
        cpl_credit <= {table_credit, 4'(lane_credit)};
      cpl_flush <= rst;
    end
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
