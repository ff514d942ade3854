module sgl_align (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // landing fifo head
  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic         beat_last,
  input  logic         beat_err,
  output logic         beat_pop,

  // request information head
  input  logic         info_valid,
  input  logic [41:0]  info_data,
  output logic         info_pop,

  input  logic         packet_ready,
  output logic         packet_sent,

  output logic         out_valid,
  output logic         out_next,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [6:0]   out_bytes,
  output logic         out_sop,
  output logic         out_eop,
  output logic         out_eom,
  output logic         out_err,
  output logic [23:0]  out_wqe,

  output logic         lsts_valid,
  input  logic         lsts_ready,
  output logic [15:0]  lsts_wqe,
  output logic [7:0]   lsts_qp,
  output logic [2:0]   lsts_code,
  output logic [31:0]  lsts_bytes
);

  // request information fields
  logic info_marker;
  logic [2:0] info_code;
  logic [5:0] info_last_bytes;
  logic [5:0] info_rotation;
  logic info_packet_last;
  logic info_message_last;
  logic [23:0] info_wqe;

  assign info_marker = info_data[0];
  assign info_code = info_data[3:1];
  assign info_last_bytes = info_data[9:4];
  assign info_rotation = info_data[15:10];
  assign info_packet_last = info_data[16];
  assign info_message_last = info_data[17];
  assign info_wqe = info_data[41:18];

  // word stage
  logic word_valid;
  logic [511:0] word_data;
  logic word_marker;
  logic [5:0] word_rotation;
  logic [6:0] word_top;
  logic word_end;
  logic word_message_end;
  logic word_err;
  logic [2:0] word_code;
  logic [23:0] word_wqe;

  // byte stage
  logic byte_valid;
  logic [511:0] byte_data;
  logic byte_marker;
  logic [5:0] byte_rotation;
  logic [6:0] byte_top;
  logic byte_end;
  logic byte_message_end;
  logic byte_err;
  logic [2:0] byte_code;
  logic [23:0] byte_wqe;

  // merge state
  logic [511:0] hold;
  logic extra;
  logic sop_pending;
  logic packet_err;
  logic message_err;

  // output register
  logic out_full;
  logic [2:0] out_code;

  // flow
  logic out_take;
  logic out_free;
  logic take_marker;
  logic take_beat;
  logic word_load;
  logic byte_load;
  logic merge_go;
  logic emit;
  logic needs_extra;
  logic byte_full;
  logic byte_over;
  logic byte_emits;
  logic hold_load;

  // status fifo
  logic status_full;

  assign out_take = out_valid && out_ready;
  assign out_free = !out_full || out_take;

  assign byte_full = byte_top[6];
  assign byte_over = byte_top[6] && byte_top[5:0] != 6'd0;
  assign byte_emits = byte_marker || byte_full || byte_end;
  assign needs_extra = !byte_marker && byte_end && byte_over;

  // a packet end that spills past the beat holds the byte stage one more cycle
  assign merge_go = byte_valid && (out_free || !byte_emits) && !(needs_extra && !extra);
  assign emit = byte_valid && byte_emits && out_free;
  assign byte_load = !byte_valid || merge_go;
  assign word_load = !word_valid || byte_load;

  assign take_marker = info_valid && info_marker;
  assign take_beat = info_valid && !info_marker && beat_valid;
  assign beat_pop = word_load && take_beat;
  assign info_pop = word_load && (take_marker || (take_beat && beat_last));

  // stage clocks, open during reset
  logic word_clock;
  logic byte_clock;
  logic hold_clock;
  logic out_clock;

  sgl_icg u_word_icg (
    .clock       (clk),
    .enable      (beat_pop || rst),
    .test_enable (scan_en),
    .gated_clock (word_clock)
  );

  sgl_icg u_byte_icg (
    .clock       (clk),
    .enable      ((byte_load && word_valid) || rst),
    .test_enable (scan_en),
    .gated_clock (byte_clock)
  );

  sgl_icg u_hold_icg (
    .clock       (clk),
    .enable      (hold_load || rst),
    .test_enable (scan_en),
    .gated_clock (hold_clock)
  );

  sgl_icg u_out_icg (
    .clock       (clk),
    .enable      (emit || rst),
    .test_enable (scan_en),
    .gated_clock (out_clock)
  );

  // word rotation
  logic [7:0] word_select;
  logic [511:0] word_rotated;

  always_comb begin
    for (int k = 0; k < 8; k++)
      word_select[k] = info_rotation[5:3] == 3'(k);
  end

  always_comb begin
    word_rotated = '0;
    for (int w = 0; w < 8; w++) begin
      for (int k = 0; k < 8; k++) begin
        if (word_select[k])
          word_rotated[64*w +: 64] = word_rotated[64*w +: 64] | beat_data[64*((w - k + 8) % 8) +: 64];
      end
    end
  end

  always_ff @(posedge word_clock) begin
    word_data <= word_rotated;
  end

  logic [6:0] beat_bytes;

  assign beat_bytes = beat_last ? {info_last_bytes == 6'd0, info_last_bytes} : 7'd64;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else if (word_load) begin
      word_valid <= take_marker || take_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      word_marker <= info_marker;
      word_rotation <= info_rotation;
      word_top <= {1'b0, info_rotation} + beat_bytes;
      word_end <= info_packet_last && (info_marker || beat_last);
      word_message_end <= info_message_last && (info_marker || beat_last);
      word_err <= !info_marker && beat_err;
      word_code <= info_code;
      word_wqe <= info_wqe;
    end
  end

  // byte rotation
  logic [7:0] byte_select;
  logic [511:0] byte_rotated;

  always_comb begin
    for (int k = 0; k < 8; k++)
      byte_select[k] = word_rotation[2:0] == 3'(k);
  end

  always_comb begin
    byte_rotated = '0;
    for (int j = 0; j < 64; j++) begin
      for (int k = 0; k < 8; k++) begin
        if (byte_select[k])
          byte_rotated[8*j +: 8] = byte_rotated[8*j +: 8] | word_data[8*((j - k + 64) % 64) +: 8];
      end
    end
  end

  always_ff @(posedge byte_clock) begin
    byte_data <= byte_rotated;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_valid <= 1'b0;
    end else if (byte_load) begin
      byte_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (byte_load) begin
      byte_marker <= word_marker;
      byte_rotation <= word_rotation;
      byte_top <= word_top;
      byte_end <= word_end;
      byte_message_end <= word_message_end;
      byte_err <= word_err;
      byte_code <= word_code;
      byte_wqe <= word_wqe;
    end
  end

  // merge with the held tail
  logic [63:0] keep_hold;
  logic [6:0] emit_count;
  logic [63:0] emit_mask;
  logic [511:0] merged;
  logic [511:0] emitted;
  logic emit_eop;
  logic err_now;

  always_comb begin
    for (int j = 0; j < 64; j++)
      keep_hold[j] = byte_marker || extra || j < byte_rotation;
  end

  always_comb begin
    if (extra)
      emit_count = {1'b0, byte_top[5:0]};
    else if (byte_marker)
      emit_count = {1'b0, byte_rotation};
    else if (byte_full)
      emit_count = 7'd64;
    else
      emit_count = byte_top;
  end

  always_comb begin
    for (int j = 0; j < 64; j++)
      emit_mask[j] = j < emit_count;
  end

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      merged[8*j +: 8] = keep_hold[j] ? hold[8*j +: 8] : byte_data[8*j +: 8];
      emitted[8*j +: 8] = emit_mask[j] ? merged[8*j +: 8] : 8'd0;
    end
  end

  assign emit_eop = byte_marker || extra || (byte_end && !byte_over);
  assign err_now = packet_err || byte_err || byte_marker;
  assign hold_load = byte_valid && !byte_marker && !extra && (byte_full || !byte_end) && (out_free || !byte_emits);

  always_ff @(posedge hold_clock) begin
    if (byte_full)
      hold <= byte_data;
    else
      hold <= merged;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      extra <= 1'b0;
      sop_pending <= 1'b1;
      packet_err <= 1'b0;
      message_err <= 1'b0;
    end else begin
      if (emit && needs_extra)
        extra <= !extra;

      if (emit)
        sop_pending <= emit_eop;

      if (emit && emit_eop)
        packet_err <= 1'b0;
      else if (merge_go)
        packet_err <= err_now;

      if (emit && emit_eop && byte_message_end)
        message_err <= 1'b0;
      else if (byte_valid && byte_err)
        message_err <= 1'b1;
    end
  end

  // output register
  always_ff @(posedge out_clock) begin
    out_data <= emitted;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_full <= 1'b0;
    end else if (out_free) begin
      out_full <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_bytes <= emit_count;
      out_sop <= sop_pending;
      out_eop <= emit_eop;
      out_eom <= emit_eop && byte_message_end;
      out_err <= emit_eop && err_now;
      out_wqe <= byte_wqe;
      if (byte_marker)
        out_code <= byte_code;
      else if (message_err || byte_err)
        out_code <= 3'd3;
      else
        out_code <= 3'd0;
    end
  end

  // first beats wait for the grant rule, message ends for status space
  assign out_valid = out_full && (!out_sop || packet_ready) && !(out_eom && status_full);
  assign packet_sent = out_take && out_eop;

  // a beat in the byte stage follows the output register's beat in the next cycle once that is taken
  assign out_next = byte_valid && byte_emits;

  // message byte count and status fifo
  logic [31:0] message_bytes;
  logic status_push;

  assign status_push = out_take && out_eom;

  always_ff @(posedge clk) begin
    if (rst) begin
      message_bytes <= 32'd0;
    end else begin
      if (status_push)
        message_bytes <= 32'd0;
      else if (out_take)
        message_bytes <= message_bytes + {25'd0, out_bytes};
    end
  end

  sgl_lane_out_fifo #(
    .WIDTH (59)
  ) u_status (
    .clk        (clk),
    .rst        (rst),
    .push       (status_push),
    .push_data  ({out_wqe, out_code, message_bytes + {25'd0, out_bytes}}),
    .full       (status_full),
    .head_valid (lsts_valid),
    .head_data  ({lsts_qp, lsts_wqe, lsts_code, lsts_bytes}),
    .pop        (lsts_valid && lsts_ready)
  );

endmodule
