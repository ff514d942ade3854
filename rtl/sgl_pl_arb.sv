module sgl_pl_arb #(
  parameter int NUM_LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic [NUM_LANES-1:0]        out_valid,
  input  logic [NUM_LANES-1:0]        out_aged,
  input  logic [NUM_LANES-1:0]        out_age_aged,
  input  logic [NUM_LANES-1:0]        out_next_aged,
  input  logic [NUM_LANES-1:0]        out_fed,
  input  logic [NUM_LANES-1:0]        out_next_beat,
  input  logic [NUM_LANES-1:0]        slots_full,
  output logic [NUM_LANES-1:0]        out_ready,
  input  logic [NUM_LANES-1:0][511:0] out_data,
  input  logic [NUM_LANES-1:0][6:0]   out_bytes,
  input  logic [NUM_LANES-1:0]        out_sop,
  input  logic [NUM_LANES-1:0]        out_eop,
  input  logic [NUM_LANES-1:0]        out_eom,
  input  logic [NUM_LANES-1:0]        out_err,
  input  logic [NUM_LANES-1:0][23:0]  out_wqe,

  output logic                        pl_valid,
  output logic [511:0]                pl_data,
  output logic [6:0]                  pl_bytes,
  output logic                        pl_sop,
  output logic                        pl_eop,
  output logic                        pl_eom,
  output logic                        pl_err,
  output logic [23:0]                 pl_wqe,
  input  logic                        pl_credit,
  output logic                        pl_flush
);

  localparam int LANE_BITS = $clog2(NUM_LANES);

  // payload credits
  logic       credit_in;
  logic [7:0] credits;
  logic       credit_available;
  logic       send;

  assign credit_available = credits != 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
      credits   <= '0;
    end else begin
      // pl_flush is rst a cycle late, so the first edge out of reset still sees a credit
      // that the builder sent during the flush
      credit_in <= pl_credit && !pl_flush;
      credits   <= credits + {7'd0, credit_in} - {7'd0, send};
    end
  end

  // grant held for a packet and parked on its lane afterwards
  logic [LANE_BITS-1:0] owner;
  logic                 in_packet;
  logic [NUM_LANES-1:0] aged_ready;
  logic [NUM_LANES-1:0] candidates;
  logic                 next_found;
  logic [LANE_BITS-1:0] next_lane;
  logic                 aged_found;
  logic [LANE_BITS-1:0] aged_lane;
  logic [LANE_BITS-1:0] choice;

  assign aged_ready = out_valid & out_sop & out_aged;

  // Other lanes' aged packets rank at a boundary: 3 once the first beat has stood there for all
  // ticks of the waited count (32 cycles each), 2 while the lane is fed and every WQE slot is in
  // use, 1 while it is fed, else 0. A fed lane's host holds data beyond its next packet, so its
  // credits keep the completion port busy while it has the bus; a full lane holds up the intake.
  // At four lanes the count runs 15 ticks (449 to 480 cycles), because each packet that it sends
  // ahead of fed lanes idles the completion port for about 7 cycles while three landing FIFOs
  // are full; at two lanes it runs 3 (65 to 96 cycles).
  localparam int WAIT_BITS = NUM_LANES > 2 ? 4 : 2;

  logic [4:0]                          tick;
  logic [NUM_LANES-1:0][WAIT_BITS-1:0] waited;
  logic [NUM_LANES-1:0]      others;
  logic [NUM_LANES-1:0]      rank_waited;
  logic [NUM_LANES-1:0]      rank_full;
  logic [NUM_LANES-1:0]      rank_fed;
  logic [1:0]                others_rank;
  logic [1:0]                owner_rank;
  logic                      owner_stays;

  // time at a boundary in steps of 32 cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      tick   <= '0;
      waited <= '0;
    end else begin
      tick <= tick + 5'd1;
      for (int l = 0; l < NUM_LANES; l++) begin
        if (!out_valid[l] || !out_sop[l] || out_ready[l])
          waited[l] <= '0;
        else if (&tick && !(&waited[l]))
          waited[l] <= waited[l] + 1'b1;
      end
    end
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    assign others[l]      = owner != LANE_BITS'(l);
    assign rank_waited[l] = aged_ready[l] && others[l] && &waited[l];
  end

  assign rank_full   = aged_ready & others & out_fed & slots_full;
  assign rank_fed    = aged_ready & others & out_fed;
  assign others_rank = |rank_waited ? 2'd3 : |rank_full ? 2'd2 : |rank_fed ? 2'd1 : 2'd0;
  assign candidates  = |rank_waited ? rank_waited : |rank_full ? rank_full : |rank_fed ? rank_fed : aged_ready;

  // At its packet end the owner keeps the bus only while it outranks every other lane's aged packet
  // and its own next packet is aged with its first beat right behind, so that the grant never waits
  // a cycle on a packet that is not ready while another lane's is.
  assign owner_rank  = !out_fed[owner] ? 2'd0 : slots_full[owner] ? 2'd2 : 2'd1;
  assign owner_stays = owner_rank > others_rank && out_next_aged[owner] && out_next_beat[owner];

  always_comb begin
    next_found = 1'b0;
    next_lane  = owner;
    aged_found = 1'b0;
    aged_lane  = owner;
    for (int i = 1; i < NUM_LANES; i++) begin
      logic [LANE_BITS-1:0] l;
      l = LANE_BITS'(int'(owner) + i);
      if (!next_found && out_valid[l] && out_sop[l]) begin
        next_found = 1'b1;
        next_lane  = l;
      end
      if (!aged_found && candidates[l]) begin
        aged_found = 1'b1;
        aged_lane  = l;
      end
    end
    choice = aged_found ? aged_lane : next_lane;
  end

  logic owner_ready;
  logic owner_yields;

  // At a boundary a packet whose reads are recent waits behind a packet aged by its age, whose
  // data is at the host, or behind a packet aged by a full window once its first beat is ready.
  // The second is registered to keep the other lanes' output valid off the grant path, so the
  // hold behind it begins a cycle after that first beat.
  logic [NUM_LANES-1:0] first_beat_aged;
  logic [NUM_LANES-1:0] holding;

  always_ff @(posedge clk) begin
    if (rst)
      first_beat_aged <= '0;
    else
      first_beat_aged <= aged_ready;
  end

  assign holding      = out_age_aged | first_beat_aged;
  assign owner_yields = !in_packet && !out_aged[owner] && |holding;
  assign owner_ready  = out_valid[owner] && (in_packet || out_sop[owner]) && !owner_yields;
  assign send         = owner_ready && credit_available && !rst;

  always_comb begin
    out_ready        = '0;
    out_ready[owner] = send;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owner     <= '0;
      in_packet <= 1'b0;
      pl_valid  <= 1'b0;
    end else begin
      pl_valid <= send;
      if (send) begin
        in_packet <= !out_eop[owner];
        if (out_eop[owner] && aged_found && !owner_stays)
          owner <= aged_lane;
      end else if (!in_packet && !owner_ready && next_found) begin
        owner <= choice;
      end
    end
    pl_flush <= rst;
  end

  // pin registers
  logic data_clock;

  sgl_icg u_data_gate (
    .clock       (clk),
    .enable      (send || rst),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    pl_data  <= out_data[owner];
    pl_bytes <= out_bytes[owner];
    pl_wqe   <= out_wqe[owner];
  end

  // frame bits are known from reset, so the bus never shows an unknown frame
  always_ff @(posedge data_clock) begin
    if (rst) begin
      pl_sop <= 1'b0;
      pl_eop <= 1'b0;
      pl_eom <= 1'b0;
      pl_err <= 1'b0;
    end else begin
      pl_sop <= out_sop[owner];
      pl_eop <= out_eop[owner];
      pl_eom <= out_eom[owner];
      pl_err <= out_err[owner];
    end
  end

endmodule
