module sgl_wqe_intake #(
  parameter int NUM_LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 enable,

  input  logic                 wqe_valid,
  output logic                 wqe_ready,
  input  logic [255:0]         wqe_data,
  input  logic                 wqe_last,

  input  logic [NUM_LANES-1:0] slot_free,
  output logic [NUM_LANES-1:0] slots_full,

  output logic [3:0]           write_select,
  output logic                 write_even,
  output logic                 write_odd,
  output logic [6:0]           even_row,
  output logic [6:0]           odd_row,
  output logic [255:0]         write_data,
  output logic                 context_write,
  output logic [4:0]           context_address,
  output logic [45:0]          context_data,
  output logic [63:0]          close_select,
  output logic                 close_table,
  output logic [4:0]           close_fill,
  output logic                 close_malformed
);

  localparam int SLOTS     = 64 / NUM_LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int LANE_BITS = $clog2(NUM_LANES);

  // two-entry input buffer, the head always in the same register
  logic [1:0]   buffer_count;
  logic         push;
  logic         pop;
  logic         head_load;
  logic         tail_load;
  logic         head_clock;
  logic         tail_clock;
  logic [255:0] beat;
  logic         beat_last;
  logic [255:0] tail_data;
  logic         tail_last;
  logic         beat_present;

  assign push      = wqe_valid && wqe_ready;
  assign head_load = buffer_count == 2'd2 ? pop : push && (buffer_count == 2'd0 || pop);
  assign tail_load = push && buffer_count == 2'd1 && !pop;

  sgl_icg u_head_gate (
    .clock       (clk),
    .enable      (head_load || rst),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  sgl_icg u_tail_gate (
    .clock       (clk),
    .enable      (tail_load || rst),
    .test_enable (scan_en),
    .gated_clock (tail_clock)
  );

  always_ff @(posedge head_clock) begin
    beat      <= buffer_count == 2'd2 ? tail_data : wqe_data;
    beat_last <= buffer_count == 2'd2 ? tail_last : wqe_last;
  end

  always_ff @(posedge tail_clock) begin
    tail_data <= wqe_data;
    tail_last <= wqe_last;
  end

  // wqe_ready assumes a beat arrives whenever it is high, so two entries never overflow
  logic [1:0] worst_count;

  assign worst_count = buffer_count + {1'b0, wqe_ready} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      wqe_ready    <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {1'b0, push} - {1'b0, pop};
      wqe_ready    <= enable && worst_count <= 2'd1;
    end
  end

  assign beat_present = buffer_count != 2'd0;

  // header fields
  logic [15:0] header_wqe;
  logic [7:0]  header_qp;
  logic [2:0]  header_mtu;
  logic        header_table;
  logic [2:0]  header_count;
  logic [LANE_BITS-1:0] header_lane;

  assign header_wqe   = beat[15:0];
  assign header_qp    = beat[23:16];
  assign header_mtu   = beat[26:24];
  assign header_table = beat[27];
  assign header_count = beat[30:28];
  assign header_lane  = header_qp[LANE_BITS-1:0];

  // slots of each lane, taken and freed in arrival order
  logic [NUM_LANES-1:0][SLOT_BITS-1:0] alloc_pointer;
  logic [NUM_LANES-1:0][SLOT_BITS:0]   slots_used;
  logic                                lane_full;

  assign lane_full = slots_used[header_lane] == SLOTS[SLOT_BITS:0];

  // current wqe
  logic [1:0]           beat_index;
  logic [5:0]           current_slot;
  logic                 current_table;
  logic [2:0]           current_count;
  logic                 current_bad;
  logic                 zero_found;
  logic [2:0]           zero_index;

  logic                 first_beat;
  logic                 take_beat;
  logic [5:0]           slot;
  logic [2:0]           count;
  logic                 table_kind;
  logic                 bad;
  logic [1:0]           expected_last;
  logic                 mismatch;
  logic                 element_zero_low;
  logic                 element_zero_high;
  logic                 zero_hit;
  logic [2:0]           zero_position;

  assign first_beat = beat_index == 2'd0;
  assign take_beat  = beat_present && !(first_beat && lane_full);
  assign pop        = take_beat;

  assign slot       = first_beat ? 6'(header_lane * SLOTS + alloc_pointer[header_lane]) : current_slot;
  assign count      = first_beat ? header_count : current_count;
  assign table_kind = first_beat ? header_table : current_table;

  // malformed header
  always_comb begin
    bad = first_beat ? 1'b0 : current_bad;
    if (first_beat) begin
      if (header_mtu > 3'd4)
        bad = 1'b1;
      if (!header_table && (header_count == 3'd0 || header_count > 3'd4))
        bad = 1'b1;
      if (header_table && beat[207:192] == 16'd0)
        bad = 1'b1;
    end
  end

  // beat count check
  always_comb begin
    if (table_kind || count == 3'd1)
      expected_last = 2'd0;
    else if (count <= 3'd3)
      expected_last = 2'd1;
    else
      expected_last = 2'd2;
  end

  assign mismatch = beat_index != expected_last || beat_index == 2'd3;

  // zero-length inline elements end the wqe at that element
  assign element_zero_low  = beat[95:64] == 32'd0;
  assign element_zero_high = beat[223:192] == 32'd0;

  always_comb begin
    zero_hit      = 1'b0;
    zero_position = 3'd0;
    if (!table_kind) begin
      case (beat_index)
        2'd0: begin
          zero_hit      = element_zero_high;
          zero_position = 3'd0;
        end
        2'd1: begin
          if (count >= 3'd2 && element_zero_low) begin
            zero_hit      = 1'b1;
            zero_position = 3'd1;
          end else if (count >= 3'd3 && element_zero_high) begin
            zero_hit      = 1'b1;
            zero_position = 3'd2;
          end
        end
        2'd2: begin
          zero_hit      = count >= 3'd4 && element_zero_low;
          zero_position = 3'd3;
        end
        default: ;
      endcase
    end
  end

  logic       any_zero;
  logic [2:0] first_zero;

  assign any_zero   = (!first_beat && zero_found) || zero_hit;
  assign first_zero = (!first_beat && zero_found) ? zero_index : zero_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index    <= 2'd0;
      current_slot  <= '0;
      current_table <= 1'b0;
      current_count <= '0;
      current_bad   <= 1'b0;
      zero_found    <= 1'b0;
      zero_index    <= '0;
      alloc_pointer <= '0;
      slots_used    <= '0;
    end else begin
      if (take_beat) begin
        current_slot  <= slot;
        current_table <= table_kind;
        current_count <= count;
        current_bad   <= bad;
        zero_found    <= any_zero;
        zero_index    <= first_zero;
        if (beat_last)
          beat_index <= 2'd0;
        else if (beat_index != 2'd3)
          beat_index <= beat_index + 2'd1;
      end

      for (int l = 0; l < NUM_LANES; l++) begin
        if (take_beat && first_beat && header_lane == LANE_BITS'(l)) begin
          alloc_pointer[l] <= alloc_pointer[l] + 1'b1;
          slots_used[l]    <= slots_used[l] + 1'b1 - slot_free[l];
        end else begin
          slots_used[l]    <= slots_used[l] - slot_free[l];
        end
      end
    end
  end

  // every slot of the lane in use, registered for the payload arbiter
  always_ff @(posedge clk) begin
    if (rst) begin
      slots_full <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++)
        slots_full[l] <= slots_used[l] == SLOTS[SLOT_BITS:0];
    end
  end

  // memory write stage
  logic [6:0] base_row;

  assign base_row = {slot[3:0], 3'b000};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select    <= '0;
      write_even      <= 1'b0;
      write_odd       <= 1'b0;
      context_write   <= 1'b0;
      even_row        <= '0;
      odd_row         <= '0;
      context_address <= '0;
      context_data    <= '0;
      close_select    <= '0;
      close_table     <= 1'b0;
      close_fill      <= '0;
      close_malformed <= 1'b0;
    end else begin
      write_select    <= take_beat && beat_index <= 2'd2 ? 4'(1 << slot[5:4]) : 4'd0;
      write_even      <= take_beat && beat_index <= 2'd1;
      write_odd       <= take_beat && (beat_index == 2'd1 || beat_index == 2'd2);
      even_row        <= base_row | {6'd0, beat_index == 2'd1};
      odd_row         <= base_row | {6'd0, beat_index == 2'd2};
      context_write   <= take_beat && first_beat;
      context_address <= {slot[3:0], 1'b0};
      context_data    <= {19'd0, header_mtu, header_qp, header_wqe};
      close_select    <= take_beat && beat_last ? 64'(1) << slot : 64'd0;
      close_table     <= table_kind && !(bad || mismatch);
      close_malformed <= bad || mismatch || any_zero;
      if (bad || mismatch)
        close_fill <= 5'd0;
      else if (any_zero)
        close_fill <= {2'd0, first_zero};
      else if (table_kind)
        close_fill <= 5'd0;
      else
        close_fill <= {2'd0, count};
    end
  end

  // even banks take the upper element of a beat and odd banks the lower
  logic write_gated_clock;

  sgl_icg u_write_gate (
    .clock       (clk),
    .enable      (take_beat || rst),
    .test_enable (scan_en),
    .gated_clock (write_gated_clock)
  );

  always_ff @(posedge write_gated_clock) begin
    write_data <= {beat[127:0], beat[255:128]};
  end

endmodule
