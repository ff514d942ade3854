diff -ruN a/rtl/gorgonea_sgl.sv b/rtl/gorgonea_sgl.sv
--- a/rtl/gorgonea_sgl.sv
+++ b/rtl/gorgonea_sgl.sv
@@ -335,6 +335,7 @@
   logic                        fill_last;
   logic [NUM_LANES-1:0]        out_valid;
   logic [NUM_LANES-1:0]        out_aged;
+  logic [NUM_LANES-1:0]        out_age_aged;
   logic [NUM_LANES-1:0]        out_loaded;
   logic [NUM_LANES-1:0]        out_ready;
   logic [NUM_LANES-1:0][511:0] out_data;
@@ -392,6 +393,7 @@
       .fill_last      (fill_last),
       .out_valid      (out_valid[l]),
       .out_aged       (out_aged[l]),
+      .out_age_aged   (out_age_aged[l]),
       .out_loaded     (out_loaded[l]),
       .out_ready      (out_ready[l]),
       .out_data       (out_data[l]),
@@ -473,6 +475,7 @@
     .scan_en    (scan_en),
     .out_valid  (out_valid),
     .out_aged   (out_aged),
+    .out_age_aged (out_age_aged),
     .out_loaded (out_loaded),
     .out_ready  (out_ready),
     .out_data   (out_data),
diff -ruN a/rtl/sgl_lane.sv b/rtl/sgl_lane.sv
--- a/rtl/sgl_lane.sv
+++ b/rtl/sgl_lane.sv
@@ -43,6 +43,7 @@
 
   output logic         out_valid,
   output logic         out_aged,
+  output logic         out_age_aged,
   output logic         out_loaded,
   input  logic         out_ready,
   output logic [511:0] out_data,
@@ -320,6 +321,7 @@
     .packet_sent       (packet_sent),
     .packet_ready      (packet_ready),
     .packet_aged       (out_aged),
+    .packet_age_aged   (out_age_aged),
     .grant_age         (grant_age),
     .reads_outstanding (reads_outstanding),
     .idle              (segmenter_idle)
diff -ruN a/rtl/sgl_pl_arb.sv b/rtl/sgl_pl_arb.sv
--- a/rtl/sgl_pl_arb.sv
+++ b/rtl/sgl_pl_arb.sv
@@ -7,6 +7,7 @@
 
   input  logic [NUM_LANES-1:0]        out_valid,
   input  logic [NUM_LANES-1:0]        out_aged,
+  input  logic [NUM_LANES-1:0]        out_age_aged,
   input  logic [NUM_LANES-1:0]        out_loaded,
   output logic [NUM_LANES-1:0]        out_ready,
   input  logic [NUM_LANES-1:0][511:0] out_data,
@@ -118,9 +119,22 @@
   logic owner_ready;
   logic owner_yields;
 
-  // at a boundary a packet whose reads are recent waits while any other lane's packet is aged,
-  // even one whose first beat is still on its way
-  assign owner_yields = !in_packet && !out_aged[owner] && |out_aged;
+  // At a boundary a packet whose reads are recent waits behind a packet aged by its age, whose
+  // data is at the host, or behind a packet aged by a full window once its first beat is ready.
+  // The second is registered to keep the other lanes' output valid off the grant path, so the
+  // hold behind it begins a cycle after that first beat.
+  logic [NUM_LANES-1:0] first_beat_aged;
+  logic [NUM_LANES-1:0] holding;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      first_beat_aged <= '0;
+    else
+      first_beat_aged <= aged_ready;
+  end
+
+  assign holding      = out_age_aged | first_beat_aged;
+  assign owner_yields = !in_packet && !out_aged[owner] && |holding;
   assign owner_ready  = out_valid[owner] && (in_packet || out_sop[owner]) && !owner_yields;
   assign send         = owner_ready && credit_available && !rst;
 
diff -ruN a/rtl/sgl_segmenter.sv b/rtl/sgl_segmenter.sv
--- a/rtl/sgl_segmenter.sv
+++ b/rtl/sgl_segmenter.sv
@@ -40,6 +40,7 @@
   input  logic        packet_sent,
   output logic        packet_ready,
   output logic        packet_aged,
+  output logic        packet_age_aged,
   input  logic [11:0] grant_age,
   output logic [$clog2(READ_WINDOW):0] reads_outstanding,
   output logic        idle
@@ -346,6 +347,7 @@
       for (int i = 0; i < 4; i++)
         completed_history[i] <= '0;
       packet_aged <= 1'b0;
+      packet_age_aged <= 1'b0;
     end else begin
       packets_completed <= packets_completed + HISTORY_BITS'(info_push && info_data[16]);
       packets_sent <= packets_sent + HISTORY_BITS'(packet_sent);
@@ -357,6 +359,7 @@
       // a full window ages only a packet that still has reads to issue, because a complete
       // one may still wait a host read latency for its data; the registered count keeps the
       // segmenter's boundary choice off this path, at the cost of a cycle's delay after a push
+      packet_age_aged <= packet_sent ? aged_two : aged_one;
       packet_aged <= (packet_sent ? aged_two : aged_one) || ((info_full_next || !allowance_ok_next) && complete_packets == '0 && !info_push);
     end
   end
diff -ruN a/tb/gorgonea_sgl_tb.sv b/tb/gorgonea_sgl_tb.sv
--- a/tb/gorgonea_sgl_tb.sv
+++ b/tb/gorgonea_sgl_tb.sv
@@ -431,6 +431,76 @@
                        model.request_wqe[lane].size()));
   endtask
 
+  // Grant age copies as the ports show them, by the specification's sections Clocks and resets
+  // and Grant age. The core sees its reset up to the third clk edge with rst_n high, and the first
+  // copy comes one released period after that edge. A write's request rises at the apb_clk edge that
+  // starts a core access and is taken at the clk edge after its synchronizer, and a copy on that
+  // edge still begins a period of the old value. A core access cannot start until the previous
+  // one's acknowledge has fallen through its synchronizer on the APB side.
+  localparam int unsigned RESET_STAGES = 3;
+  localparam int unsigned REQUEST_STAGES = 3;
+  localparam int unsigned ACKNOWLEDGE_STAGES = 3;
+  localparam int unsigned COPY_DELAY = RESET_STAGES - 1 + RELEASED_AGE_PERIOD;
+  localparam int unsigned WRITE_DELAY = REQUEST_STAGES + 1;
+  int unsigned copy_anchor = 0;
+  int unsigned copy_period = RELEASED_AGE_PERIOD;
+  bit copy_in_reset = 1;
+  int unsigned access_cycle = 0;
+  bit access_started = 0;
+  bit access_waited = 0;
+  int unsigned apb_edge = 0;
+  int unsigned bridge_free_edge = 0;
+
+  always @(posedge clk)
+    if (rst_n !== 1'b1) begin
+      copy_in_reset = 1;
+    end else if (copy_in_reset) begin
+      copy_in_reset = 0;
+      copy_anchor = cycle + COPY_DELAY;
+      copy_period = RELEASED_AGE_PERIOD;
+    end
+
+  // the cycle count read at an apb_clk edge names the first clk edge after it
+  always @(posedge apb_clk) begin
+    bit access;
+    access = apb_psel === 1'b1 && apb_penable === 1'b1;
+    apb_edge++;
+    if (!access) begin
+      access_started = 0;
+      access_waited = 0;
+    end else begin
+      if (!access_started && apb_edge >= bridge_free_edge) begin
+        access_cycle = cycle;
+        access_started = 1;
+      end
+      if (apb_pready !== 1'b1)
+        access_waited = 1;
+      else if (access_waited)
+        bridge_free_edge = apb_edge + ACKNOWLEDGE_STAGES;
+    end
+  end
+
+  function automatic int unsigned next_copy(int unsigned after);
+    if (after <= copy_anchor)
+      return copy_anchor;
+    return copy_anchor + (after - copy_anchor + copy_period - 1) / copy_period * copy_period;
+  endfunction
+
+  // Called once the write's transfer has ended. A copy one cycle after the edge that takes the
+  // write is noted, because a request that the first synchronizer flop misses leaves it in the
+  // old period.
+  function automatic void age_written(int unsigned period);
+    int unsigned first;
+    if ((period == 0 ? 4096 : period) == copy_period)
+      return;
+    first = next_copy(access_cycle + WRITE_DELAY);
+    if (first == access_cycle + WRITE_DELAY)
+      note($sformatf("copy phase unsure: a copy at %0d is next to the GRANT_AGE write taken at %0d", first,
+                     access_cycle + REQUEST_STAGES));
+    copy_anchor = first;
+    copy_period = period == 0 ? 4096 : period;
+  endfunction
+
   // GRANT_AGE holds bits 11:0 where the design has it, and is unmapped where it has not. The
   // writes come after the traffic, because the period of 1,443 cycles, or 4,096 for 0, would hold
   // back the next copy and leave the grant age of the traffic unchecked for that long.
@@ -439,14 +509,18 @@
     if (!AGE_REGISTER)
       expect_grant_age(32'h0, "GRANT_AGE after reset");
     u_apb.expect_write(REG_GRANT_AGE, 32'hffff_f5a3, "grant age");
-    if (AGE_REGISTER)
+    if (AGE_REGISTER) begin
       u_packet.set_age_period(32'h5a3);
+      age_written(32'h5a3);
+    end
     expect_grant_age(AGE_REGISTER ? 32'h5a3 : 32'h0, "grant age");
     if (!AGE_REGISTER && u_apb.waits != 0)
       fail("GRANT_AGE takes wait states where it is unmapped");
     u_apb.expect_write(REG_GRANT_AGE, 32'h0, "grant age");
-    if (AGE_REGISTER)
+    if (AGE_REGISTER) begin
       u_packet.set_age_period(4096);
+      age_written(0);
+    end
     expect_grant_age(32'h0, "grant age");
   endtask
 
@@ -464,6 +538,7 @@
     @(posedge apb_clk);
     u_apb.expect_write(REG_GRANT_AGE, period, "grant age");
     u_packet.set_age_period(period);
+    age_written(period);
     expect_grant_age(period, "grant age");
   endtask
 
@@ -1123,6 +1198,435 @@
       fail($sformatf("only %0d first beats timed", u_packet.eligible_packets));
     check_idle_ports("grant latency");
     check_counters("grant latency");
+    u_packet.eligible_check = 0;
+
+    if (NUM_LANES > 1) begin
+      max_cycles = cycle + (READ_WINDOW > 32 ? 120000 : 40000);
+      for (int other = 0; other < NUM_LANES; other++)
+        make_region(other, 1, 131072);
+      warm_up(1, 131072);
+      grant_behind_full_window();
+      grant_parked_gap();
+    end
+    if (NUM_LANES > 2)
+      grant_behind_loaded_lanes();
+    check_idle_ports("grant between lanes");
+    check_counters("grant between lanes");
+  endtask
+
+  // Packet readiness by the port contract, counted in bus-idle cycles. A lane's next packet is
+  // ready once every read that it needs is on req_, or the lane has a full window of reads at the
+  // host, and the completion beats of its first payload beat, the previous packet's eop and a
+  // payload credit are all at least the completion-to-payload bound old.
+  localparam int unsigned PAYLOAD_BOUND = 8;
+  bit grant_watch = 0;
+  int unsigned grant_idle = 0;
+  int unsigned lane_sops[NUM_LANES];
+  int unsigned window_full_since[NUM_LANES];
+
+  // A lane with reads to issue that has issued none for WINDOW_STALL cycles has a full window, by
+  // its reads, its request-info entries or its allowance. Only the phase at four lanes takes this
+  // wider reading, because a table fetch can stall a lane as long.
+  localparam int unsigned WINDOW_STALL = 32;
+
+  function automatic int unsigned window_full_from(int lane, sgl_wqe wqe, bit stalled);
+    int unsigned last;
+    if (window_full_since[lane] != 0 || !stalled)
+      return window_full_since[lane];
+    last = last_request(wqe);
+    if (last != 0 && cycle >= last + WINDOW_STALL)
+      return last + WINDOW_STALL;
+    return 0;
+  endfunction
+
+  function automatic bit first_beat_due(int lane, output int unsigned due, input bit stalled = 0);
+    sgl_wqe wqe;
+    int unsigned stop;
+    int unsigned last_read;
+    bit all_read;
+    due = 0;
+    wqe = model.open_message(lane);
+    if (wqe == null || wqe.in_packet || wqe.sent >= wqe.deliver || wqe.fault != CODE_OK)
+      return 0;
+    stop = wqe.sent + wqe.mtu < wqe.deliver ? wqe.sent + wqe.mtu : wqe.deliver;
+    last_read = 0;
+    all_read = 1;
+    foreach (wqe.segments[i]) begin
+      int unsigned offset;
+      int unsigned length;
+      int unsigned needed;
+      offset = wqe.segments[i].offset;
+      length = wqe.segments[i].len;
+      if (offset + length <= wqe.sent || offset >= stop)
+        continue;
+      if (wqe.segment_requested[i] == 0)
+        all_read = 0;
+      else if (wqe.segment_requested[i] > last_read)
+        last_read = wqe.segment_requested[i];
+      if (offset >= wqe.sent + 64)
+        continue;
+      // bytes past the read's first beat need its later beats, and the last one bounds them
+      needed = (offset + length < wqe.sent + 64 ? offset + length : wqe.sent + 64) - offset;
+      if (needed > 64) begin
+        if (wqe.segment_returned[i] == 0)
+          return 0;
+        if (wqe.segment_returned[i] > due)
+          due = wqe.segment_returned[i];
+      end else begin
+        if (wqe.segment_started[i] == 0)
+          return 0;
+        if (wqe.segment_started[i] > due)
+          due = wqe.segment_started[i];
+      end
+    end
+    if (!all_read) begin
+      last_read = window_full_from(lane, wqe, stalled);
+      if (last_read == 0)
+        return 0;
+    end
+    if (last_read > due)
+      due = last_read;
+    if (u_packet.last_eop > due)
+      due = u_packet.last_eop;
+    if (u_packet.credit_since > due)
+      due = u_packet.credit_since;
+    due += PAYLOAD_BOUND;
+    return 1;
+  endfunction
+
+  // Sampled on the falling edge, where the bench's models have taken the rising edge's beats,
+  // credits and completions, and pl_ shows the beat of the current cycle.
+  always @(negedge clk) begin
+    for (int lane = 0; lane < NUM_LANES; lane++)
+      if (u_host.outstanding[lane] < READ_WINDOW)
+        window_full_since[lane] = 0;
+      else if (window_full_since[lane] == 0)
+        window_full_since[lane] = cycle;
+    if (grant_watch && rst_n === 1'b1 && pl_valid !== 1'b1 && u_packet.open_lane < 0 && u_packet.available != 0)
+      for (int lane = 0; lane < NUM_LANES; lane++) begin
+        int unsigned due;
+        if (first_beat_due(lane, due) && cycle > due) begin
+          grant_idle++;
+          break;
+        end
+      end
+  end
+
+  always @(posedge clk)
+    if (grant_watch && pl_valid === 1'b1 && pl_sop === 1'b1)
+      lane_sops[pl_wqe[23:16] % NUM_LANES]++;
+
+  task automatic wait_until(int unsigned when);
+    while (cycle < when)
+      @(posedge clk);
+  endtask
+
+  task automatic park_grant(int lane);
+    u_wqe.send(model.inline_wqe(lane_qp(lane), 3'd4, '{element_in(lane, 1, 65536, 256, 64)}));
+    drain();
+  endtask
+
+  // A table-fed message whose elements each straddle a page end, so that every element gives two
+  // reads and the lane's window fills before its first read returns. Release sizes take 64 B
+  // elements; the derivative's window of 512 needs elements of 4 B to fill in about 1,000 cycles.
+  function automatic sgl_wqe window_filler(int lane);
+    bit [127:0] entries[$];
+    bit [63:0] address;
+    int unsigned length;
+    int unsigned count;
+    length = READ_WINDOW <= 32 ? 64 : 4;
+    count = READ_WINDOW <= 32 ? 64 : READ_WINDOW / 2 + 64;
+    for (int i = 0; i < count; i++)
+      entries.push_back(pack_element('{va: region_va(lane, 1) + (i % 31 + 1) * 4096 - length / 2, len: length,
+                                       key: region_key(lane, 1)}));
+    // the table's alignment sets the walker's first reads, so it is the same for every call
+    address = model.allocate_table(count, 0);
+    model.write_table(address, entries);
+    return model.table_wqe(lane_qp(lane), 3'd4, address, 16'(count));
+  endfunction
+
+  function automatic sgl_wqe packet_of_four(int lane);
+    element_t elements[$];
+    for (int i = 0; i < 4; i++)
+      elements.push_back('{va: region_va(lane, 1) + 20 * 4096 + i * 1024, len: 1024, key: region_key(lane, 1)});
+    return model.inline_wqe(lane_qp(lane), 3'd4, elements);
+  endfunction
+
+  function automatic int unsigned last_request(sgl_wqe wqe);
+    int unsigned last;
+    last = 0;
+    foreach (wqe.segment_requested[i])
+      if (wqe.segment_requested[i] > last)
+        last = wqe.segment_requested[i];
+    return last;
+  endfunction
+
+  // Lane 0 parked with a complete 4 KB packet while lane 1 has a full window and its first beat
+  // is still a host latency away. Each message is first run alone to time it. Lane 0's last read
+  // is then placed just after a copy of the packet count, so that its packet ages as late as it
+  // can, and lane 1's window fills just before lane 0's first beat is due.
+  task automatic grant_behind_full_window();
+    sgl_wqe filler;
+    sgl_wqe packet;
+    int unsigned sent;
+    int unsigned filler_issue;
+    int unsigned filler_fill;
+    int unsigned packet_issue;
+    int unsigned packet_span;
+    int unsigned packet_ready;
+    int unsigned first_read;
+    int unsigned copy_cycle;
+    int unsigned filler_read;
+    int unsigned bound;
+    // at 1 us (1,475 cycles), the derivative's host, its window of 512 fills before the first read returns
+    set_host_latency(READ_WINDOW <= 32 ? 100 : 1475);
+    // Table reads return after 20 cycles, because the walker's two table beats in flight would
+    // otherwise hold lane 1 below its segmenter's rate and its window would fill late.
+    u_host.table_latency = 20;
+
+    // each message alone
+    filler = window_filler(1);
+    sent = cycle;
+    u_wqe.send(filler);
+    while (filler.segment_requested[0] == 0)
+      @(posedge clk);
+    filler_issue = filler.segment_requested[0] - sent;
+    while (u_host.outstanding[1] < READ_WINDOW)
+      @(posedge clk);
+    filler_fill = cycle - filler.segment_requested[0];
+    drain(40000);
+    park_grant(0);
+    packet = packet_of_four(0);
+    sent = cycle;
+    u_wqe.send(packet);
+    while (packet.segment_requested[0] == 0)
+      @(posedge clk);
+    first_read = packet.segment_requested[0];
+    packet_issue = first_read - sent;
+    while (packet.sop_cycle == 0)
+      @(posedge clk);
+    // the first beat stands in the lane's output register for the cycle before pl_
+    packet_ready = packet.sop_cycle - 1 - first_read;
+    drain(40000);
+    packet_span = last_request(packet) - first_read;
+    note($sformatf({"alone: lane 1's filler reads %0d cycles after its send and fills its window %0d ",
+                    "cycles after its first read; lane 0's packet reads %0d cycles after its send over %0d ",
+                    "cycles, first beat on pl_ %0d cycles after its first read"}, filler_issue, filler_fill,
+                   packet_issue, packet_span, packet_ready + 1));
+
+    // both, timed against the copies
+    park_grant(0);
+    filler = window_filler(1);
+    packet = packet_of_four(0);
+    copy_cycle = next_copy(cycle + 1);
+    wait_until(copy_cycle);
+    // The copy misses a read on req_ 2 or more cycles after it. A last read 3 cycles after leaves
+    // a cycle either way, and lane 0's packet ages 4P cycles after the copy.
+    first_read = copy_cycle + 3 - packet_span;
+    while (first_read < cycle + filler_issue + 8 + packet_issue)
+      first_read += copy_period;
+    filler_read = first_read + packet_ready - filler_fill - 3;
+    grant_idle = 0;
+    grant_watch = 1;
+    fork
+      begin
+        wait_until(filler_read - filler_issue);
+        u_wqe.send(filler);
+      end
+      begin
+        wait_until(first_read - packet_issue);
+        u_wqe.send(packet);
+      end
+    join
+    while (filler.eom_cycle == 0 || packet.eom_cycle == 0)
+      @(posedge clk);
+    grant_watch = 0;
+    note($sformatf({"lane 0's reads at cycles %0d to %0d (copy at %0d, period %0d), lane 1's first read at %0d; ",
+                    "lane 0's packet on pl_ at %0d, lane 1's at %0d"}, packet.segment_requested[0],
+                   last_request(packet), copy_cycle, copy_period, filler.segment_requested[0], packet.sop_cycle,
+                   filler.sop_cycle));
+    bound = 2;
+    $display("FIGURE grant_idle_cycles %0d", grant_idle);
+    if (grant_idle > bound)
+      fail($sformatf("bus idle for %0d cycles with a first beat due and a payload credit held, the bound is %0d",
+                     grant_idle, bound));
+    drain(40000);
+    u_host.table_latency = 0;
+  endtask
+
+  // Lane 0 parked with a packet that is not aged, and lane 1's packet of one 4 KB read placed just
+  // before a copy, so that it ages at the earliest point, before its first beat is ready. Lane 0's
+  // first beat is timed to be ready as lane 1's packet ages.
+  task automatic grant_parked_gap();
+    sgl_wqe single;
+    sgl_wqe packet;
+    int unsigned sent;
+    int unsigned single_issue;
+    int unsigned packet_issue;
+    int unsigned packet_ready;
+    int unsigned single_read;
+    int unsigned first_read;
+    int unsigned period;
+    int unsigned bound;
+    set_host_latency(100);
+    u_host.table_latency = 20;
+    period = copy_period;
+
+    // each message alone
+    park_grant(0);
+    single = model.inline_wqe(lane_qp(1), 3'd4, '{'{va: region_va(1, 1) + 24 * 4096, len: 4096,
+                                                    key: region_key(1, 1)}});
+    sent = cycle;
+    u_wqe.send(single);
+    while (single.segment_requested[0] == 0)
+      @(posedge clk);
+    single_issue = single.segment_requested[0] - sent;
+    drain();
+    park_grant(0);
+    packet = packet_of_four(0);
+    sent = cycle;
+    u_wqe.send(packet);
+    while (packet.segment_requested[0] == 0)
+      @(posedge clk);
+    first_read = packet.segment_requested[0];
+    packet_issue = first_read - sent;
+    while (packet.sop_cycle == 0)
+      @(posedge clk);
+    packet_ready = packet.sop_cycle - 1 - first_read;
+    drain();
+
+    // both
+    park_grant(0);
+    single = model.inline_wqe(lane_qp(1), 3'd4, '{'{va: region_va(1, 1) + 24 * 4096, len: 4096,
+                                                    key: region_key(1, 1)}});
+    packet = packet_of_four(0);
+    single_read = next_copy(cycle + 1);
+    wait_until(single_read);
+    // The copy still takes a read on req_ a cycle after it, so one in its own cycle leaves a cycle
+    // either way and ages 3P cycles later. Lane 0's first beat is due 2 cycles after that.
+    while (single_read + 3 * period + 2 < cycle + packet_ready + packet_issue + 8)
+      single_read += period;
+    first_read = single_read + 3 * period + 2 - packet_ready;
+    grant_idle = 0;
+    grant_watch = 1;
+    fork
+      begin
+        wait_until(single_read - single_issue);
+        u_wqe.send(single);
+      end
+      begin
+        wait_until(first_read - packet_issue);
+        u_wqe.send(packet);
+      end
+    join
+    while (single.eom_cycle == 0 || packet.eom_cycle == 0)
+      @(posedge clk);
+    grant_watch = 0;
+    note($sformatf({"lane 1's read at %0d, aged from about %0d, first beat on pl_ at %0d; lane 0's reads ",
+                    "from %0d to %0d, first beat on pl_ at %0d"}, single.segment_requested[0],
+                   next_copy(single.segment_requested[0] - 1) + 3 * period + 1, single.sop_cycle,
+                   packet.segment_requested[0], last_request(packet), packet.sop_cycle));
+    // The aged lane's first beat reaches pl_ at most 8 cycles after its completion beat, L + 9
+    // cycles after its read on req_, and its packet ages 3P cycles after that read at the earliest.
+    bound = u_host.latency + 9 > 3 * period + 2 ? u_host.latency + 9 - 3 * period : 2;
+    $display("FIGURE grant_parked_gap_cycles %0d", grant_idle);
+    note($sformatf("parked lane held for %0d cycles, bound %0d at a host latency of %0d and a copy period of %0d",
+                   grant_idle, bound, u_host.latency, period));
+    if (grant_idle > bound)
+      fail($sformatf("parked lane 0 held for %0d cycles behind lane 1's aged packet, the bound is %0d", grant_idle,
+                     bound));
+    drain();
+    u_host.table_latency = 0;
+  endtask
+
+  // a lane's next packet is aged by a full window while it has reads to issue and its window is
+  // full, or by its age 4P cycles after its last read
+  function automatic bit aged_at_ports(int lane);
+    sgl_wqe wqe;
+    int unsigned last_read;
+    bit prompt;
+    bit ready;
+    bit ends;
+    wqe = model.open_message(lane);
+    if (wqe == null)
+      return 0;
+    if (!model.packet_timing(wqe, wqe.sent, cycle, last_read, prompt, ready, ends))
+      return window_full_from(lane, wqe, 1) != 0;
+    return cycle >= last_read + 4 * copy_period;
+  endfunction
+
+  // Four lanes: lanes 1 to 3 hold many reads and aged packets of 4 KB, and lane 0's window is full
+  // inside a packet of short elements. Payload credits are held until every lane waits at a
+  // boundary, with lane 1 inside a packet. Lane 0 must then be granted after at most one packet of
+  // each other lane.
+  task automatic grant_behind_loaded_lanes();
+    sgl_wqe filler;
+    sgl_wqe leader;
+    int unsigned start;
+    int unsigned released;
+    int unsigned ahead;
+    int unsigned most;
+    int unsigned due;
+    bit waiting;
+    set_host_latency(100);
+    u_host.table_latency = 20;
+    u_packet.hold_credits = 1;
+
+    for (int lane = 1; lane < NUM_LANES; lane++) begin
+      for (int n = 0; n < 2; n++) begin
+        element_t elements[$];
+        for (int i = 0; i < 24; i++)
+          elements.push_back('{va: region_va(lane, 1) + (n * 24 + i) * 512, len: 512, key: region_key(lane, 1)});
+        filler = chained_wqe(lane_qp(lane), 3'd4, elements, 1);
+        u_wqe.send(filler);
+        if (lane == 1 && n == 0)
+          leader = filler;
+      end
+      if (lane == 1) begin
+        start = cycle;
+        while (!leader.in_packet && cycle - start < 4000)
+          @(posedge clk);
+      end
+    end
+    filler = window_filler(0);
+    u_wqe.send(filler);
+
+    // the credits held run out inside lane 1's packet, so pl_ is open on lane 1 while the others wait
+    start = cycle;
+    do begin
+      @(negedge clk);
+      waiting = u_packet.open_lane == 1 && u_packet.available == 0;
+      for (int lane = 0; lane < NUM_LANES; lane++)
+        if (lane != 1)
+          waiting &= aged_at_ports(lane) && first_beat_due(lane, due, 1) && cycle > due;
+    end while (!waiting && cycle - start < 8000);
+    if (!waiting)
+      fail("the lanes never all waited at a boundary with aged packets");
+    for (int lane = 0; lane < NUM_LANES; lane++)
+      note($sformatf("lane %0d waits with %0d reads at the host", lane, u_host.outstanding[lane]));
+
+    foreach (lane_sops[lane])
+      lane_sops[lane] = 0;
+    @(posedge clk);
+    grant_watch = 1;
+    released = cycle;
+    u_packet.hold_credits = 0;
+    while (filler.sop_cycle == 0)
+      @(posedge clk);
+    grant_watch = 0;
+    ahead = 0;
+    most = 0;
+    for (int lane = 1; lane < NUM_LANES; lane++) begin
+      ahead += lane_sops[lane];
+      if (lane_sops[lane] > most)
+        most = lane_sops[lane];
+    end
+    $display("FIGURE grant_r1_wait_cycles %0d", filler.sop_cycle - released);
+    $display("FIGURE grant_r1_packets_ahead %0d", ahead);
+    if (most > 1)
+      fail($sformatf("lane 0's full window waited behind %0d packets of one other lane, %0d in all", most, ahead));
+    drain(40000);
+    u_host.table_latency = 0;
   endtask
 
   task automatic test_allowance();
@@ -1813,13 +2317,71 @@
     end
     u_wqe.send(packet);
     drain(40000);
-    u_host.table_latency = 0;
     note($sformatf("%s: %0d reads, at most %0d outstanding, longest wait between beats %0d cycles", packet.name(),
                    packet.segments.size(), u_host.peak_reads[0], packet.longest_gap));
     if (packet.segments.size() != 1024 || u_host.peak_reads[0] < READ_WINDOW - 2 * LANE_CREDITS)
       fail($sformatf("%s: %0d reads with at most %0d outstanding, its window of %0d was not filled", packet.name(),
                      packet.segments.size(), u_host.peak_reads[0], READ_WINDOW));
 
+    // The same packet fills its window while lane 1 holds the bus inside a 4 KB packet, stopped
+    // there by the payload credits. Only the full window makes lane 0's packet ready, and it must
+    // stay ready, so lane 0 is granted as soon as lane 1's packet ends.
+    begin
+      sgl_wqe blocker;
+      int unsigned taken;
+      int unsigned quiet;
+      int unsigned start;
+      u_packet.hold_credits = 1;
+      blocker = model.inline_wqe(lane_qp(1), 3'd4, '{element_in(1, 0, 131072, 4096, 4096)});
+      u_wqe.send(blocker);
+      while (!blocker.in_packet || u_packet.available != 0)
+        @(posedge clk);
+
+      begin
+        element_t elements[$];
+        for (int i = 0; i < 1024; i++)
+          elements.push_back(element_in(0, 0, 131072, 4, 4));
+        packet = chained_wqe(lane_qp(0), 3'd4, elements, 1);
+      end
+      taken = model.requests_taken[0];
+      u_wqe.send(packet);
+      wait (model.requests_taken[0] != taken);
+
+      // the window is full once no read has been issued for a few table latencies
+      quiet = 0;
+      start = cycle;
+      while (quiet < 400 && cycle - start < 8 * READ_WINDOW + 2000) begin
+        @(posedge clk);
+        if (model.requests_taken[0] != taken) begin
+          taken = model.requests_taken[0];
+          quiet = 0;
+        end else
+          quiet++;
+      end
+      if (u_host.outstanding[0] < READ_WINDOW - 2 * LANE_CREDITS || model.request_wqe[0].size() == 0 ||
+          packet.in_packet || blocker.eom_cycle != 0)
+        fail($sformatf({"%s behind a held bus: %0d reads at the host, %0d still to issue, packet open %b, ",
+                        "lane 1's packet ended %b"}, packet.name(), u_host.outstanding[0],
+                       model.request_wqe[0].size(), packet.in_packet, blocker.eom_cycle != 0));
+
+      u_packet.hold_credits = 0;
+      start = cycle;
+      while (blocker.eom_cycle == 0 && cycle - start < 2000)
+        @(posedge clk);
+      while (!packet.in_packet && cycle - blocker.eom_cycle <= 16)
+        @(posedge clk);
+      if (blocker.eom_cycle == 0)
+        fail($sformatf("%s: lane 1's packet did not end within 2000 cycles of the credits' return", blocker.name()));
+      else if (!packet.in_packet)
+        fail($sformatf("%s, its window full, was not granted within 16 cycles of the end of lane 1's packet",
+                       packet.name()));
+      else
+        note($sformatf("%s, its window full, granted %0d cycles after lane 1's packet ended", packet.name(),
+                       packet.sop_cycle - blocker.eom_cycle));
+      drain(40000);
+    end
+    u_host.table_latency = 0;
+
     // full by its allowance: 4 KB reads on every lane
     for (int d = 0; d < 5; d++) begin
       u_host.peak_beats[d] = 0;
@@ -1844,10 +2406,93 @@
     check_counters("window");
   endtask
 
+  // WQEs offered after a core reset, and the cycles after its release in which they are taken and
+  // their closing beats and statuses leave. While the watch is on, no other beat or status may
+  // leave in the quiet period.
+  localparam int RESET_WQES = 2;
+  sgl_wqe reset_wqes[RESET_WQES];
+  bit [2:0] reset_codes[RESET_WQES];
+  int unsigned reset_take_cycles[RESET_WQES];
+  int unsigned reset_beat_cycles[RESET_WQES];
+  int unsigned reset_status_cycles[RESET_WQES];
+  bit reset_watch = 0;
+  bit reset_seen = 0;
+  int unsigned release_cycle = 0;
+  int unsigned quiet_end_cycle = 0;
+
+  function automatic int reset_wqe_index(bit [23:0] tag);
+    for (int i = 0; i < RESET_WQES; i++)
+      if (reset_wqes[i] != null && reset_wqes[i].tag() == tag)
+        return i;
+    return -1;
+  endfunction
+
+  function automatic void clear_reset_wqes();
+    for (int i = 0; i < RESET_WQES; i++) begin
+      reset_wqes[i] = null;
+      reset_take_cycles[i] = 0;
+      reset_beat_cycles[i] = 0;
+      reset_status_cycles[i] = 0;
+    end
+  endfunction
+
+  always @(posedge clk) begin
+    if (reset_watch) begin
+      int index;
+      int unsigned after_release;
+      bit quiet;
+      if (rst_n === 1'b0) begin
+        reset_seen = 1;
+        release_cycle = 0;
+        quiet_end_cycle = 0;
+      end else if (reset_seen) begin
+        if (release_cycle == 0)
+          release_cycle = cycle;
+        if (quiet_end_cycle == 0 && cpl_flush === 1'b0)
+          quiet_end_cycle = cycle;
+      end
+      after_release = cycle - release_cycle + 1;
+      quiet = release_cycle != 0 && quiet_end_cycle == 0;
+
+      if (wqe_valid === 1'b1 && wqe_ready === 1'b1)
+        for (int i = 0; i < RESET_WQES; i++)
+          if (reset_wqes[i] != null && reset_take_cycles[i] == 0 && wqe_data == reset_wqes[i].beats[0])
+            reset_take_cycles[i] = after_release;
+
+      if (pl_valid === 1'b1) begin
+        index = reset_wqe_index(pl_wqe);
+        if (index < 0 && quiet)
+          fail($sformatf("payload beat of qp %0d wqe %04h in the quiet period, %0d cycles after the core reset",
+                         pl_wqe[23:16], pl_wqe[15:0], after_release));
+        if (index >= 0) begin
+          if (pl_bytes !== 7'd0 || {pl_sop, pl_eop, pl_eom, pl_err} !== 4'b1111 || reset_beat_cycles[index] != 0)
+            fail($sformatf("%s: beat of %0d bytes, sop %b eop %b eom %b err %b, not one zero-byte closing beat",
+                           reset_wqes[index].name(), pl_bytes, pl_sop, pl_eop, pl_eom, pl_err));
+          reset_beat_cycles[index] = after_release;
+        end
+      end
+
+      if (sts_valid === 1'b1 && sts_ready === 1'b1) begin
+        index = reset_wqe_index({sts_qp, sts_wqe});
+        if (index < 0 && quiet)
+          fail($sformatf("status of qp %0d wqe %04h in the quiet period, %0d cycles after the core reset",
+                         sts_qp, sts_wqe, after_release));
+        if (index >= 0) begin
+          if (sts_code !== reset_codes[index] || sts_bytes !== 32'd0)
+            fail($sformatf("%s: status code %0d with %0d bytes, expected code %0d with 0 bytes",
+                           reset_wqes[index].name(), sts_code, sts_bytes, reset_codes[index]));
+          reset_status_cycles[index] = after_release;
+        end
+      end
+    end
+  end
+
   // a core reset of minimum length with hundreds of reads outstanding, a second inside the quiet
-  // period, and traffic across both
+  // period, traffic across both, and wqes without reads in each quiet period
   task automatic test_core_reset_1us();
     int unsigned lane_reads;
+    int unsigned quiet_end;
+    sgl_wqe leading;
     bit [31:0] data;
     bit error;
     max_cycles = cycle + 80000;
@@ -1873,19 +2518,33 @@
         lane_reads = 0;
         for (int lane = 0; lane < NUM_LANES; lane++)
           lane_reads += u_host.outstanding[lane];
-      end while (!(u_packet.beats > first + 100 && lane_reads >= 400) && cycle - start < 3 * HOST_1US);
-      if (lane_reads < 400 || u_packet.beats <= first + 100)
-        fail($sformatf("only %0d lane reads outstanding and %0d payload beats sent before the core reset",
-                       lane_reads, u_packet.beats - first));
+      end while (!(u_packet.beats > first + 100 && lane_reads >= 400 && u_wqe.idle()) &&
+                 cycle - start < 3 * HOST_1US);
+      if (lane_reads < 400 || u_packet.beats <= first + 100 || !u_wqe.idle())
+        fail($sformatf("%0d lane reads outstanding, %0d payload beats sent and %0d wqes queued at the core reset",
+                       lane_reads, u_packet.beats - first, u_wqe.queue.size()));
       note($sformatf("core reset with %0d lane reads outstanding and %0d payload beats sent", lane_reads,
                      u_packet.beats - first));
     end
 
+    // the first wqes after the reset, each alone on its lane: an element count of 5 to 7, and a bad key
+    clear_reset_wqes();
+    reset_wqes[0] = malformed_wqe(0, 2);
+    reset_codes[0] = CODE_MALFORMED;
+    begin
+      element_t element;
+      element = element_in(1, 0, 65536, 300, 1);
+      element.key = 24'hbad001;
+      reset_wqes[1] = model.inline_wqe(lane_qp(1), 3'd2, '{element});
+      reset_codes[1] = CODE_KEY;
+    end
+    reset_watch = 1;
     fork
       core_reset_pulse(64);
       begin
         wait (pl_flush === 1'b1);
-        mixed_traffic(12, 2000);
+        u_wqe.send(reset_wqes[0]);
+        u_wqe.send(reset_wqes[1]);
       end
     join
 
@@ -1905,19 +2564,77 @@
       fail($sformatf("first wqe beat after the core reset taken in cycle %0d, pl_flush fell in cycle %0d",
                      u_wqe.first_take_cycle, flush_fall_cycle));
 
-    // a second reset in the quiet period starts it again
+    // Neither wqe issues a read, so the quiet period holds back neither its closing beat nor its status.
+    wait ((reset_status_cycles[0] != 0 && reset_status_cycles[1] != 0) || cpl_flush === 1'b0);
+    for (int i = 0; i < RESET_WQES; i++) begin
+      note($sformatf("%s, code %0d: taken %0d, closing beat %0d and status %0d cycles after the core reset",
+                     reset_wqes[i].name(), reset_codes[i], reset_take_cycles[i], reset_beat_cycles[i],
+                     reset_status_cycles[i]));
+      if (reset_beat_cycles[i] == 0 || reset_status_cycles[i] == 0)
+        fail($sformatf("%s, code %0d, issued no read, and its closing beat or status waited for the quiet period",
+                       reset_wqes[i].name(), reset_codes[i]));
+    end
+    $display("FIGURE reset_malformed_status_cycles %0d", reset_status_cycles[0]);
+
+    // traffic that the second reset cuts before any of it can leave
+    mixed_traffic(12, 2000);
+
+    // A second reset in the quiet period starts it again. Lane 0 then takes a packet of one read
+    // and a malformed wqe, which waits for that packet's data and so for the end of the quiet
+    // period. The read is held, but its packet ages at the reset's period of 32 cycles before
+    // GRANT_AGE is written, so a malformed wqe on lane 1 after the write waits until it is aged
+    // itself.
     clocks(800);
-    core_reset_pulse(64);
+    clear_reset_wqes();
+    leading = model.inline_wqe(lane_qp(0), 3'd4, '{element_in(0, 0, 65536, 256, 64)});
+    reset_wqes[0] = malformed_wqe(0, 2);
+    reset_codes[0] = CODE_MALFORMED;
+    reset_wqes[1] = malformed_wqe(1, 2);
+    reset_codes[1] = CODE_MALFORMED;
+    fork
+      core_reset_pulse(64);
+      begin
+        wait (pl_flush === 1'b1);
+        u_wqe.send(leading);
+        u_wqe.send(reset_wqes[0]);
+      end
+    join
+    clocks(250);
     wait_core_ready();
     program_age();
+    clocks(100);
+    u_wqe.send(reset_wqes[1]);
     wait (cpl_flush === 1'b0);
     @(posedge clk);
     $display("FIGURE reset_quiet_cycles %0d", quiet_cycles);
+    if (u_wqe.first_take_cycle < flush_fall_cycle || u_wqe.first_take_cycle - flush_fall_cycle > 8)
+      fail($sformatf("first wqe beat after the second core reset taken in cycle %0d, pl_flush fell in cycle %0d",
+                     u_wqe.first_take_cycle, flush_fall_cycle));
     note($sformatf("%0d reads were in host memory when cpl_flush rose, %0d came back while it was high",
                    u_host.stale_at_flush, u_host.stale_dropped));
     if (u_host.stale_at_flush < 300)
       fail($sformatf("only %0d reads were in host memory at the core reset", u_host.stale_at_flush));
     drain(60000);
+    reset_watch = 0;
+    quiet_end = quiet_end_cycle - release_cycle + 1;
+    for (int i = 0; i < RESET_WQES; i++)
+      note($sformatf("%s, code %0d: taken %0d, closing beat %0d and status %0d cycles after the core reset",
+                     reset_wqes[i].name(), reset_codes[i], reset_take_cycles[i], reset_beat_cycles[i],
+                     reset_status_cycles[i]));
+    if (reset_beat_cycles[0] <= quiet_end || reset_status_cycles[0] <= quiet_end)
+      fail($sformatf("%s behind %s left in the quiet period, which ended %0d cycles after the core reset",
+                     reset_wqes[0].name(), leading.name(), quiet_end));
+
+    // aged 3P + 1 to 4P cycles after its closing entry, which the intake and lane add a few cycles to
+    begin
+      int unsigned period;
+      int unsigned waited;
+      period = age_period(HOST_1US);
+      waited = reset_beat_cycles[1] - reset_take_cycles[1];
+      if (reset_take_cycles[1] == 0 || waited < 3 * period + 1 || waited > 4 * period + 32)
+        fail($sformatf("%s, behind lane 0's aged packet: closing beat %0d cycles after its take, not %0d to %0d",
+                       reset_wqes[1].name(), waited, 3 * period + 1, 4 * period + 32));
+    end
     check_idle_ports("core reset at 1 us");
     check_counters("core reset at 1 us");
   endtask
