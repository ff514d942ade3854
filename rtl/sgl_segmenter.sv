module sgl_segmenter #(
  parameter int READ_WINDOW    = 32,
  parameter int BEAT_ALLOWANCE = 256,
  parameter bit AGE_REGISTER   = 0
) (
  input  logic        clk,
  input  logic        rst,

  // checked elements
  input  logic        element_valid,
  input  logic [11:0] element_offset,
  input  logic [31:0] element_len,
  input  logic        element_first,
  input  logic        element_last,
  input  logic [23:0] element_wqe,
  input  logic [2:0]  element_mtu,
  input  logic [2:0]  element_code,
  output logic        element_pop,

  // translated pages
  input  logic        page_valid,
  input  logic [35:0] page_address,
  input  logic        page_fault,
  output logic        page_pop,

  output logic        lreq_valid,
  input  logic        lreq_ready,
  output logic [63:0] lreq_addr,
  output logic [12:0] lreq_len,
  output logic [$clog2(READ_WINDOW)-1:0] lreq_seq,

  // request information
  output logic        info_push,
  output logic [41:0] info_data,
  input  logic        info_full,
  input  logic        info_full_next,

  input  logic        beat_arrived,
  input  logic        read_done,
  input  logic        packet_sent,
  output logic        packet_ready,
  output logic        packet_aged,
  output logic        packet_age_aged,
  output logic        next_packet_aged,
  output logic        host_fed,
  input  logic [11:0] grant_age,
  output logic [$clog2(READ_WINDOW):0] reads_outstanding,
  output logic        idle
);

  localparam int SEQUENCE_BITS = $clog2(READ_WINDOW);
  localparam int COUNT_BITS    = SEQUENCE_BITS + 1;
  localparam int BEAT_BITS     = $clog2(BEAT_ALLOWANCE) + 1;

  // a packet's age is the difference of two packet counts taken up to four copy periods apart;
  // with the age register the period reaches 4,096 cycles, and the counts are wide enough for
  // a packet every cycle over four such periods
  localparam int HISTORY_BITS  = AGE_REGISTER ? 16 : SEQUENCE_BITS + 2;

  // Beats of reads issued at least three copy periods ago that have not landed: the count is wide
  // enough for the allowance and a beat every cycle over four periods. A lane is fed while that is
  // 8 beats or more, about what its landing FIFO and stages hold, and the packet after its next
  // one is aged. With the age register the periods reach 4,096 cycles and the counts 17 bits,
  // so there the packet after the next one alone makes a lane fed.
  localparam bit FED_BY_BEATS = !AGE_REGISTER;
  localparam int FED_BITS  = $clog2(BEAT_ALLOWANCE + 4 * 32) + 2;
  localparam int FED_BEATS = 8;

  // allowance counting the largest read, with and without a read issued last cycle
  localparam logic [BEAT_BITS-1:0] ALLOWANCE_ISSUED = BEAT_BITS'(BEAT_ALLOWANCE - 128);
  localparam logic [BEAT_BITS-1:0] ALLOWANCE_IDLE   = BEAT_BITS'(BEAT_ALLOWANCE - 64);

  // element state
  logic        active;
  logic        dropping;
  logic [11:0] offset;
  logic [12:0] page_remain;
  logic [12:0] packet_remain;
  logic [31:0] element_remain;
  logic [12:0] packet_bytes;
  logic        message_last;
  logic [2:0]  code;
  logic [23:0] wqe;

  // boundary choice
  logic [12:0] page_distance;
  logic [12:0] packet_distance;
  logic [12:0] element_distance;
  logic        element_long;
  logic        page_le_packet;
  logic        page_le_element;
  logic        packet_le_element;
  logic        page_eq_packet;
  logic        page_eq_element;
  logic        packet_eq_element;
  logic        choose_page;
  logic        choose_packet;
  logic        page_end;
  logic        packet_end;
  logic        element_end;
  logic        message_end;
  logic [12:0] len;
  logic [5:0]  rotation;

  // issue window
  logic        request_full;
  logic [SEQUENCE_BITS-1:0] sequence_number;
  logic [BEAT_BITS-1:0] beats_outstanding;
  logic        issued;
  logic [12:0] issued_len;
  logic [6:0]  issued_beats;
  logic        allowance_ok;
  logic [COUNT_BITS-1:0] complete_packets;
  logic [COUNT_BITS-1:0] complete_packets_next;
  logic [BEAT_BITS-1:0] beats_outstanding_next;
  logic        allowance_ok_next;

  logic        element_available;
  logic        issue;
  logic        marker;
  logic        load;
  logic        skip;

  function automatic logic [12:0] mtu_bytes(input logic [2:0] mtu);
    case (mtu)
      3'd0: mtu_bytes = 13'd256;
      3'd1: mtu_bytes = 13'd512;
      3'd2: mtu_bytes = 13'd1024;
      3'd3: mtu_bytes = 13'd2048;
      default: mtu_bytes = 13'd4096;
    endcase
  endfunction

  // nearest boundary
  assign page_distance = page_remain;
  assign packet_distance = packet_remain;
  assign element_distance = element_remain[12:0];

  // an element of 8 KB or more cannot end first and bypasses the compares
  assign element_long = element_remain[31:13] != 19'd0;

  assign page_le_packet = page_distance <= packet_distance;
  assign page_le_element = element_long || page_distance <= element_distance;
  assign packet_le_element = element_long || packet_distance <= element_distance;
  assign page_eq_packet = page_distance == packet_distance;
  assign page_eq_element = !element_long && page_distance == element_distance;
  assign packet_eq_element = !element_long && packet_distance == element_distance;

  assign choose_page = page_le_packet && page_le_element;
  assign choose_packet = !choose_page && packet_le_element;

  assign page_end = choose_page;
  assign packet_end = (!page_le_packet || page_eq_packet) && packet_le_element;
  assign element_end = (!page_le_element || page_eq_element) && (!packet_le_element || packet_eq_element);
  assign message_end = element_end && message_last;

  always_comb begin
    if (choose_page)
      len = page_distance;
    else if (choose_packet)
      len = packet_distance;
    else
      len = element_distance;
  end

  assign rotation = 6'd0 - packet_remain[5:0];

  // issue decisions
  assign issue = active && code == 3'd0 && page_valid && !page_fault && !request_full && !info_full && allowance_ok;
  assign marker = active && !info_full && (code != 3'd0 || (page_valid && page_fault));
  assign load = !active && !dropping && element_available;
  assign skip = !active && dropping && element_available;

  assign element_pop = load || skip;
  assign page_pop = (issue && (page_end || element_end)) || (marker && code == 3'd0);

  // element loop
  // availability is registered and drops for one cycle after each pop
  always_ff @(posedge clk) begin
    if (rst) begin
      element_available <= 1'b0;
      active <= 1'b0;
      dropping <= 1'b0;
    end else begin
      element_available <= element_valid && !element_pop;
      if (load)
        active <= 1'b1;
      if (skip && (element_last || element_code != 3'd0))
        dropping <= 1'b0;
      if (issue && element_end)
        active <= 1'b0;
      if (marker) begin
        active <= 1'b0;
        dropping <= code == 3'd0 && !message_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      offset <= element_offset;
      page_remain <= 13'd4096 - {1'b0, element_offset};
      element_remain <= element_len;
      message_last <= element_last;
      code <= element_code;
      wqe <= element_wqe;
      if (element_first) begin
        packet_remain <= mtu_bytes(element_mtu);
        packet_bytes <= mtu_bytes(element_mtu);
      end
    end else if (issue) begin
      if (choose_page)
        element_remain <= element_remain - {19'd0, page_distance};
      else
        element_remain <= element_remain - {19'd0, packet_distance};

      if (packet_end)
        packet_remain <= packet_bytes;
      else if (choose_page)
        packet_remain <= packet_remain - page_distance;
      else
        packet_remain <= packet_remain - element_distance;

      if (page_end)
        page_remain <= 13'd4096;
      else if (choose_packet)
        page_remain <= page_remain - packet_distance;
      else
        page_remain <= page_remain - element_distance;

      if (page_end)
        offset <= 12'd0;
      else if (choose_packet)
        offset <= offset + packet_distance[11:0];
      else
        offset <= offset + element_distance[11:0];
    end
  end

  // request information
  assign info_push = issue || marker;

  always_comb begin
    if (marker)
      info_data = {wqe, 1'b1, 1'b1, rotation, 6'd0, code == 3'd0 ? 3'd2 : code, 1'b1};
    else
      info_data = {wqe, message_end, packet_end || message_end, rotation, len[5:0], 3'd0, 1'b0};
  end

  // request queue
  sgl_lane_out_fifo #(
    .WIDTH (77 + SEQUENCE_BITS)
  ) u_requests (
    .clk        (clk),
    .rst        (rst),
    .push       (issue),
    .push_data  ({16'd0, page_address, offset, len, sequence_number}),
    .full       (request_full),
    .head_valid (lreq_valid),
    .head_data  ({lreq_addr, lreq_len, lreq_seq}),
    .pop        (lreq_valid && lreq_ready)
  );

  always_ff @(posedge clk) begin
    if (rst)
      sequence_number <= '0;
    else if (issue)
      sequence_number <= sequence_number + 1'b1;
  end

  // read-data allowance, counted a cycle after issue
  assign issued_beats = issued_len[12:6] + {6'd0, issued_len[5:0] != 6'd0};
  assign allowance_ok = issued ? beats_outstanding <= ALLOWANCE_ISSUED : beats_outstanding <= ALLOWANCE_IDLE;
  assign beats_outstanding_next = beats_outstanding + (issued ? BEAT_BITS'(issued_beats) : '0) - BEAT_BITS'(beat_arrived);
  assign allowance_ok_next = issue ? beats_outstanding_next <= ALLOWANCE_ISSUED : beats_outstanding_next <= ALLOWANCE_IDLE;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= 1'b0;
      beats_outstanding <= '0;
    end else begin
      issued <= issue;
      beats_outstanding <= beats_outstanding_next;
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      issued_len <= len;
  end

  // packets with every read issued, and reads in flight
  // grant rule registered from next-state values to keep it off the credit path
  assign complete_packets_next = complete_packets + COUNT_BITS'(info_push && info_data[16]) - COUNT_BITS'(packet_sent);

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_packets <= '0;
      reads_outstanding <= '0;
      packet_ready <= 1'b0;
    end else begin
      complete_packets <= complete_packets_next;
      reads_outstanding <= reads_outstanding + COUNT_BITS'(issue) - COUNT_BITS'(read_done);
      packet_ready <= complete_packets_next != '0 || info_full_next || !allowance_ok_next;
    end
  end

  // age of the oldest complete packet, from a copy of the completion count every period
  logic [HISTORY_BITS-1:0] packets_completed;
  logic [HISTORY_BITS-1:0] packets_sent;
  logic [AGE_REGISTER ? 11 : 4:0] tick;
  logic copy;
  logic [HISTORY_BITS-1:0] completed_history [4];
  logic [HISTORY_BITS-1:0] history_next;
  logic [HISTORY_BITS-1:0] aged_packets;
  logic       aged_one;
  logic       aged_two;
  logic       aged_three;

  // the register's period counts down and is loaded at each copy, so a new value takes
  // effect at the next copy; the count starts at 31 to copy in step with the constant period,
  // and the copy flag is registered to keep the zero test off the age compare
  if (AGE_REGISTER) begin : g_age_register
    logic [11:0] tick_next;
    logic        copy_register;

    assign tick_next = copy ? grant_age - 12'd1 : tick - 12'd1;
    assign copy = copy_register;

    always_ff @(posedge clk) begin
      if (rst) begin
        tick <= 12'd31;
        copy_register <= 1'b0;
      end else begin
        tick <= tick_next;
        copy_register <= tick_next == 12'd0;
      end
    end
  end else begin : g_age_constant
    assign copy = &tick;

    always_ff @(posedge clk) begin
      if (rst)
        tick <= '0;
      else
        tick <= tick + 5'd1;
    end
  end

  // without FED_BY_BEATS nothing reads these counts, and synthesis leaves them out
  logic [FED_BITS-1:0] beats_issued;
  logic [FED_BITS-1:0] beats_landed;
  logic [FED_BITS-1:0] issued_history [4];
  logic [FED_BITS-1:0] issued_old;
  logic [FED_BITS-1:0] host_beats;

  assign issued_old = copy ? issued_history[2] : issued_history[3];
  assign host_beats = issued_old - beats_landed;

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_issued <= '0;
      beats_landed <= '0;
      for (int i = 0; i < 4; i++)
        issued_history[i] <= '0;
    end else begin
      beats_issued <= beats_issued + (issued ? FED_BITS'(issued_beats) : '0);
      beats_landed <= beats_landed + FED_BITS'(beat_arrived);
      if (copy) begin
        issued_history[0] <= beats_issued;
        for (int i = 1; i < 4; i++)
          issued_history[i] <= issued_history[i-1];
      end
    end
  end

  assign history_next = copy ? completed_history[2] : completed_history[3];
  assign aged_packets = history_next - packets_sent;
  assign aged_one = !aged_packets[HISTORY_BITS-1] && aged_packets != '0;
  assign aged_two = !aged_packets[HISTORY_BITS-1] && aged_packets > HISTORY_BITS'(1);
  assign aged_three = !aged_packets[HISTORY_BITS-1] && aged_packets > HISTORY_BITS'(2);

  always_ff @(posedge clk) begin
    if (rst) begin
      packets_completed <= '0;
      packets_sent <= '0;
      for (int i = 0; i < 4; i++)
        completed_history[i] <= '0;
      packet_aged <= 1'b0;
      packet_age_aged <= 1'b0;
      next_packet_aged <= 1'b0;
      host_fed <= 1'b0;
    end else begin
      packets_completed <= packets_completed + HISTORY_BITS'(info_push && info_data[16]);
      packets_sent <= packets_sent + HISTORY_BITS'(packet_sent);
      if (copy) begin
        completed_history[0] <= packets_completed;
        for (int i = 1; i < 4; i++)
          completed_history[i] <= completed_history[i-1];
      end
      // a full window ages only a packet that still has reads to issue, because a complete
      // one may still wait a host read latency for its data; the registered count keeps the
      // segmenter's boundary choice off this path, at the cost of a cycle's delay after a push
      packet_age_aged <= packet_sent ? aged_two : aged_one;
      // the same for the packet after the oldest unsent one, which the arbiter reads at a packet end
      next_packet_aged <= (packet_sent ? aged_three : aged_two) ||
                          ((info_full_next || !allowance_ok_next) && complete_packets == COUNT_BITS'(1) && !info_push);
      // the host holds data beyond the next packet, so the lane keeps the completion port busy
      host_fed <= (!FED_BY_BEATS || (!host_beats[FED_BITS-1] && host_beats >= FED_BITS'(FED_BEATS))) &&
                  (packet_sent ? aged_three : aged_two);
      packet_aged <= (packet_sent ? aged_two : aged_one) || ((info_full_next || !allowance_ok_next) && complete_packets == '0 && !info_push);
    end
  end

  assign idle = !active;

endmodule
