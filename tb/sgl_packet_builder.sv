`timescale 1ns / 1ps

module sgl_packet_builder
  import sgl_tb_pkg::*;
  import sgl_model_pkg::*;
(
  input  logic         clk,
  input  logic         pl_valid,
  input  logic [511:0] pl_data,
  input  logic [6:0]   pl_bytes,
  input  logic         pl_sop,
  input  logic         pl_eop,
  input  logic         pl_eom,
  input  logic         pl_err,
  input  logic [23:0]  pl_wqe,
  output logic         pl_credit,
  input  logic         pl_flush
);

  int unsigned buffer = 32;
  // the engine's grant age copy period, as the run programmed it
  int unsigned age_period = RELEASED_AGE_PERIOD;
  // A new period applies from the engine's next copy, which the period counting at the write can
  // hold back by its own length. Until age_settled the copies may be spaced by any period from
  // age_shortest to age_longest.
  int unsigned age_settled = 0;
  int unsigned age_shortest = RELEASED_AGE_PERIOD;
  int unsigned age_longest = RELEASED_AGE_PERIOD;
  int unsigned return_delay = 2;
  int unsigned drain_interval = 1;
  int unsigned starve_period = 0;
  bit hold_credits = 0;
  // a credit pulse sent in this cycle of a flush, which the builder itself never counts
  int unsigned flush_credit_cycle = 0;
  bit armed = 0;
  bit trace = 0;

  int unsigned to_grant = 0;
  int unsigned available = 0;
  // credits that a smaller buffer keeps back from the beats that drain
  int unsigned withheld = 0;
  bit resize_due = 0;
  int unsigned last_release = 0;
  int unsigned releases[$];
  bit in_flush = 1;
  int open_lane = -1;

  // payload counted while window is set
  bit window = 0;
  int unsigned window_bytes = 0;
  int unsigned window_cycles = 0;
  int unsigned beats = 0;
  int unsigned packets = 0;
  int unsigned bytes_total = 0;

  // boundaries at which a preferred packet waited, and grants of packets that were not preferred
  // while one waited, each judged once the lane's window at the grant is known
  typedef struct {
    int unsigned due;
    int lane;
    int unsigned reads;
    int unsigned beats;
    int unsigned requests_taken;
    int unsigned request_beats_taken;
    string problem;
  } grant_t;
  grant_t grants_due[$];
  int unsigned contested = 0;
  int unsigned fresh_grants = 0;

  // first beats timed from the cycle in which their packet became eligible at the ports
  localparam int unsigned ELIGIBLE_BOUND = 8;
  bit eligible_check = 0;
  int unsigned eligible_packets = 0;
  int unsigned eligible_max = 0;
  int unsigned last_eop = 0;
  int unsigned credit_since = 0;

  initial
    pl_credit = 0;

  // The new size applies at the next edge. Credits not yet granted are added or kept back, and
  // those that the engine holds beyond the new size are kept back as its beats drain, because
  // only a flush takes credits back from the engine.
  function automatic void resize(int unsigned size);
    buffer = size;
    resize_due = 1;
  endfunction

  function automatic void apply_size();
    int unsigned circulating;
    int unsigned excess;
    circulating = to_grant + available + releases.size() + (pl_credit === 1'b1);
    withheld = 0;
    if (circulating <= buffer) begin
      to_grant += buffer - circulating;
      return;
    end
    excess = circulating - buffer;
    if (excess <= to_grant)
      to_grant -= excess;
    else begin
      withheld = excess - to_grant;
      to_grant = 0;
    end
  endfunction

  // a write of GRANT_AGE, seen when its APB transfer ends, which is after the core has taken it
  function automatic void set_age_period(int unsigned period);
    if (cycle >= age_settled) begin
      age_shortest = age_period;
      age_longest = age_period;
    end else begin
      if (age_period < age_shortest)
        age_shortest = age_period;
      if (age_period > age_longest)
        age_longest = age_period;
    end
    if (period < age_shortest)
      age_shortest = period;
    age_settled = cycle + age_longest + 8;
    age_period = period;
  endfunction

  // a core reset returns the register to the released period and restarts the copies
  function automatic void reset_age_period();
    age_period = RELEASED_AGE_PERIOD;
    age_shortest = RELEASED_AGE_PERIOD;
    age_longest = RELEASED_AGE_PERIOD;
    age_settled = cycle;
  endfunction

  // A packet whose last read is at least 4P cycles old is preferred, and one whose last read is
  // under 3P + 1 cycles old and whose window is not full is not, with reads timed at req_, which a
  // lane reaches a few cycles after issue when the port is prompt. Across a change of P the packet
  // is preferred by 4P after the later of its last read and age_settled, and is not preferred
  // before three of the shortest periods that may apply.
  function automatic void check_grant(int lane, sgl_wqe wqe);
    int unsigned granted;
    int unsigned last_request;
    bit prompt;
    bit ready;
    bit ends;
    int unsigned aged_from;
    int unsigned fresh_period;
    string waiting;
    granted = cycle - 1;
    waiting = "";
    for (int other = 0; other < NUM_LANES; other++) begin
      sgl_wqe next;
      if (other == lane)
        continue;
      next = model.open_message(other);
      if (next == null || next.in_packet)
        continue;
      if (!model.packet_timing(next, next.sent, granted - 8, last_request, prompt, ready, ends))
        continue;
      aged_from = last_request > age_settled ? last_request : age_settled;
      if (ready && granted >= aged_from + 4 * age_period + 8 && !(ends && model.lane_status[other].size() != 0) &&
          waiting == "")
        waiting = $sformatf("lane %0d's %s waited at byte %0d, last read %0d cycles old", other,
                            next.name(), next.sent, granted - last_request);
    end
    if (waiting != "")
      contested++;
    if (!model.packet_timing(wqe, wqe.sent, granted, last_request, prompt, ready, ends))
      return;
    fresh_period = last_request >= age_settled ? age_period : age_shortest;
    if (!prompt || granted >= last_request + 2 * fresh_period)
      return;
    fresh_grants++;
    if (waiting != "") begin
      grant_t grant;
      grant.due = cycle + 16;
      grant.lane = lane;
      grant.reads = model.window_reads[lane];
      grant.beats = model.window_beats[lane];
      grant.requests_taken = model.requests_taken[lane];
      grant.request_beats_taken = model.request_beats_taken[lane];
      grant.problem = $sformatf("lane %0d granted %s at byte %0d, last read %0d cycles old, while %s",
                                lane, wqe.name(), wqe.sent, granted - last_request, waiting);
      grants_due.push_back(grant);
    end
  endfunction

  // the window was not full if the reads outstanding at the grant and those issued just before
  // it, which reach req_ within 16 cycles, stay well inside it
  function automatic void judge_grants();
    while (grants_due.size() != 0 && grants_due[0].due <= cycle) begin
      grant_t grant;
      int unsigned reads;
      int unsigned beats;
      grant = grants_due.pop_front();
      reads = grant.reads + model.requests_taken[grant.lane] - grant.requests_taken;
      beats = grant.beats + model.request_beats_taken[grant.lane] - grant.request_beats_taken;
      if (reads <= READ_WINDOW / 2 && beats <= LANE_ALLOWANCE * 100 / 256)
        fail(grant.problem);
    end
  endfunction

  // A packet may be granted once every read of it is on req_, every completion beat that its
  // first payload beat needs is on cpl_, the bus is free and a payload credit is held. With no
  // other lane holding a message no packet can be preferred over it, so the latency bound runs
  // from the last of these. A packet sent before its last read shows on req_ is not timed.
  function automatic void check_eligible(int lane, sgl_wqe wqe);
    int unsigned stop;
    int unsigned eligible;
    string last_event;
    if (wqe.fault != CODE_OK)
      return;
    for (int other = 0; other < NUM_LANES; other++)
      if (other != lane && model.open_message(other) != null)
        return;
    stop = wqe.sent + wqe.mtu;
    if (stop > wqe.deliver)
      stop = wqe.deliver;
    eligible = last_eop;
    last_event = "the previous packet's eop";
    if (credit_since > eligible) begin
      eligible = credit_since;
      last_event = "a payload credit";
    end
    foreach (wqe.segments[i]) begin
      if (wqe.segments[i].offset < wqe.sent || wqe.segments[i].offset >= stop)
        continue;
      if (wqe.segment_requested[i] == 0)
        return;
      if (wqe.segment_requested[i] > eligible) begin
        eligible = wqe.segment_requested[i];
        last_event = $sformatf("its read at message byte %0d", wqe.segments[i].offset);
      end
      if (wqe.segments[i].offset < wqe.sent + 64) begin
        if (wqe.segment_started[i] == 0 || wqe.segment_started[i] >= cycle) begin
          fail($sformatf("%s: first beat at message byte %0d on pl_ before the completion beat of byte %0d",
                         wqe.name(), wqe.sent, wqe.segments[i].offset));
          return;
        end
        if (wqe.segment_started[i] > eligible) begin
          eligible = wqe.segment_started[i];
          last_event = $sformatf("the completion beat of message byte %0d", wqe.segments[i].offset);
        end
      end
    end
    eligible_packets++;
    if (cycle - eligible > eligible_max)
      eligible_max = cycle - eligible;
    if (cycle - eligible > ELIGIBLE_BOUND)
      fail($sformatf("lane %0d alone: %s sent its packet at message byte %0d %0d cycles after %s", lane,
                     wqe.name(), wqe.sent, cycle - eligible, last_event));
  endfunction

  task automatic check_beat();
    sgl_wqe wqe;
    int lane;
    int unsigned count;
    int unsigned end_offset;
    bit message_done;
    bit packet_full;
    bit mismatch;

    lane = pl_wqe[23:16] % NUM_LANES;
    if (trace)
      $display("trace %0d pl wqe %h bytes %0d sop %b eop %b eom %b err %b data %h", cycle, pl_wqe, pl_bytes,
               pl_sop, pl_eop, pl_eom, pl_err, pl_data[63:0]);
    count = pl_bytes;
    beats++;
    if (open_lane >= 0 && open_lane != lane)
      fail($sformatf("beat of lane %0d inside a packet of lane %0d", lane, open_lane));
    if (available == 0)
      fail("pl_ beat sent without a payload credit");
    else
      available--;
    if (model.dropped.exists(pl_wqe))
      fail($sformatf("pl_ beat of qp %0d wqe %04h, which a core reset dropped", pl_wqe[23:16], pl_wqe[15:0]));
    wqe = model.open_message(lane);
    if (wqe == null) begin
      fail($sformatf("pl_ beat of qp %0d wqe %04h, lane %0d has no message open", pl_wqe[23:16],
                     pl_wqe[15:0], lane));
      return;
    end
    if (pl_wqe != wqe.tag()) begin
      fail($sformatf("lane %0d sends qp %0d wqe %04h, expected %s next", lane, pl_wqe[23:16],
                     pl_wqe[15:0], wqe.name()));
      return;
    end

    // packet framing
    if (!wqe.in_packet) begin
      if (!pl_sop)
        fail($sformatf("%s: beat outside a packet without pl_sop", wqe.name()));
      check_grant(lane, wqe);
      if (eligible_check)
        check_eligible(lane, wqe);
      wqe.in_packet = 1;
      open_lane = lane;
      wqe.packet_bytes = 0;
      wqe.packet_read_error = 0;
      wqe.sop_cycle = cycle;
      packets++;
    end else begin
      if (pl_sop)
        fail($sformatf("%s: pl_sop inside a packet at message byte %0d", wqe.name(), wqe.sent));
      if (cycle - wqe.last_beat_cycle > wqe.longest_gap)
        wqe.longest_gap = cycle - wqe.last_beat_cycle;
    end
    wqe.last_beat_cycle = cycle;
    if (count > 64) begin
      fail($sformatf("%s: pl_bytes %0d", wqe.name(), count));
      count = 64;
    end
    if (count < 64 && !pl_eop && !(count == 0 && wqe.fault != CODE_OK))
      fail($sformatf("%s: short beat of %0d bytes without pl_eop", wqe.name(), count));
    if (count == 0 && !(pl_eop && pl_eom && pl_err && wqe.fault != CODE_OK &&
                        wqe.sent == wqe.deliver))
      fail($sformatf("%s: zero-byte beat that does not close a faulted message (sent %0d of %0d)",
                     wqe.name(), wqe.sent, wqe.deliver));
    if (wqe.sent + count > wqe.deliver)
      fail($sformatf("%s: %0d bytes sent past the expected end %0d (fault code %0d)", wqe.name(),
                     wqe.sent + count, wqe.deliver, wqe.fault));
    if (wqe.packet_bytes + count > wqe.mtu)
      fail($sformatf("%s: packet longer than its mtu of %0d", wqe.name(), wqe.mtu));

    // payload bytes
    mismatch = 0;
    end_offset = wqe.sent + count;
    for (int k = 0; k < 64; k++) begin
      int unsigned offset;
      bit [7:0] seen;
      seen = pl_data[k * 8 +: 8];
      offset = wqe.sent + k;
      if (k >= count || offset >= wqe.deliver) begin
        if (k >= count && seen != 8'h00 && !mismatch) begin
          mismatch = 1;
          fail($sformatf("%s: byte %0d above pl_bytes %0d is %02h", wqe.name(), k, count, seen));
        end
        continue;
      end
      while (wqe.segment_index < wqe.segments.size() &&
             wqe.segments[wqe.segment_index].offset + wqe.segments[wqe.segment_index].len <= offset)
        wqe.segment_index++;
      if (wqe.segment_index >= wqe.segments.size())
        continue;
      if (wqe.segment_failed[wqe.segment_index]) begin
        wqe.packet_read_error = 1;
        continue;
      end
      begin
        bit [63:0] host;
        bit [7:0] expected;
        host = wqe.segments[wqe.segment_index].host + (offset - wqe.segments[wqe.segment_index].offset);
        expected = host_byte(host);
        if (seen != expected && !mismatch) begin
          mismatch = 1;
          fail($sformatf("%s: message byte %0d (host %h) is %02h, expected %02h", wqe.name(), offset,
                         host, seen, expected));
        end
      end
    end
    wqe.sent = end_offset;
    wqe.packet_bytes += count;
    bytes_total += count;

    // completion to payload latency
    if (model.latency_check && count != 0) begin
      int unsigned start;
      if (!model.payload_beat(lane, start))
        fail($sformatf("lane %0d payload beat with no completion beat behind it", lane));
      else begin
        int unsigned delay;
        if (start < wqe.sop_cycle)
          start = wqe.sop_cycle;
        delay = cycle - start;
        if (delay > model.latency_max)
          model.latency_max = delay;
        if (delay > 8)
          fail($sformatf("%s: completion beat of cycle %0d reached pl_ after %0d cycles", wqe.name(),
                         start, delay));
      end
    end

    // packet and message ends
    message_done = (wqe.sent == wqe.deliver);
    packet_full = (wqe.packet_bytes == wqe.mtu);
    if (pl_eop) begin
      if (pl_eom) begin
        if (!message_done)
          fail($sformatf("%s: pl_eom at message byte %0d of %0d (fault code %0d)", wqe.name(),
                         wqe.sent, wqe.deliver, wqe.fault));
        if (wqe.fault != CODE_OK && !pl_err)
          fail($sformatf("%s: faulted message (code %0d) closed without pl_err", wqe.name(), wqe.fault));
        if (wqe.fault == CODE_OK && pl_err != wqe.packet_read_error)
          fail($sformatf("%s: pl_err %0d on the last packet, read error %0d", wqe.name(), pl_err,
                         wqe.packet_read_error));
      end else begin
        if (!packet_full)
          fail($sformatf("%s: pl_eop after %0d packet bytes, mtu %0d, message byte %0d of %0d",
                         wqe.name(), wqe.packet_bytes, wqe.mtu, wqe.sent, wqe.deliver));
        if (message_done && wqe.fault == CODE_OK)
          fail($sformatf("%s: last packet without pl_eom", wqe.name()));
        if (pl_err != wqe.packet_read_error)
          fail($sformatf("%s: pl_err %0d on a packet with read error %0d", wqe.name(), pl_err,
                         wqe.packet_read_error));
      end
      wqe.in_packet = 0;
      open_lane = -1;
      last_eop = cycle;
    end else begin
      if (pl_eom || pl_err)
        fail($sformatf("%s: pl_eom or pl_err without pl_eop", wqe.name()));
      if (packet_full)
        fail($sformatf("%s: packet reached its mtu of %0d without pl_eop", wqe.name(), wqe.mtu));
      if (message_done && wqe.fault == CODE_OK)
        fail($sformatf("%s: message ended without pl_eop", wqe.name()));
    end
    if (pl_eom && pl_eop) begin
      wqe.eom_cycle = cycle;
      model.close_message(lane);
    end
  endtask

  always @(posedge clk) begin
    if (!armed) begin
      pl_credit <= 0;
    end else if (pl_flush) begin
      in_flush = 1;
      reset_age_period();
      to_grant = 0;
      available = 0;
      withheld = 0;
      resize_due = 0;
      open_lane = -1;
      releases.delete();
      grants_due.delete();
      pl_credit <= flush_credit_cycle != 0 && cycle == flush_credit_cycle;
    end else begin
      if (in_flush) begin
        in_flush = 0;
        to_grant = buffer;
        resize_due = 0;
      end
      if (resize_due) begin
        resize_due = 0;
        apply_size();
      end

      if (window) begin
        window_cycles++;
        if (pl_valid === 1'b1)
          window_bytes += pl_bytes;
      end
      judge_grants();
      if (pl_valid === 1'b1) begin
        int unsigned due;
        check_beat();
        due = cycle + return_delay;
        if (due < last_release + drain_interval)
          due = last_release + drain_interval;
        last_release = due;
        releases.push_back(due);
      end

      // the engine holds the credit driven last cycle from this edge on
      if (pl_credit) begin
        if (available == 0)
          credit_since = cycle;
        available++;
      end
      if (available > 255)
        fail("more than 255 payload credits outstanding");

      while (releases.size() != 0 && releases[0] <= cycle) begin
        void'(releases.pop_front());
        if (withheld != 0)
          withheld--;
        else
          to_grant++;
      end
      if (to_grant != 0 && !hold_credits && !(starve_period != 0 && (cycle / starve_period) % 2 == 1)) begin
        pl_credit <= 1;
        to_grant--;
      end else
        pl_credit <= 0;
    end
  end

endmodule
