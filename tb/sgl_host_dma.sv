`timescale 1ns / 1ps

module sgl_host_dma
  import sgl_tb_pkg::*;
  import sgl_model_pkg::*;
(
  input  logic         clk,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_addr,
  input  logic [12:0]  req_len,
  input  logic [TAG_WIDTH-1:0] req_tag,
  output logic         cpl_valid,
  output logic [511:0] cpl_data,
  output logic [TAG_WIDTH-1:0] cpl_tag,
  output logic         cpl_last,
  output logic         cpl_err,
  input  logic [4:0]   cpl_credit,
  input  logic         cpl_flush
);

  int unsigned latency = 100;
  // table reads take latency unless this is set
  int unsigned table_latency = 0;
  int unsigned ready_pct = 100;
  int unsigned gap_pct = 0;
  bit armed = 0;
  bit trace = 0;

  sgl_read_queue reads[5];
  int unsigned credits[5];
  int unsigned outstanding[5];
  int unsigned outstanding_beats[5];
  int unsigned peak_beats[5] = '{0, 0, 0, 0, 0};
  int unsigned peak_reads[5] = '{0, 0, 0, 0, 0};
  int unsigned next_sequence[5];
  int last_destination = 0;
  // last cycles in which req_ was stalled or carried a table read
  int unsigned last_stall = 0;
  int unsigned last_table_read = 0;
  bit held = 0;
  bit [76+TAG_WIDTH:0] held_request = '0;
  // a stray completion beat for lane 0 sent in each of these cycles of a flush
  int unsigned flush_beat_cycles[$];

  // Where the engine keeps the completion flush up for a quiet period after a core reset, the
  // reads taken before the flush rose stay in host memory and are dropped as they come back while
  // the flush is high. One that would come back after the flush falls is a fault of the quiet
  // period, because the host-DMA block cannot tell it from a new read of the same tag.
  read_t stale[$];
  bit flushing = 0;
  int unsigned flush_rise = 0;
  int unsigned stale_at_flush = 0;
  int unsigned stale_dropped = 0;
  int unsigned stale_latest = 0;

  // completion beats sent while a destination had 1 or 2 reads at the host, and reads taken while
  // it had none
  int unsigned beats_at_depth[5][2];
  int unsigned reads_from_empty[5] = '{0, 0, 0, 0, 0};

  // completion port use, counted while window is set
  bit window = 0;
  int unsigned window_cycles = 0;
  int unsigned ready_cycles = 0;
  int unsigned used_cycles = 0;
  int unsigned beats_sent = 0;

  // cycles in which one lane's reads start a new element, and the element's place in the lane's stream
  int spacing_lane = -1;
  int unsigned element_starts[$];
  int unsigned element_numbers[$];
  int unsigned spacing_min = 0;

  initial begin
    req_ready = 0;
    cpl_valid = 0;
    cpl_data = '0;
    cpl_tag = '0;
    cpl_last = 0;
    cpl_err = 0;
    for (int d = 0; d < 5; d++) begin
      reads[d] = new();
      credits[d] = 0;
      outstanding[d] = 0;
      outstanding_beats[d] = 0;
      next_sequence[d] = 0;
    end
  end

  function automatic int unsigned capacity(int destination);
    return destination == PREFETCHER ? PREFETCH_CREDITS : LANE_CREDITS;
  endfunction

  function automatic int unsigned allowance(int destination);
    return destination == PREFETCHER ? PREFETCH_ALLOWANCE : LANE_ALLOWANCE;
  endfunction

  function automatic int unsigned window_of(int destination);
    return destination == PREFETCHER ? PREFETCH_WINDOW : READ_WINDOW;
  endfunction

  function automatic void drop_all();
    for (int d = 0; d < 5; d++) begin
      sgl_read_queue queue;
      queue = reads[d];
      if (RESET_QUIET != 0)
        foreach (queue.items[i])
          if (queue.items[i].due > cycle) begin
            stale.push_back(queue.items[i]);
            if (queue.items[i].due > stale_latest)
              stale_latest = queue.items[i].due;
          end
      queue.items.delete();
      credits[d] = 0;
      outstanding[d] = 0;
      outstanding_beats[d] = 0;
      next_sequence[d] = 0;
    end
    held = 0;
  endfunction

  task automatic take_request();
    read_t read;
    sgl_read_queue queue;
    int destination;
    int unsigned length;
    destination = req_tag[TAG_WIDTH-1 -: 3];
    length = req_len;
    if (trace)
      $display("trace %0d req tag %03h addr %h len %0d", cycle, req_tag, req_addr, req_len);
    if (destination > PREFETCHER || (destination != PREFETCHER && destination >= NUM_LANES)) begin
      fail($sformatf("req_tag %03h names no destination", req_tag));
      return;
    end
    if (length == 0 || length > 4096)
      fail($sformatf("req_len %0d out of range, tag %03h", length, req_tag));
    if (req_addr[11:0] + length > 4096)
      fail($sformatf("request %h+%0d crosses a 4 KB page", req_addr, length));
    if (req_tag[SEQUENCE_BITS-1:0] != next_sequence[destination])
      fail($sformatf("destination %0d sequence %0d, expected %0d", destination, req_tag[SEQUENCE_BITS-1:0],
                     next_sequence[destination]));
    next_sequence[destination] = (next_sequence[destination] + 1) % window_of(destination);
    if (outstanding[destination] >= window_of(destination))
      fail($sformatf("destination %0d has request %0d outstanding, its window is %0d", destination,
                     outstanding[destination] + 1, window_of(destination)));
    if (outstanding[destination] == 0)
      reads_from_empty[destination]++;
    if (outstanding_beats[destination] + beats_of(length) > allowance(destination))
      fail($sformatf("destination %0d exceeds its allowance: %0d beats outstanding, %0d more",
                     destination, outstanding_beats[destination], beats_of(length)));
    read = '{addr: req_addr, len: length, tag: req_tag, due: cycle + latency, err: 0, beat: 0, owner: null,
             segment: 0};
    if (destination == PREFETCHER && table_latency != 0)
      read.due = cycle + table_latency;
    if (destination == PREFETCHER) begin
      string problem;
      last_table_read = cycle;
      if (!model.table_covers(req_addr, length))
        fail($sformatf("prefetcher reads %h+%0d outside every element table", req_addr, length));
      problem = model.check_table_read(req_addr, length);
      if (problem != "")
        fail(problem);
      if (model.table_error_pct != 0 && chance(model.table_error_pct)) begin
        read.err = 1;
        model.table_read_failed(req_addr, length);
      end
    end else begin
      sgl_wqe wqe;
      int index;
      if (!model.next_request(destination, wqe, index)) begin
        fail($sformatf("lane %0d request %h+%0d not expected", destination, req_addr, length));
        return;
      end
      if (req_addr != wqe.segments[index].host || length != wqe.segments[index].len)
        fail($sformatf("lane %0d request %h+%0d, expected %h+%0d (%s, offset %0d)", destination,
                       req_addr, length, wqe.segments[index].host, wqe.segments[index].len,
                       wqe.name(), wqe.segments[index].offset));
      if (destination == spacing_lane && wqe.segments[index].first)
        foreach (wqe.element_segment[i])
          if (wqe.element_segment[i] == index)
            element_started(wqe.stream_base + i);
      if (model.read_error_pct != 0 && chance(model.read_error_pct)) begin
        read.err = 1;
        wqe.segment_failed[index] = 1;
        wqe.read_error = 1;
      end
      // a lane request waits at most a few cycles behind the other lanes unless the port stalls
      wqe.segment_requested[index] = cycle;
      wqe.segment_prompt[index] = cycle > last_stall + 40 && cycle > last_table_read + 40;
      read.owner = wqe;
      read.segment = index;
    end
    model.requests_taken[destination]++;
    model.request_beats_taken[destination] += beats_of(length);
    outstanding[destination]++;
    outstanding_beats[destination] += beats_of(length);
    if (outstanding_beats[destination] > peak_beats[destination])
      peak_beats[destination] = outstanding_beats[destination];
    if (outstanding[destination] > peak_reads[destination])
      peak_reads[destination] = outstanding[destination];
    queue = reads[destination];
    queue.items.push_back(read);
  endtask

  // a lane takes at most one element every 4 cycles, those that it drops after a fault included, so
  // the starts of elements n and n + d lie at least 4 d cycles apart, less 8 cycles of slack for
  // elements that bunch up behind one stall
  function automatic void element_started(int unsigned number);
    int unsigned span;
    int unsigned distance;
    int earlier;
    element_starts.push_back(cycle);
    element_numbers.push_back(number);
    if (element_starts.size() <= 24)
      return;
    earlier = element_starts.size() - 2;
    while (earlier > 0 && number - element_numbers[earlier] < 16)
      earlier--;
    distance = number - element_numbers[earlier];
    if (distance < 16)
      return;
    span = cycle - element_starts[earlier];
    if (spacing_min == 0 || span * 16 / distance < spacing_min)
      spacing_min = span * 16 / distance;
    if (span + 8 < 4 * distance)
      fail($sformatf("lane %0d takes elements %0d to %0d in %0d cycles", spacing_lane,
                     element_numbers[earlier], number, span));
  endfunction

  task automatic send_beat(int destination);
    read_t read;
    sgl_read_queue queue;
    bit [511:0] data;
    queue = reads[destination];
    read = queue.items[0];
    for (int k = 0; k < 64; k++) begin
      int unsigned index;
      index = read.beat * 64 + k;
      if (read.err)
        data[k * 8 +: 8] = 8'(random32());
      else if (index >= read.len)
        data[k * 8 +: 8] = 8'he7 ^ 8'(k);
      else if (destination == PREFETCHER)
        data[k * 8 +: 8] = model.read_byte(read.addr + index);
      else
        data[k * 8 +: 8] = host_byte(read.addr + index);
    end
    if (trace)
      $display("trace %0d cpl tag %03h beat %0d err %0d len %0d queued %0d data %h", cycle + 1, read.tag,
               read.beat, read.err, read.len, queue.items.size(), data[63:0]);
    if (outstanding[destination] <= 2)
      beats_at_depth[destination][outstanding[destination] - 1]++;
    cpl_valid <= 1;
    cpl_data <= data;
    cpl_tag <= read.tag;
    cpl_err <= read.err;
    cpl_last <= (read.beat + 1 == beats_of(read.len));
    credits[destination]--;
    outstanding_beats[destination]--;
    beats_sent++;
    if (model.latency_check && destination != PREFETCHER)
      model.completion_beat(destination, cycle + 1);
    if (read.beat == 0 && read.owner != null)
      read.owner.segment_started[read.segment] = cycle + 1;
    if (read.beat + 1 == beats_of(read.len)) begin
      if (read.owner != null)
        read.owner.segment_returned[read.segment] = cycle + 1;
      void'(queue.items.pop_front());
      outstanding[destination]--;
    end else
      queue.items[0].beat = read.beat + 1;
    last_destination = destination;
  endtask

  always @(posedge clk) begin
    if (!armed) begin
      req_ready <= 0;
      cpl_valid <= 0;
    end else if (cpl_flush) begin
      if (!flushing) begin
        flushing = 1;
        flush_rise = cycle;
        stale_latest = 0;
        stale_dropped = 0;
      end
      drop_all();
      if (cycle == flush_rise)
        stale_at_flush = stale.size();
      for (int i = stale.size() - 1; i >= 0; i--)
        if (stale[i].due <= cycle) begin
          stale.delete(i);
          stale_dropped++;
        end
      last_stall = cycle;
      req_ready <= chance(ready_pct);
      cpl_valid <= 0;
      cpl_err <= 0;
      cpl_last <= 0;
      foreach (flush_beat_cycles[i])
        if (flush_beat_cycles[i] == cycle) begin
          cpl_valid <= 1;
          cpl_tag <= '0;
          cpl_data <= {16{32'hdead_beef}};
          cpl_last <= 1;
        end
    end else begin
      bit any_ready;
      int chosen;

      if (flushing) begin
        flushing = 0;
        if (stale.size() != 0)
          fail($sformatf({"cpl_flush fell %0d cycles after it rose, while %0d reads taken before it rose are ",
                          "still in host memory, the last due %0d cycles later"}, cycle - flush_rise, stale.size(),
                         stale_latest - cycle));
        stale.delete();
      end

      // credits
      for (int d = 0; d < 5; d++)
        if (cpl_credit[d]) begin
          if (d != PREFETCHER && d >= NUM_LANES)
            fail($sformatf("cpl_credit for absent lane %0d", d));
          credits[d]++;
          if (credits[d] > capacity(d))
            fail($sformatf("destination %0d holds %0d credits, more than its %0d", d, credits[d],
                           capacity(d)));
        end

      // requests
      if (held && !(req_valid === 1'b1 && {req_addr, req_len, req_tag} == held_request))
        fail("req_ changed or dropped before req_ready");
      held = 0;
      if (req_valid === 1'b1 && req_ready)
        take_request();
      else if (req_valid === 1'b1) begin
        held = 1;
        held_request = {req_addr, req_len, req_tag};
      end
      if (!req_ready)
        last_stall = cycle;
      req_ready <= chance(ready_pct);

      // one completion beat, round robin over destinations with a credit
      any_ready = 0;
      chosen = -1;
      for (int step = 1; step <= 5; step++) begin
        int d;
        d = (last_destination + step) % 5;
        if (reads[d].items.size() != 0 && reads[d].items[0].due <= cycle) begin
          any_ready = 1;
          if (credits[d] != 0 && chosen < 0)
            chosen = d;
        end
      end
      if (chosen >= 0 && gap_pct != 0 && chance(gap_pct))
        chosen = -1;
      if (window)
        window_cycles++;
      if (window && any_ready) begin
        ready_cycles++;
        if (chosen >= 0)
          used_cycles++;
      end
      if (trace && any_ready && chosen < 0) begin
        string waiting;
        waiting = "";
        for (int d = 0; d < 5; d++)
          if (reads[d].items.size() != 0 && reads[d].items[0].due <= cycle)
            waiting = {waiting, $sformatf(" %0d:%0d", d, cycle - reads[d].items[0].due)};
        $display("trace %0d cpl idle window %0d ready%s", cycle + 1, window, waiting);
      end
      if (chosen >= 0)
        send_beat(chosen);
      else begin
        cpl_valid <= 0;
        cpl_err <= 0;
        cpl_last <= 0;
      end
    end
    for (int d = 0; d < 5; d++) begin
      model.window_reads[d] = outstanding[d];
      model.window_beats[d] = outstanding_beats[d];
    end
  end

endmodule
