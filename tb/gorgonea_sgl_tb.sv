`timescale 1ns / 1ps

module gorgonea_sgl_tb;

  import sgl_tb_pkg::*;
  import sgl_model_pkg::*;

  logic clk = 0;
  logic apb_clk = 0;
  logic rst_n = 0;
  logic apb_rst_n = 0;

  logic         wqe_valid;
  logic         wqe_ready;
  logic [255:0] wqe_data;
  logic         wqe_last;
  logic         req_valid;
  logic         req_ready;
  logic [63:0]  req_addr;
  logic [12:0]  req_len;
  logic [TAG_WIDTH-1:0] req_tag;
  logic         cpl_valid;
  logic [511:0] cpl_data;
  logic [TAG_WIDTH-1:0] cpl_tag;
  logic         cpl_last;
  logic         cpl_err;
  logic [4:0]   cpl_credit;
  logic         cpl_flush;
  logic         pl_valid;
  logic [511:0] pl_data;
  logic [6:0]   pl_bytes;
  logic         pl_sop;
  logic         pl_eop;
  logic         pl_eom;
  logic         pl_err;
  logic [23:0]  pl_wqe;
  logic         pl_credit;
  logic         pl_flush;
  logic         xlt_req_valid;
  logic         xlt_req_ready;
  logic         xlt_req_kind;
  logic [1:0]   xlt_req_lane;
  logic [63:0]  xlt_req_addr;
  logic         xlt_fill_valid;
  logic         xlt_fill_ready;
  logic         xlt_fill_kind;
  logic [1:0]   xlt_fill_lane;
  logic [63:0]  xlt_fill_data;
  logic         xlt_fill_err;
  logic         xlt_fill_last;
  logic         xlt_flush;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         sts_valid;
  logic         sts_ready;
  logic [15:0]  sts_wqe;
  logic [7:0]   sts_qp;
  logic [2:0]   sts_code;
  logic [31:0]  sts_bytes;
  logic [31:0]  scan_out;

  gorgonea_sgl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (32'h0),
    .scan_out       (scan_out),
    .wqe_valid      (wqe_valid),
    .wqe_ready      (wqe_ready),
    .wqe_data       (wqe_data),
    .wqe_last       (wqe_last),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_addr       (req_addr),
    .req_len        (req_len),
    .req_tag        (req_tag),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .cpl_tag        (cpl_tag),
    .cpl_last       (cpl_last),
    .cpl_err        (cpl_err),
    .cpl_credit     (cpl_credit),
    .cpl_flush      (cpl_flush),
    .pl_valid       (pl_valid),
    .pl_data        (pl_data),
    .pl_bytes       (pl_bytes),
    .pl_sop         (pl_sop),
    .pl_eop         (pl_eop),
    .pl_eom         (pl_eom),
    .pl_err         (pl_err),
    .pl_wqe         (pl_wqe),
    .pl_credit      (pl_credit),
    .pl_flush       (pl_flush),
    .xlt_req_valid  (xlt_req_valid),
    .xlt_req_ready  (xlt_req_ready),
    .xlt_req_kind   (xlt_req_kind),
    .xlt_req_lane   (xlt_req_lane),
    .xlt_req_addr   (xlt_req_addr),
    .xlt_fill_valid (xlt_fill_valid),
    .xlt_fill_ready (xlt_fill_ready),
    .xlt_fill_kind  (xlt_fill_kind),
    .xlt_fill_lane  (xlt_fill_lane),
    .xlt_fill_data  (xlt_fill_data),
    .xlt_fill_err   (xlt_fill_err),
    .xlt_fill_last  (xlt_fill_last),
    .xlt_flush      (xlt_flush),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .sts_valid      (sts_valid),
    .sts_ready      (sts_ready),
    .sts_wqe        (sts_wqe),
    .sts_qp         (sts_qp),
    .sts_code       (sts_code),
    .sts_bytes      (sts_bytes)
  );

  sgl_wqe_driver u_wqe (
    .clk        (clk),
    .core_flush (pl_flush === 1'b1),
    .wqe_valid  (wqe_valid),
    .wqe_ready  (wqe_ready),
    .wqe_data   (wqe_data),
    .wqe_last   (wqe_last)
  );

  sgl_host_dma u_host (
    .clk        (clk),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_addr   (req_addr),
    .req_len    (req_len),
    .req_tag    (req_tag),
    .cpl_valid  (cpl_valid),
    .cpl_data   (cpl_data),
    .cpl_tag    (cpl_tag),
    .cpl_last   (cpl_last),
    .cpl_err    (cpl_err),
    .cpl_credit (cpl_credit),
    .cpl_flush  (cpl_flush === 1'b1)
  );

  sgl_packet_builder u_packet (
    .clk       (clk),
    .pl_valid  (pl_valid),
    .pl_data   (pl_data),
    .pl_bytes  (pl_bytes),
    .pl_sop    (pl_sop),
    .pl_eop    (pl_eop),
    .pl_eom    (pl_eom),
    .pl_err    (pl_err),
    .pl_wqe    (pl_wqe),
    .pl_credit (pl_credit),
    .pl_flush  (pl_flush === 1'b1)
  );

  sgl_xlt_agent u_xlt (
    .clk            (clk),
    .xlt_req_valid  (xlt_req_valid),
    .xlt_req_ready  (xlt_req_ready),
    .xlt_req_kind   (xlt_req_kind),
    .xlt_req_lane   (xlt_req_lane),
    .xlt_req_addr   (xlt_req_addr),
    .xlt_fill_valid (xlt_fill_valid),
    .xlt_fill_ready (xlt_fill_ready),
    .xlt_fill_kind  (xlt_fill_kind),
    .xlt_fill_lane  (xlt_fill_lane),
    .xlt_fill_data  (xlt_fill_data),
    .xlt_fill_err   (xlt_fill_err),
    .xlt_fill_last  (xlt_fill_last),
    .xlt_flush      (xlt_flush === 1'b1)
  );

  sgl_status_checker u_status (
    .clk        (clk),
    .core_flush (pl_flush === 1'b1),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .sts_wqe    (sts_wqe),
    .sts_qp     (sts_qp),
    .sts_code   (sts_code),
    .sts_bytes  (sts_bytes)
  );

  sgl_apb_master u_apb (
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  real period_ns = 0.6779;
  string test = "workload";
  int unsigned seed = 1;
  int unsigned max_cycles = 40000;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // reset and port monitor
  int unsigned reset_low = 0;
  int unsigned reset_high = 0;
  int unsigned apb_reset_low = 0;
  bit flush_seen = 0;
  int unsigned flush_fall_cycle = 0;
  bit quiet_due = 0;
  bit cpl_flush_seen = 0;
  int unsigned quiet_cycles = 0;
  bit monitor_armed = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_low++;
      reset_high = 0;
    end else begin
      reset_low = 0;
      reset_high++;
    end

    if (monitor_armed) begin
      // pl_flush and xlt_flush follow the core reset, and cpl_flush also covers the quiet period
      if (pl_flush !== xlt_flush || (pl_flush === 1'b1 && cpl_flush !== 1'b1) ||
          (RESET_QUIET == 0 && cpl_flush !== pl_flush))
        fail($sformatf("flushes differ: cpl %b pl %b xlt %b", cpl_flush, pl_flush, xlt_flush));
      if (pl_flush === 1'b1 && !flush_seen)
        model.core_reset();
      if (pl_flush === 1'b0 && flush_seen)
        flush_fall_cycle = cycle;
      flush_seen = (pl_flush === 1'b1);
      if (cpl_flush === 1'b0 && cpl_flush_seen)
        quiet_cycles = reset_high;
      cpl_flush_seen = (cpl_flush === 1'b1);

      if (reset_low >= 8) begin
        quiet_due = RESET_QUIET != 0;
        if (cpl_flush !== 1'b1 || pl_flush !== 1'b1)
          fail("core in reset but the flushes are low");
        if (cpl_credit !== 5'b0 || req_valid !== 1'b0 || pl_valid !== 1'b0 || sts_valid !== 1'b0 ||
            xlt_req_valid !== 1'b0 || wqe_ready !== 1'b0 || xlt_fill_ready !== 1'b0)
          fail($sformatf("core in reset: credit %b req %b pl %b sts %b xlt_req %b wqe_ready %b fill_ready %b",
                         cpl_credit, req_valid, pl_valid, sts_valid, xlt_req_valid, wqe_ready,
                         xlt_fill_ready));
      end
      if (quiet_due && reset_high >= 1 && reset_high <= RESET_QUIET &&
          (cpl_flush !== 1'b1 || cpl_credit !== 5'b0 || req_valid !== 1'b0))
        fail($sformatf({"%0d cycles after the core reset ended, inside the quiet period: cpl_flush %b ",
                        "cpl_credit %b req_valid %b"}, reset_high, cpl_flush, cpl_credit, req_valid));
      if (reset_high > RESET_QUIET)
        quiet_due = 0;
      if (reset_high == 12 && pl_flush !== 1'b0)
        fail("flushes still high 12 cycles after the core reset ends");
      if (reset_high == RESET_QUIET + 12 && cpl_flush !== 1'b0)
        fail($sformatf("cpl_flush still high %0d cycles after the core reset ends", reset_high));
      if (reset_high > 12 && $isunknown({wqe_ready, req_valid, cpl_credit, cpl_flush, pl_valid, pl_flush,
                                         xlt_req_valid, xlt_fill_ready, xlt_flush, sts_valid}))
        fail("a control output is unknown after reset");
      if (reset_high > 12 && pl_valid === 1'b1 && $isunknown({pl_bytes, pl_sop, pl_eop, pl_eom, pl_err, pl_wqe}))
        fail("pl_ side band unknown with pl_valid");
    end

    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, max_cycles));
      report_pending();
      $display("BENCH FAIL");
      $finish;
    end
  end

  always @(posedge apb_clk) begin
    if (apb_rst_n === 1'b0)
      apb_reset_low++;
    else
      apb_reset_low = 0;
    if (monitor_armed && apb_reset_low >= 6 && apb_irq !== 1'b0)
      fail("apb_irq high during the apb reset");
  end

  // helpers

  function automatic void arm();
    u_wqe.armed = 1;
    u_host.armed = 1;
    u_packet.armed = 1;
    u_xlt.armed = 1;
    u_status.armed = 1;
    monitor_armed = 1;
  endfunction

  function automatic void report_pending();
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (model.lane_wqes[lane].size() != 0)
        note($sformatf("lane %0d: %0d messages open, first %s at byte %0d of %0d", lane,
                       model.lane_wqes[lane].size(), model.lane_wqes[lane][0].name(),
                       model.lane_wqes[lane][0].sent, model.lane_wqes[lane][0].deliver));
      if (model.lane_status[lane].size() != 0)
        note($sformatf("lane %0d: %0d statuses due, first %s", lane, model.lane_status[lane].size(),
                       model.lane_status[lane][0].name()));
      if (model.request_wqe[lane].size() != 0)
        note($sformatf("lane %0d: %0d read requests not yet issued", lane, model.request_wqe[lane].size()));
    end
    note($sformatf("driver: %0d wqes queued, %0d taken", u_wqe.queue.size(), u_wqe.wqes_taken));
  endfunction

  task automatic clocks(int unsigned count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic apb_clocks(int unsigned count);
    repeat (count)
      @(posedge apb_clk);
  endtask

  task automatic drain(int unsigned limit = 20000);
    int unsigned start;
    start = cycle;
    while (!(u_wqe.idle() && model.pending() == 0)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("traffic not finished %0d cycles after the drain began", limit));
        report_pending();
        break;
      end
    end
    clocks(4);
  endtask

  task automatic core_reset_pulse(int unsigned length);
    @(posedge clk);
    rst_n <= 0;
    clocks(length);
    rst_n <= 1;
  endtask

  task automatic initial_reset();
    rst_n = 0;
    apb_rst_n = 0;
    clocks(10);
    arm();
    // the bridge leaves its reset before the core, so the first access takes no wait state
    fork
      begin
        clocks(100);
        @(posedge apb_clk);
        apb_rst_n <= 1;
      end
      clocks(150);
    join
    @(posedge apb_clk);
    @(posedge clk);
    rst_n <= 1;
    wait (cpl_flush === 1'b0);
    clocks(4);
  endtask

  task automatic wait_core_ready();
    bit [31:0] data;
    bit error;
    int unsigned tries;
    tries = 0;
    do begin
      @(posedge apb_clk);
      u_apb.read(REG_APB_STATUS, data, error);
      tries++;
    end while (data[0] !== 1'b0 && tries < 50);
    if (tries >= 50)
      fail("APB_STATUS still shows the core in reset");
  endtask

  task automatic expect_reset_values(string what);
    @(posedge apb_clk);
    u_apb.expect_read(REG_ID, ID_VALUE, '1, what);
    if (u_apb.waits != 0)
      fail($sformatf("%s: ID read took %0d wait states", what, u_apb.waits));
    u_apb.expect_read(REG_APB_STATUS, 32'h0, '1, what);
    if (u_apb.waits != 0)
      fail($sformatf("%s: APB_STATUS read took %0d wait states", what, u_apb.waits));
    u_apb.expect_read(REG_CTRL, 32'h1, '1, what);
    u_apb.expect_read(REG_IRQ_STATUS, 32'h0, '1, what);
    u_apb.expect_read(REG_IRQ_ENABLE, 32'h0, '1, what);
    u_apb.expect_read(REG_INVALIDATE, 32'h0, '1, what);
    u_apb.expect_read(REG_WQE_DONE, 32'h0, '1, what);
    u_apb.expect_read(REG_WQE_ERRORS, 32'h0, '1, what);
  endtask

  task automatic check_counters(string what);
    @(posedge apb_clk);
    u_apb.expect_read(REG_WQE_DONE, model.statuses, '1, what);
    u_apb.expect_read(REG_WQE_ERRORS, model.status_errors, '1, what);
    u_apb.expect_read(REG_IRQ_STATUS, {31'h0, model.status_errors != 0}, 32'h1, what);
  endtask

  task automatic check_idle_ports(string what);
    for (int d = 0; d < 5; d++)
      if (u_host.reads[d].items.size() != 0)
        fail($sformatf("%s: destination %0d still has %0d reads outstanding", what, d,
                       u_host.reads[d].items.size()));
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (model.request_wqe[lane].size() != 0)
        fail($sformatf("%s: lane %0d never issued %0d expected reads", what, lane,
                       model.request_wqe[lane].size()));
  endtask

  // Grant age copies as the ports show them, by the specification's sections Clocks and resets
  // and Grant age. The core sees its reset up to the third clk edge with rst_n high, and the first
  // copy comes one released period after that edge. A write's request rises at the apb_clk edge that
  // starts a core access and is taken at the clk edge after its synchronizer, and a copy on that
  // edge still begins a period of the old value. A core access cannot start until the previous
  // one's acknowledge has fallen through its synchronizer on the APB side.
  localparam int unsigned RESET_STAGES = 3;
  localparam int unsigned REQUEST_STAGES = 3;
  localparam int unsigned ACKNOWLEDGE_STAGES = 3;
  localparam int unsigned COPY_DELAY = RESET_STAGES - 1 + RELEASED_AGE_PERIOD;
  localparam int unsigned WRITE_DELAY = REQUEST_STAGES + 1;
  int unsigned copy_anchor = 0;
  int unsigned copy_period = RELEASED_AGE_PERIOD;
  bit copy_in_reset = 1;
  int unsigned access_cycle = 0;
  bit access_started = 0;
  bit access_waited = 0;
  int unsigned apb_edge = 0;
  int unsigned bridge_free_edge = 0;

  always @(posedge clk)
    if (rst_n !== 1'b1) begin
      copy_in_reset = 1;
    end else if (copy_in_reset) begin
      copy_in_reset = 0;
      copy_anchor = cycle + COPY_DELAY;
      copy_period = RELEASED_AGE_PERIOD;
    end

  // the cycle count read at an apb_clk edge names the first clk edge after it
  always @(posedge apb_clk) begin
    bit access;
    access = apb_psel === 1'b1 && apb_penable === 1'b1;
    apb_edge++;
    if (!access) begin
      access_started = 0;
      access_waited = 0;
    end else begin
      if (!access_started && apb_edge >= bridge_free_edge) begin
        access_cycle = cycle;
        access_started = 1;
      end
      if (apb_pready !== 1'b1)
        access_waited = 1;
      else if (access_waited)
        bridge_free_edge = apb_edge + ACKNOWLEDGE_STAGES;
    end
  end

  function automatic int unsigned next_copy(int unsigned after);
    if (after <= copy_anchor)
      return copy_anchor;
    return copy_anchor + (after - copy_anchor + copy_period - 1) / copy_period * copy_period;
  endfunction

  // Called once the write's transfer has ended. A copy one cycle after the edge that takes the
  // write is noted, because a request that the first synchronizer flop misses leaves it in the
  // old period.
  function automatic void age_written(int unsigned period);
    int unsigned first;
    if ((period == 0 ? 4096 : period) == copy_period)
      return;
    first = next_copy(access_cycle + WRITE_DELAY);
    if (first == access_cycle + WRITE_DELAY)
      note($sformatf("copy phase unsure: a copy at %0d is next to the GRANT_AGE write taken at %0d", first,
                     access_cycle + REQUEST_STAGES));
    copy_anchor = first;
    copy_period = period == 0 ? 4096 : period;
  endfunction

  // GRANT_AGE holds bits 11:0 where the design has it, and is unmapped where it has not. The
  // writes come after the traffic, because the period of 1,443 cycles, or 4,096 for 0, would hold
  // back the next copy and leave the grant age of the traffic unchecked for that long.
  task automatic check_grant_age_register();
    @(posedge apb_clk);
    if (!AGE_REGISTER)
      expect_grant_age(32'h0, "GRANT_AGE after reset");
    u_apb.expect_write(REG_GRANT_AGE, 32'hffff_f5a3, "grant age");
    if (AGE_REGISTER) begin
      u_packet.set_age_period(32'h5a3);
      age_written(32'h5a3);
    end
    expect_grant_age(AGE_REGISTER ? 32'h5a3 : 32'h0, "grant age");
    if (!AGE_REGISTER && u_apb.waits != 0)
      fail("GRANT_AGE takes wait states where it is unmapped");
    u_apb.expect_write(REG_GRANT_AGE, 32'h0, "grant age");
    if (AGE_REGISTER) begin
      u_packet.set_age_period(4096);
      age_written(0);
    end
    expect_grant_age(32'h0, "grant age");
  endtask

  task automatic expect_grant_age(bit [31:0] expected, string what);
    u_apb.expect_read(REG_GRANT_AGE, expected, '1, what);
  endtask

  // The copy period of the grant age suits the host latency. It is set before traffic, and a core
  // reset returns it to 32, so a run at a slower host sets it again after each.
  task automatic program_age();
    int unsigned period;
    period = age_period(u_host.latency);
    if (!AGE_REGISTER)
      return;
    @(posedge apb_clk);
    u_apb.expect_write(REG_GRANT_AGE, period, "grant age");
    u_packet.set_age_period(period);
    age_written(period);
    expect_grant_age(period, "grant age");
  endtask

  task automatic set_host_latency(int unsigned latency);
    u_host.latency = latency;
    program_age();
  endtask

  // runs at a 1 us host need the derivative's window, age register and quiet period, and
  // quiet_credit needs the quiet period
  function automatic string deep_shortfall(string test);
    int unsigned latency;
    latency = 1475;
    if (test inside {"workload_1us", "miss_1us", "window_1us", "core_reset_1us"} &&
        (READ_WINDOW * 4 < latency + 20 || LANE_ALLOWANCE < latency + 20 || !AGE_REGISTER))
      return $sformatf("a window of %0d reads and %0d beats, age register %0d", READ_WINDOW, LANE_ALLOWANCE,
                       AGE_REGISTER);
    if (test == "core_reset_1us" && RESET_QUIET < latency)
      return $sformatf("a quiet period of %0d cycles after a core reset", RESET_QUIET);
    if (test == "quiet_credit" && RESET_QUIET == 0)
      return "no quiet period after a core reset";
    return "";
  endfunction

  // lane regions and element tables

  localparam bit [63:0] REGION_BASE = 64'h0000_0010_0000_0000;

  function automatic bit [63:0] region_va(int lane, int region);
    // regions of one lane fall on different page cache indices
    return REGION_BASE + 64'(lane) * 64'h0100_0000 + 64'(region) * 64'h0012_0000;
  endfunction

  function automatic bit [23:0] region_key(int lane, int region);
    return 24'h00a000 + 24'(lane) * 24'h41 + 24'(region);
  endfunction

  function automatic void make_region(int lane, int region, int unsigned bytes);
    model.add_key(region_key(lane, region), region_va(lane, region), bytes);
    model.map_pages(region_va(lane, region), bytes);
  endfunction

  function automatic bit [7:0] lane_qp(int lane);
    return 8'(lane + NUM_LANES * random_range(0, 255 / NUM_LANES - 1));
  endfunction

  // Lane 0 takes 40% of the WQEs at two lanes and 15% at four, and the other lanes share the
  // rest, so that the intake blocks on a busy lane while lane 0 runs short of WQEs.
  function automatic int uneven_lane();
    if (chance(NUM_LANES == 2 ? 40 : 15))
      return 0;
    return random_range(1, NUM_LANES - 1);
  endfunction

  function automatic element_t element_in(int lane, int region, int unsigned bytes, int unsigned length,
                                          int unsigned align);
    element_t element;
    int unsigned slots;
    slots = (bytes - length) / align;
    element.va = region_va(lane, region) + 64'(random_range(0, slots)) * align;
    element.len = length;
    element.key = region_key(lane, region);
    return element;
  endfunction

  // one table per level, each chained to the next
  function automatic sgl_wqe chained_wqe(bit [7:0] qp, bit [2:0] mtu_code, element_t elements[$],
                                         int depth, bit extra_level = 0);
    bit [127:0] entries[$];
    bit [63:0] next_address;
    bit [15:0] next_count;
    int per_level;
    int first;
    per_level = (elements.size() + depth - 1) / depth;
    next_address = 0;
    next_count = 0;
    if (extra_level) begin
      entries.push_back(pack_element(elements[elements.size() - 1]));
      next_address = model.allocate_table(1, random_range(0, 8));
      model.write_table(next_address, entries);
      next_count = 1;
      elements.pop_back();
    end
    for (int level = depth - 1; level >= 0; level--) begin
      bit [63:0] address;
      entries.delete();
      first = level * per_level;
      for (int i = first; i < elements.size() && i < first + per_level; i++)
        entries.push_back(pack_element(elements[i]));
      if (next_count != 0)
        entries.push_back(pack_pointer(next_address, next_count, 1));
      address = model.allocate_table(entries.size(), random_range(0, 255));
      model.write_table(address, entries);
      next_address = address;
      next_count = entries.size();
    end
    return model.table_wqe(qp, mtu_code, next_address, next_count);
  endfunction

  task automatic warm_up(int region, int unsigned bytes);
    for (int lane = 0; lane < NUM_LANES; lane++)
      for (int unsigned page = 0; page < bytes / 4096; page += 4) begin
        element_t elements[$];
        for (int unsigned k = page; k < page + 4 && k < bytes / 4096; k++)
          elements.push_back('{va: region_va(lane, region) + k * 4096 + 64, len: 256,
                               key: region_key(lane, region)});
        u_wqe.send(model.inline_wqe(lane_qp(lane), 3'd4, elements));
      end
    drain();
  endtask

  // pages whose cache indices differ in one bit, and keys likewise
  localparam bit [63:0] CACHE_VA = 64'h0000_0030_0000_0000;
  localparam int CACHE_PAGES = 9;
  localparam int CACHE_KEYS = 7;

  function automatic bit [63:0] cache_page_va(int lane, int page);
    return CACHE_VA + 64'(lane) * 64'h0100_0000 + (page == 0 ? 0 : 64'(1) << (page + 11));
  endfunction

  function automatic bit [23:0] cache_key(int lane, int key);
    return 24'h5c0000 + 24'(lane) * 24'h1000 + (key == 0 ? 24'h0 : 24'(1) << (key - 1));
  endfunction

  function automatic void make_cache_set();
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int key = 0; key < CACHE_KEYS; key++)
        model.add_key(cache_key(lane, key), cache_page_va(lane, 0), 40'h10_0000);
      for (int page = 0; page < CACHE_PAGES; page++)
        model.map_pages(cache_page_va(lane, page), 4096);
    end
  endfunction

  task automatic cache_pass();
    for (int lane = 0; lane < NUM_LANES; lane++)
      for (int first = 0; first < CACHE_PAGES; first += 3) begin
        element_t elements[$];
        for (int page = first; page < first + 3; page++)
          elements.push_back('{va: cache_page_va(lane, page) + 128, len: 256,
                               key: cache_key(lane, page % CACHE_KEYS)});
        u_wqe.send(model.inline_wqe(lane_qp(lane), 3'd4, elements));
      end
    drain();
  endtask

  // tests

  // rate windows of the workload and tables runs, after a lead-in of traffic
  localparam int unsigned RATE_LEAD_IN = 3000;
  localparam int unsigned RATE_WINDOW = 20000;

  // The workload traffic at MTU 4 KB, or at the MTU code that +mtu= gives. The queue pairs take the
  // uneven mix, or a uniform one with +mix=uniform.
  task automatic test_workload();
    int unsigned bytes;
    int unsigned traffic_start;
    int unsigned mtu;
    bit uniform;
    string figure;
    real gbps;
    max_cycles = 60000;
    uniform = $test$plusargs("mix=uniform");
    mtu = 4;
    void'($value$plusargs("mtu=%d", mtu));
    if (mtu > 4)
      fail($sformatf("no MTU code %0d", mtu));
    figure = mtu == 4 ? "payload_gbps" : $sformatf("payload_gbps_mtu%0d", 256 << mtu);
    if (uniform)
      figure = {figure, "_uniform"};
    if (!$test$plusargs("host_latency="))
      set_host_latency(100);
    note($sformatf("host read latency %0d cycles", u_host.latency));
    for (int lane = 0; lane < NUM_LANES; lane++)
      make_region(lane, 0, 65536);
    warm_up(0, 65536);
    if (u_xlt.misses() == 0)
      fail("warm-up caused no translation misses");

    bytes = 0;
    while (bytes < (RATE_LEAD_IN + RATE_WINDOW + 1600) * 64) begin
      element_t elements[$];
      int lane;
      int count;
      lane = uniform ? random_range(0, NUM_LANES - 1) : uneven_lane();
      count = random_range(1, 4);
      for (int i = 0; i < count; i++) begin
        elements.push_back(element_in(lane, 0, 65536, 64 * random_range(4, 64), 64));
        bytes += elements[i].len;
      end
      u_wqe.send(model.inline_wqe(lane_qp(lane), 3'(mtu), elements));
    end
    traffic_start = u_packet.beats;
    wait (u_packet.beats > traffic_start);
    clocks(RATE_LEAD_IN);
    begin
      int unsigned misses;
      misses = u_xlt.misses();
      u_packet.window = 1;
      clocks(RATE_WINDOW);
      u_packet.window = 0;
      if (u_xlt.misses() != misses)
        note($sformatf("%0d translation misses in the window", u_xlt.misses() - misses));
    end
    if (model.pending() < NUM_LANES)
      note("the engine ran out of wqes before the window closed");
    gbps = u_packet.window_bytes * 8.0 / (u_packet.window_cycles * period_ns);
    $display("FIGURE %s %0.2f", figure, gbps);
    if (gbps < 755.0)
      fail($sformatf("sustained payload rate %0.2f Gb/s at MTU code %0d, below the specified 755", gbps, mtu));
    note($sformatf("window %0d cycles, %0d payload bytes", u_packet.window_cycles, u_packet.window_bytes));
    drain();
    check_idle_ports("workload");
    check_counters("workload");
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_tables();
    int unsigned first;
    bit done;
    max_cycles = 60000;
    for (int lane = 0; lane < NUM_LANES; lane++)
      make_region(lane, 0, 131072);
    warm_up(0, 131072);

    // WQEs offered back to back until the window closes
    first = u_host.beats_sent;
    done = 0;
    fork
      while (!done) begin
        if (u_wqe.queue.size() < 4) begin
          element_t elements[$];
          int lane;
          int depth;
          lane = uneven_lane();
          depth = random_range(1, 3);
          for (int i = 0, total = depth * random_range(1, 4); i < total; i++)
            elements.push_back(element_in(lane, 0, 131072, random_range(256, 1536), 1));
          u_wqe.send(chained_wqe(lane_qp(lane), 3'(random_range(0, 4)), elements, depth));
        end
        @(posedge clk);
      end
      begin
        wait (u_host.beats_sent > first);
        clocks(RATE_LEAD_IN);
        u_host.window = 1;
        clocks(RATE_WINDOW);
        u_host.window = 0;
        done = 1;
      end
    join
    note($sformatf("completion port: %0d of %0d cycles with a beat ready carried one, window %0d cycles",
                   u_host.used_cycles, u_host.ready_cycles, u_host.window_cycles));
    $display("FIGURE cpl_use_pct %0.2f", u_host.ready_cycles == 0 ? 0.0 :
             100.0 * u_host.used_cycles / u_host.ready_cycles);
    if (u_host.ready_cycles == 0 || 100.0 * u_host.used_cycles / u_host.ready_cycles < 99.0)
      fail("completion port took a ready beat in under 99% of the window's cycles");
    drain();
    check_idle_ports("tables");
    check_counters("tables");
  endtask

  // Table-fed 256 B elements, 64-byte aligned: tables of 4 to 16 entries, 30% of them ending in a
  // chain entry to a further table, at MTU codes 0 to 4. The queue pairs take the uneven mix, or a
  // uniform one with +mix=uniform.
  function automatic sgl_wqe short_table_wqe(int lane);
    bit [127:0] entries[$];
    bit [127:0] tables[$][$];
    bit [63:0] next_address;
    int unsigned next_count;
    do begin
      int unsigned count;
      bit chain;
      count = random_range(4, 16);
      chain = chance(30);
      entries.delete();
      for (int i = 0; i < count - int'(chain); i++)
        entries.push_back(pack_element(element_in(lane, 0, 131072, 256, 64)));
      tables.push_back(entries);
      if (!chain)
        break;
    end while (1);
    // the last table first, so that each table can point at the next
    next_address = 0;
    next_count = 0;
    for (int level = tables.size() - 1; level >= 0; level--) begin
      bit [63:0] address;
      entries = tables[level];
      if (level != tables.size() - 1)
        entries.push_back(pack_pointer(next_address, 16'(next_count), 1));
      address = model.allocate_table(entries.size(), random_range(0, 255));
      model.write_table(address, entries);
      next_address = address;
      next_count = entries.size();
    end
    return model.table_wqe(lane_qp(lane), 3'(random_range(0, 4)), next_address, 16'(next_count));
  endfunction

  task automatic test_tables_short();
    int unsigned first;
    bit uniform;
    bit done;
    max_cycles = 60000;
    uniform = $test$plusargs("mix=uniform");
    for (int lane = 0; lane < NUM_LANES; lane++)
      make_region(lane, 0, 131072);
    warm_up(0, 131072);
    first = u_host.beats_sent;
    done = 0;
    fork
      while (!done) begin
        if (u_wqe.queue.size() < 4)
          u_wqe.send(short_table_wqe(uniform ? random_range(0, NUM_LANES - 1) : uneven_lane()));
        @(posedge clk);
      end
      begin
        wait (u_host.beats_sent > first);
        clocks(RATE_LEAD_IN);
        u_host.window = 1;
        clocks(RATE_WINDOW);
        u_host.window = 0;
        done = 1;
      end
    join
    note($sformatf("completion port: %0d of %0d cycles with a beat ready carried one, window %0d cycles",
                   u_host.used_cycles, u_host.ready_cycles, u_host.window_cycles));
    $display("FIGURE cpl_use_pct_short_tables %0.2f", u_host.ready_cycles == 0 ? 0.0 :
             100.0 * u_host.used_cycles / u_host.ready_cycles);
    if (u_host.ready_cycles == 0 || 100.0 * u_host.used_cycles / u_host.ready_cycles < 99.0)
      fail("completion port took a ready beat in under 99% of the window's cycles");
    drain();
    check_idle_ports("short tables");
    check_counters("short tables");
  endtask

  task automatic test_short();
    for (int lane = 0; lane < NUM_LANES; lane++)
      make_region(lane, 0, 262144);

    // packets longer than the request window, one with a key fault inside
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      element_t elements[$];
      for (int i = 0; i < 72; i++)
        elements.push_back(element_in(lane, 0, 262144, 64, 64));
      u_wqe.send(chained_wqe(lane_qp(lane), 3'd4, elements, 1));
    end
    begin
      element_t elements[$];
      for (int i = 0; i < 70; i++)
        elements.push_back(element_in(0, 0, 262144, 64, 64));
      elements[50].key = 24'hbad001;
      u_wqe.send(chained_wqe(lane_qp(0), 3'd4, elements, 2));
    end

    // every mtu, odd lengths and addresses, page and element ends
    for (int mtu = 0; mtu <= 4; mtu++)
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        element_t elements[$];
        element_t element;
        element = element_in(lane, 0, 262144, random_range(1, 700), 1);
        elements.push_back(element);
        element = element_in(lane, 0, 262144, 1, 1);
        element.va = {element.va[63:12], 12'hfff};
        elements.push_back(element);
        element = element_in(lane, 0, 262144, random_range(100, 3000), 1);
        element.va = {element.va[63:12], 12'h000} + 4096 - random_range(1, 90);
        elements.push_back(element);
        element = element_in(lane, 0, 262144, (256 << mtu) - 17, 1);
        elements.push_back(element);
        u_wqe.send(model.inline_wqe(lane_qp(lane), 3'(mtu), elements));
      end
    // every lane reads lane 0's region, so that lanes miss on one key and page together
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      element_t elements[$];
      elements.push_back(element_in(0, 0, 8192, random_range(1, 3000), 1));
      u_wqe.send(model.inline_wqe(lane_qp(lane), 3'd4, elements));
    end

    for (int n = 0; n < 6; n++) begin
      element_t elements[$];
      int lane;
      lane = random_range(0, NUM_LANES - 1);
      for (int i = 0; i < 12; i++)
        elements.push_back(element_in(lane, 0, 262144, random_range(1, 300), 1));
      u_wqe.send(chained_wqe(lane_qp(lane), 3'(random_range(0, 4)), elements, random_range(1, 3)));
    end
    drain();

    // each lane alone on 64 B elements, at most one element every 4 cycles, with every other wqe
    // faulting at its first element so that its three followers are taken and dropped
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      u_host.element_starts.delete();
      u_host.element_numbers.delete();
      u_host.spacing_min = 0;
      u_host.spacing_lane = lane;
      for (int n = 0; n < 52; n++) begin
        element_t elements[$];
        for (int i = 0; i < 4; i++)
          elements.push_back(element_in(lane, 0, 4096, 64, 64));
        if (n % 2 == 1)
          elements[0].va = region_va(lane, 0) + 262144 - 32;
        u_wqe.send(model.inline_wqe(lane_qp(lane), 3'd0, elements));
      end
      drain();
      u_host.spacing_lane = -1;
      if (u_host.element_starts.size() < 100)
        fail($sformatf("element spacing measured on only %0d elements", u_host.element_starts.size()));
      else if (u_host.element_numbers[u_host.element_numbers.size() - 1] - u_host.element_numbers[0] <
               u_host.element_starts.size() + 60)
        fail("too few elements dropped after faults in the spacing measurement");
      note($sformatf("lane %0d: 16 elements took at least %0d cycles", lane, u_host.spacing_min));
    end
    check_idle_ports("short");
    check_counters("short");
  endtask

  task automatic enable_irq(bit [31:0] mask);
    @(posedge apb_clk);
    u_apb.expect_write(REG_IRQ_ENABLE, mask, "irq enable");
  endtask

  task automatic check_irq(bit expected, string what);
    apb_clocks(10);
    if (apb_irq !== expected)
      fail($sformatf("%s: apb_irq is %b, expected %b", what, apb_irq, expected));
  endtask

  function automatic sgl_wqe malformed_wqe(int lane, int kind);
    element_t elements[$];
    element_t element;
    bit [7:0] qp;
    qp = lane_qp(lane);
    for (int i = 0; i < 4; i++)
      elements.push_back(element_in(lane, 0, 32768, random_range(1, 400), 1));
    case (kind)
      0: return model.inline_wqe(qp, 3'(random_range(5, 7)), elements[0:0]);
      1: return model.inline_wqe(qp, 3'd1, elements[0:0], 0);
      2: return model.inline_wqe(qp, 3'd1, elements, random_range(5, 7));
      3: return model.inline_wqe(qp, 3'd2, elements, 4, random_range(1, 2));
      4: return model.inline_wqe(qp, 3'd2, elements[0:1], 2, 3);
      5, 9: begin
        int position;
        position = random_range(kind == 5 ? 0 : 1, 3);
        element = elements[position];
        element.len = 0;
        elements[position] = element;
        return model.inline_wqe(qp, 3'd0, elements);
      end
      6: return model.table_wqe(qp, 3'd2, model.allocate_table(1, 0), 0);
      7: return model.table_wqe(qp, 3'd2, model.allocate_table(1, 0), 1, 2);
      default: return model.table_wqe(qp, 3'(random_range(5, 7)), model.allocate_table(1, 0), 1);
    endcase
  endfunction

  task automatic test_faults();
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      make_region(lane, 0, 65536);
      model.unmap_page(region_va(lane, 0) + 9 * 4096);
    end
    enable_irq(32'h1);
    check_irq(0, "before faults");
    u_xlt.ready_pct = 70;
    u_xlt.ready_waits_for_valid = 1;

    for (int lane = 0; lane < NUM_LANES; lane++) begin
      element_t elements[$];
      element_t element;
      bit [7:0] qp;
      qp = lane_qp(lane);

      // key miss in mid-packet, and an element outside its region
      elements.push_back(element_in(lane, 0, 65536, 700, 1));
      element = element_in(lane, 0, 65536, 300, 1);
      element.key = 24'hbad000 + 24'(lane);
      elements.push_back(element);
      u_wqe.send(model.inline_wqe(qp, 3'd2, elements));
      elements.delete();
      elements.push_back(element_in(lane, 0, 65536, 1024, 1));
      element = element_in(lane, 0, 65536, 500, 1);
      element.va = region_va(lane, 0) + 65536 - 200;
      elements.push_back(element);
      u_wqe.send(model.inline_wqe(qp, 3'd1, elements));

      // translation fault on the second page of an element
      elements.delete();
      elements.push_back('{va: region_va(lane, 0) + 8 * 4096 + 1500, len: 3000, key: region_key(lane, 0)});
      u_wqe.send(model.inline_wqe(qp, 3'd4, elements));

      // a clean message between faults
      elements.delete();
      elements.push_back(element_in(lane, 0, 32768, 2000, 1));
      u_wqe.send(model.inline_wqe(qp, 3'd3, elements));
    end

    // malformed wqes
    begin
      element_t elements[$];
      element_t element;
      for (int i = 0; i < 4; i++)
        elements.push_back(element_in(i % NUM_LANES, 0, 32768, 300, 1));
      u_wqe.send(model.inline_wqe(lane_qp(0), 3'd5, elements[0:0]));
      u_wqe.send(model.inline_wqe(lane_qp(1 % NUM_LANES), 3'd7, elements[0:1]));
      u_wqe.send(model.inline_wqe(lane_qp(0), 3'd2, elements[0:0], 0));
      u_wqe.send(model.inline_wqe(lane_qp(0), 3'd2, elements, 5, 3));
      u_wqe.send(model.inline_wqe(lane_qp(0), 3'd2, elements, 4, 2));
      u_wqe.send(model.inline_wqe(lane_qp(0), 3'd2, elements[0:0], 1, 3));
      u_wqe.send(model.table_wqe(lane_qp(0), 3'd2, model.allocate_table(1, 0), 0));
      begin
        bit [127:0] entries[$];
        bit [63:0] address;
        entries.push_back(pack_element(elements[0]));
        entries.push_back(pack_element(elements[0]));
        entries.push_back(pack_pointer(model.allocate_table(1, 0), 16'd0, 1));
        address = model.allocate_table(3, 5);
        model.write_table(address, entries);
        u_wqe.send(model.table_wqe(lane_qp(0), 3'd0, address, 3));
        u_wqe.send(model.table_wqe(lane_qp(0), 3'd0, address, 2, 2));
      end

      // table wqes with a bad mtu code or a late wqe_last, behind a good one of the same lane
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        bit [127:0] entries[$];
        bit [63:0] address;
        entries.delete();
        entries.push_back(pack_element(element_in(lane, 0, 32768, 300, 1)));
        entries.push_back(pack_element(element_in(lane, 0, 32768, 500, 1)));
        address = model.allocate_table(2, 3);
        model.write_table(address, entries);
        u_wqe.send(model.table_wqe(lane_qp(lane), 3'd1, address, 2));
        u_wqe.send(model.table_wqe(lane_qp(lane), 3'(random_range(5, 7)), address, 2));
        u_wqe.send(model.table_wqe(lane_qp(lane), 3'd1, address, 2, 3));
      end
      element = elements[0];
      element.len = 0;
      u_wqe.send(model.inline_wqe(lane_qp(0), 3'd2, '{element}));
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      element_t elements[$];
      element_t element;
      for (int i = 0; i < 7; i++)
        elements.push_back(element_in(lane, 0, 32768, random_range(200, 600), 1));
      u_wqe.send(chained_wqe(lane_qp(lane), 3'd1, elements, 3, 1));
      elements.delete();
      for (int i = 0; i < 6; i++)
        elements.push_back(element_in(lane, 0, 32768, random_range(200, 600), 1));
      element = elements[4];
      element.len = 0;
      elements[4] = element;
      u_wqe.send(chained_wqe(lane_qp(lane), 3'd0, elements, 2));
    end
    drain();

    // a malformed wqe in every slot of every lane, each kind in turn
    for (int lane = 0; lane < NUM_LANES; lane++)
      for (int n = 0; n < LANE_SLOTS; n++)
        u_wqe.send(malformed_wqe(lane, (n + lane) % 10));
    drain();

    // host read errors
    model.read_error_pct = 15;
    for (int n = 0; n < 12; n++) begin
      element_t elements[$];
      int lane;
      lane = random_range(0, NUM_LANES - 1);
      for (int i = 0, count = random_range(1, 4); i < count; i++)
        elements.push_back(element_in(lane, 0, 32768, random_range(200, 2500), 1));
      u_wqe.send(model.inline_wqe(lane_qp(lane), 3'(random_range(0, 4)), elements));
    end
    drain();

    // read errors and key faults while payload credits run short, so that closing beats wait
    u_packet.drain_interval = 2;
    u_packet.starve_period = 80;
    model.read_error_pct = 20;
    for (int n = 0; n < 16 * NUM_LANES; n++) begin
      element_t elements[$];
      int lane;
      lane = n % NUM_LANES;
      for (int i = 0, count = random_range(1, 4); i < count; i++) begin
        element_t element;
        element = element_in(lane, 0, 32768, random_range(40, 700), 1);
        if (chance(8))
          element.va = region_va(lane, 0) + 65536 - random_range(1, 39);
        elements.push_back(element);
      end
      u_wqe.send(model.inline_wqe(lane_qp(lane), 3'(random_range(0, 2)), elements));
    end
    drain();
    u_packet.drain_interval = 1;
    u_packet.starve_period = 0;
    model.read_error_pct = 0;

    // failed table reads, each ending its wqe at the first entry that the read holds
    model.table_error_pct = 25;
    for (int n = 0; n < 6 * NUM_LANES; n++) begin
      element_t elements[$];
      int lane;
      int depth;
      lane = n % NUM_LANES;
      depth = random_range(1, 3);
      for (int i = 0, count = depth * random_range(2, 8); i < count; i++)
        elements.push_back(element_in(lane, 0, 32768, random_range(100, 700), 1));
      u_wqe.send(chained_wqe(lane_qp(lane), 3'(random_range(0, 4)), elements, depth));
    end
    drain();
    model.table_error_pct = 0;
    if (model.table_errors == 0)
      fail("no table read failed");
    note($sformatf("%0d table reads failed", model.table_errors));
    check_idle_ports("faults");
    check_counters("faults");

    // error interrupt and its clear
    check_irq(1, "after faulted wqes");
    @(posedge apb_clk);
    u_apb.expect_write(REG_IRQ_STATUS, 32'h1, "irq clear");
    check_irq(0, "after the irq was cleared");
    u_apb.expect_read(REG_IRQ_STATUS, 32'h0, 32'h1, "irq clear");

    // sign-off's bench takes twelve runs, so this run also holds the translation fault drop test
    test_xlate_fault_drop();
  endtask

  task automatic mixed_traffic(int wqes, int unsigned max_length);
    for (int n = 0; n < wqes; n++) begin
      element_t elements[$];
      int lane;
      lane = random_range(0, NUM_LANES - 1);
      if (chance(40)) begin
        int depth;
        depth = random_range(1, 3);
        for (int i = 0, count = depth * random_range(1, 3); i < count; i++)
          elements.push_back(element_in(lane, 0, 65536, random_range(1, max_length), 1));
        u_wqe.send(chained_wqe(lane_qp(lane), 3'(random_range(0, 4)), elements, depth));
      end else begin
        for (int i = 0, count = random_range(1, 4); i < count; i++)
          elements.push_back(element_in(lane, 0, 65536, random_range(1, max_length), 1));
        u_wqe.send(model.inline_wqe(lane_qp(lane), 3'(random_range(0, 4)), elements));
      end
    end
  endtask

  task automatic preference_traffic(int busy, int unsigned length);
    int unsigned stop;
    int unsigned next_fresh;
    int unsigned latency;
    latency = u_host.latency;
    u_packet.return_delay = 2;
    u_packet.drain_interval = 3;
    u_packet.starve_period = 0;
    u_host.latency = 20;
    stop = cycle + length;
    next_fresh = cycle;
    while (cycle < stop) begin
      if (model.lane_wqes[busy].size() < 4 && u_wqe.idle()) begin
        element_t elements[$];
        for (int i = 0, count = random_range(2, 4); i < count; i++)
          elements.push_back(element_in(busy, 0, 65536, random_range(256, 1024), 1));
        u_wqe.send(model.inline_wqe(lane_qp(busy), 3'(random_range(0, 2)), elements));
      end
      if (cycle >= next_fresh && NUM_LANES > 1) begin
        element_t elements[$];
        int lane;
        lane = (busy + random_range(1, NUM_LANES - 1)) % NUM_LANES;
        for (int i = 0, count = random_range(1, 2); i < count; i++)
          elements.push_back(element_in(lane, 0, 65536, random_range(64, 600), 1));
        u_wqe.send(model.inline_wqe(lane_qp(lane), 3'(random_range(0, 1)), elements));
        next_fresh = cycle + random_range(40, 180);
      end
      @(posedge clk);
    end
    drain(30000);
    u_packet.drain_interval = 1;
    u_host.latency = latency;
  endtask

  task automatic test_credits();
    for (int lane = 0; lane < NUM_LANES; lane++)
      make_region(lane, 0, 65536);
    u_packet.resize(3);
    u_packet.return_delay = 6;
    u_packet.drain_interval = 3;
    u_packet.starve_period = 150;
    u_host.ready_pct = 50;
    u_host.gap_pct = 30;
    u_xlt.ready_pct = 60;
    u_status.stall_pct = 50;
    u_wqe.gap_pct = 30;
    mixed_traffic(20, 1200);
    drain(30000);
    check_idle_ports("credits");
    check_counters("credits");

    // each lane in turn keeps a queue of messages on a slow payload bus while the others get
    // fresh ones, so that aged and fresh packets meet at packet boundaries
    u_host.ready_pct = 100;
    u_host.gap_pct = 0;
    u_xlt.ready_pct = 100;
    u_status.stall_pct = 0;
    u_wqe.gap_pct = 0;
    for (int busy = 0; busy < NUM_LANES; busy++)
      preference_traffic(busy, 3000);
    note($sformatf("grant preference: a preferred packet waited at %0d boundaries, %0d fresh packets granted",
                   u_packet.contested, u_packet.fresh_grants));
    check_idle_ports("grant preference");
    check_counters("grant preference");
  endtask

  task automatic test_latency();
    make_region(0, 0, 131072);
    // the full credit count that the engine can hold
    u_packet.resize(255);
    u_packet.return_delay = 1;
    model.latency_check = 1;
    // fresh pages, so that every page miss lands inside a message
    for (int n = 0; n < 8; n++) begin
      element_t elements[$];
      for (int i = 0, count = random_range(2, 4); i < count; i++)
        elements.push_back(element_in(0, 0, 131072, 64 * random_range(4, 40), 64));
      u_wqe.send(model.inline_wqe(8'(NUM_LANES * random_range(0, 3)), 3'(random_range(2, 4)), elements));
    end
    drain();
    $display("FIGURE cpl_to_pl_max_cycles %0d", model.latency_max);
    check_idle_ports("latency");
    check_counters("latency");
  endtask

  task automatic lone_lane_traffic(int lane, int wqes);
    for (int n = 0; n < wqes; n++) begin
      element_t elements[$];
      for (int i = 0, count = random_range(1, 4); i < count; i++)
        elements.push_back(element_in(lane, 0, 131072, random_range(i == 0 ? 200 : 1, 1500), 1));
      u_wqe.send(model.inline_wqe(lane_qp(lane), 3'(random_range(0, 4)), elements));
      clocks(random_range(0, 300));
    end
    drain();
  endtask

  // The last lane carries all traffic, so that every other lane, lane 0 included, stays idle and
  // must never hold its packets back. A host latency of 20 cycles keeps each packet far from its
  // own age when it becomes eligible.
  task automatic test_grant_latency();
    int lane;
    lane = NUM_LANES - 1;
    make_region(lane, 0, 131072);
    if (!$test$plusargs("host_latency="))
      set_host_latency(20);
    u_packet.eligible_check = 1;

    // messages apart and back to back, with page misses inside them
    lone_lane_traffic(lane, 32);

    // payload credits run short, so that first beats also wait for a credit
    u_packet.drain_interval = 3;
    u_packet.starve_period = 64;
    lone_lane_traffic(lane, 24);
    u_packet.drain_interval = 1;
    u_packet.starve_period = 0;

    $display("FIGURE eligible_to_pl_max_cycles %0d", u_packet.eligible_max);
    note($sformatf("%0d first beats timed from their packet's eligibility", u_packet.eligible_packets));
    if (u_packet.eligible_packets < 100)
      fail($sformatf("only %0d first beats timed", u_packet.eligible_packets));
    check_idle_ports("grant latency");
    check_counters("grant latency");
    u_packet.eligible_check = 0;

    if (NUM_LANES > 1) begin
      max_cycles = cycle + (READ_WINDOW > 32 ? 120000 : 40000);
      for (int other = 0; other < NUM_LANES; other++)
        make_region(other, 1, 131072);
      warm_up(1, 131072);
      grant_behind_full_window();
      grant_parked_gap();
    end
    if (NUM_LANES > 2)
      grant_behind_loaded_lanes();
    if (NUM_LANES > 1) begin
      grant_uneven_lanes();
      grant_handover_workload();
    end
    check_idle_ports("grant between lanes");
    check_counters("grant between lanes");
  endtask

  // Packet readiness by the port contract, counted in bus-idle cycles. A lane's next packet is
  // ready once every read that it needs is on req_, or the lane has a full window of reads at the
  // host, and the completion beats of its first payload beat, the previous packet's eop and a
  // payload credit are all at least the completion-to-payload bound old.
  localparam int unsigned PAYLOAD_BOUND = 8;
  bit grant_watch = 0;
  int unsigned grant_idle = 0;
  int unsigned lane_sops[NUM_LANES];
  // sops of each lane from this cycle on, while it is not 0
  int unsigned sops_past_from = 0;
  int unsigned lane_sops_past[NUM_LANES];
  int unsigned window_full_since[NUM_LANES];

  // A lane with reads to issue that has issued none for WINDOW_STALL cycles has a full window, by
  // its reads, its request-info entries or its allowance. Only the phase at four lanes takes this
  // wider reading, because a table fetch can stall a lane as long.
  localparam int unsigned WINDOW_STALL = 32;

  function automatic int unsigned window_full_from(int lane, sgl_wqe wqe, bit stalled);
    int unsigned last;
    if (window_full_since[lane] != 0 || !stalled)
      return window_full_since[lane];
    last = last_request(wqe);
    if (last != 0 && cycle >= last + WINDOW_STALL)
      return last + WINDOW_STALL;
    return 0;
  endfunction

  // With lane_only the bus terms (the previous eop and a payload credit) are left out, so that
  // due is when the first beat stands in the lane whoever holds the bus.
  function automatic bit first_beat_due(int lane, output int unsigned due, input bit stalled = 0,
                                        input bit lane_only = 0);
    sgl_wqe wqe;
    int unsigned stop;
    int unsigned last_read;
    bit all_read;
    due = 0;
    wqe = model.open_message(lane);
    if (wqe == null || wqe.in_packet || wqe.sent >= wqe.deliver || wqe.fault != CODE_OK)
      return 0;
    stop = wqe.sent + wqe.mtu < wqe.deliver ? wqe.sent + wqe.mtu : wqe.deliver;
    last_read = 0;
    all_read = 1;
    foreach (wqe.segments[i]) begin
      int unsigned offset;
      int unsigned length;
      int unsigned needed;
      offset = wqe.segments[i].offset;
      length = wqe.segments[i].len;
      if (offset + length <= wqe.sent || offset >= stop)
        continue;
      if (wqe.segment_requested[i] == 0)
        all_read = 0;
      else if (wqe.segment_requested[i] > last_read)
        last_read = wqe.segment_requested[i];
      if (offset >= wqe.sent + 64)
        continue;
      // bytes past the read's first beat need its later beats, and the last one bounds them
      needed = (offset + length < wqe.sent + 64 ? offset + length : wqe.sent + 64) - offset;
      if (needed > 64) begin
        if (wqe.segment_returned[i] == 0)
          return 0;
        if (wqe.segment_returned[i] > due)
          due = wqe.segment_returned[i];
      end else begin
        if (wqe.segment_started[i] == 0)
          return 0;
        if (wqe.segment_started[i] > due)
          due = wqe.segment_started[i];
      end
    end
    if (!all_read) begin
      last_read = window_full_from(lane, wqe, stalled);
      if (last_read == 0)
        return 0;
    end
    if (last_read > due)
      due = last_read;
    if (u_packet.last_eop > due && !lane_only)
      due = u_packet.last_eop;
    if (u_packet.credit_since > due && !lane_only)
      due = u_packet.credit_since;
    due += PAYLOAD_BOUND;
    return 1;
  endfunction

  // Sampled on the falling edge, where the bench's models have taken the rising edge's beats,
  // credits and completions, and pl_ shows the beat of the current cycle.
  always @(negedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (u_host.outstanding[lane] < READ_WINDOW)
        window_full_since[lane] = 0;
      else if (window_full_since[lane] == 0)
        window_full_since[lane] = cycle;
    if (grant_watch && rst_n === 1'b1 && pl_valid !== 1'b1 && u_packet.open_lane < 0 && u_packet.available != 0)
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        int unsigned due;
        if (first_beat_due(lane, due) && cycle > due) begin
          grant_idle++;
          break;
        end
      end
  end

  always @(posedge clk)
    if (grant_watch && pl_valid === 1'b1 && pl_sop === 1'b1) begin
      lane_sops[pl_wqe[23:16] % NUM_LANES]++;
      if (sops_past_from != 0 && cycle >= sops_past_from)
        lane_sops_past[pl_wqe[23:16] % NUM_LANES]++;
    end

  task automatic wait_until(int unsigned when);
    while (cycle < when)
      @(posedge clk);
  endtask

  task automatic park_grant(int lane);
    u_wqe.send(model.inline_wqe(lane_qp(lane), 3'd4, '{element_in(lane, 1, 65536, 256, 64)}));
    drain();
  endtask

  // A table-fed message whose elements each straddle a page end, so that every element gives two
  // reads and the lane's window fills before its first read returns. Release sizes take 64 B
  // elements; the derivative's window of 512 needs elements of 4 B to fill in about 1,000 cycles.
  function automatic sgl_wqe window_filler(int lane);
    bit [127:0] entries[$];
    bit [63:0] address;
    int unsigned length;
    int unsigned count;
    length = READ_WINDOW <= 32 ? 64 : 4;
    count = READ_WINDOW <= 32 ? 64 : READ_WINDOW / 2 + 64;
    for (int i = 0; i < count; i++)
      entries.push_back(pack_element('{va: region_va(lane, 1) + (i % 31 + 1) * 4096 - length / 2, len: length,
                                       key: region_key(lane, 1)}));
    // the table's alignment sets the walker's first reads, so it is the same for every call
    address = model.allocate_table(count, 0);
    model.write_table(address, entries);
    return model.table_wqe(lane_qp(lane), 3'd4, address, 16'(count));
  endfunction

  function automatic sgl_wqe packet_of_four(int lane);
    element_t elements[$];
    for (int i = 0; i < 4; i++)
      elements.push_back('{va: region_va(lane, 1) + 20 * 4096 + i * 1024, len: 1024, key: region_key(lane, 1)});
    return model.inline_wqe(lane_qp(lane), 3'd4, elements);
  endfunction

  function automatic int unsigned last_request(sgl_wqe wqe);
    int unsigned last;
    last = 0;
    foreach (wqe.segment_requested[i])
      if (wqe.segment_requested[i] > last)
        last = wqe.segment_requested[i];
    return last;
  endfunction

  // Lane 0 parked with a complete 4 KB packet while lane 1 has a full window and its first beat
  // is still a host latency away. Each message is first run alone to time it. Lane 0's last read
  // is then placed just after a copy of the packet count, so that its packet ages as late as it
  // can, and lane 1's window fills just before lane 0's first beat is due.
  task automatic grant_behind_full_window();
    sgl_wqe filler;
    sgl_wqe packet;
    int unsigned sent;
    int unsigned filler_issue;
    int unsigned filler_fill;
    int unsigned packet_issue;
    int unsigned packet_span;
    int unsigned packet_ready;
    int unsigned first_read;
    int unsigned copy_cycle;
    int unsigned filler_read;
    int unsigned bound;
    // at 1 us (1,475 cycles), the derivative's host, its window of 512 fills before the first read returns
    set_host_latency(READ_WINDOW <= 32 ? 100 : 1475);
    // Table reads return after 20 cycles, because the walker's two table beats in flight would
    // otherwise hold lane 1 below its segmenter's rate and its window would fill late.
    u_host.table_latency = 20;

    // each message alone
    filler = window_filler(1);
    sent = cycle;
    u_wqe.send(filler);
    while (filler.segment_requested[0] == 0)
      @(posedge clk);
    filler_issue = filler.segment_requested[0] - sent;
    while (u_host.outstanding[1] < READ_WINDOW)
      @(posedge clk);
    filler_fill = cycle - filler.segment_requested[0];
    drain(40000);
    park_grant(0);
    packet = packet_of_four(0);
    sent = cycle;
    u_wqe.send(packet);
    while (packet.segment_requested[0] == 0)
      @(posedge clk);
    first_read = packet.segment_requested[0];
    packet_issue = first_read - sent;
    while (packet.sop_cycle == 0)
      @(posedge clk);
    // the first beat stands in the lane's output register for the cycle before pl_
    packet_ready = packet.sop_cycle - 1 - first_read;
    drain(40000);
    packet_span = last_request(packet) - first_read;
    note($sformatf({"alone: lane 1's filler reads %0d cycles after its send and fills its window %0d ",
                    "cycles after its first read; lane 0's packet reads %0d cycles after its send over %0d ",
                    "cycles, first beat on pl_ %0d cycles after its first read"}, filler_issue, filler_fill,
                   packet_issue, packet_span, packet_ready + 1));

    // both, timed against the copies
    park_grant(0);
    filler = window_filler(1);
    packet = packet_of_four(0);
    copy_cycle = next_copy(cycle + 1);
    wait_until(copy_cycle);
    // The copy misses a read on req_ 2 or more cycles after it. A last read 3 cycles after leaves
    // a cycle either way, and lane 0's packet ages 4P cycles after the copy.
    first_read = copy_cycle + 3 - packet_span;
    while (first_read < cycle + filler_issue + 8 + packet_issue)
      first_read += copy_period;
    filler_read = first_read + packet_ready - filler_fill - 3;
    grant_idle = 0;
    grant_watch = 1;
    fork
      begin
        wait_until(filler_read - filler_issue);
        u_wqe.send(filler);
      end
      begin
        wait_until(first_read - packet_issue);
        u_wqe.send(packet);
      end
    join
    while (filler.eom_cycle == 0 || packet.eom_cycle == 0)
      @(posedge clk);
    grant_watch = 0;
    note($sformatf({"lane 0's reads at cycles %0d to %0d (copy at %0d, period %0d), lane 1's first read at %0d; ",
                    "lane 0's packet on pl_ at %0d, lane 1's at %0d"}, packet.segment_requested[0],
                   last_request(packet), copy_cycle, copy_period, filler.segment_requested[0], packet.sop_cycle,
                   filler.sop_cycle));
    bound = 2;
    $display("FIGURE grant_idle_cycles %0d", grant_idle);
    if (grant_idle > bound)
      fail($sformatf("bus idle for %0d cycles with a first beat due and a payload credit held, the bound is %0d",
                     grant_idle, bound));
    drain(40000);
    u_host.table_latency = 0;
  endtask

  // Lane 0 parked with a packet that is not aged, and lane 1's packet of one 4 KB read placed just
  // before a copy, so that it ages at the earliest point, before its first beat is ready. Lane 0's
  // first beat is timed to be ready as lane 1's packet ages.
  task automatic grant_parked_gap();
    sgl_wqe single;
    sgl_wqe packet;
    int unsigned sent;
    int unsigned single_issue;
    int unsigned packet_issue;
    int unsigned packet_ready;
    int unsigned single_read;
    int unsigned first_read;
    int unsigned period;
    int unsigned bound;
    set_host_latency(100);
    u_host.table_latency = 20;
    period = copy_period;

    // each message alone
    park_grant(0);
    single = model.inline_wqe(lane_qp(1), 3'd4, '{'{va: region_va(1, 1) + 24 * 4096, len: 4096,
                                                    key: region_key(1, 1)}});
    sent = cycle;
    u_wqe.send(single);
    while (single.segment_requested[0] == 0)
      @(posedge clk);
    single_issue = single.segment_requested[0] - sent;
    drain();
    park_grant(0);
    packet = packet_of_four(0);
    sent = cycle;
    u_wqe.send(packet);
    while (packet.segment_requested[0] == 0)
      @(posedge clk);
    first_read = packet.segment_requested[0];
    packet_issue = first_read - sent;
    while (packet.sop_cycle == 0)
      @(posedge clk);
    packet_ready = packet.sop_cycle - 1 - first_read;
    drain();

    // both
    park_grant(0);
    single = model.inline_wqe(lane_qp(1), 3'd4, '{'{va: region_va(1, 1) + 24 * 4096, len: 4096,
                                                    key: region_key(1, 1)}});
    packet = packet_of_four(0);
    single_read = next_copy(cycle + 1);
    wait_until(single_read);
    // The copy still takes a read on req_ a cycle after it, so one in its own cycle leaves a cycle
    // either way and ages 3P cycles later. Lane 0's first beat is due 2 cycles after that.
    while (single_read + 3 * period + 2 < cycle + packet_ready + packet_issue + 8)
      single_read += period;
    first_read = single_read + 3 * period + 2 - packet_ready;
    grant_idle = 0;
    grant_watch = 1;
    fork
      begin
        wait_until(single_read - single_issue);
        u_wqe.send(single);
      end
      begin
        wait_until(first_read - packet_issue);
        u_wqe.send(packet);
      end
    join
    while (single.eom_cycle == 0 || packet.eom_cycle == 0)
      @(posedge clk);
    grant_watch = 0;
    note($sformatf({"lane 1's read at %0d, aged from about %0d, first beat on pl_ at %0d; lane 0's reads ",
                    "from %0d to %0d, first beat on pl_ at %0d"}, single.segment_requested[0],
                   next_copy(single.segment_requested[0] - 1) + 3 * period + 1, single.sop_cycle,
                   packet.segment_requested[0], last_request(packet), packet.sop_cycle));
    // The aged lane's first beat reaches pl_ at most 8 cycles after its completion beat, L + 9
    // cycles after its read on req_, and its packet ages 3P cycles after that read at the earliest.
    bound = u_host.latency + 9 > 3 * period + 2 ? u_host.latency + 9 - 3 * period : 2;
    $display("FIGURE grant_parked_gap_cycles %0d", grant_idle);
    note($sformatf("parked lane held for %0d cycles, bound %0d at a host latency of %0d and a copy period of %0d",
                   grant_idle, bound, u_host.latency, period));
    if (grant_idle > bound)
      fail($sformatf("parked lane 0 held for %0d cycles behind lane 1's aged packet, the bound is %0d", grant_idle,
                     bound));
    drain();
    u_host.table_latency = 0;
  endtask

  // a lane's next packet is aged by a full window while it has reads to issue and its window is
  // full, or by its age 4P cycles after its last read
  function automatic bit aged_at_ports(int lane, bit stalled = 1);
    sgl_wqe wqe;
    int unsigned last_read;
    bit prompt;
    bit ready;
    bit ends;
    wqe = model.open_message(lane);
    if (wqe == null)
      return 0;
    if (!model.packet_timing(wqe, wqe.sent, cycle, last_read, prompt, ready, ends))
      return window_full_from(lane, wqe, stalled) != 0;
    return cycle >= last_read + 4 * copy_period;
  endfunction

  // Four lanes: lanes 1 to 3 hold many reads and aged packets of 4 KB, and lane 0's window is full
  // inside a packet of short elements. Payload credits are held until every lane waits at a
  // boundary, with lane 1 inside a packet. Lane 0, ready from the release, must then be granted
  // after at most one packet of each other lane that starts past the wait bound.
  task automatic grant_behind_loaded_lanes();
    sgl_wqe filler;
    sgl_wqe leader;
    int unsigned start;
    int unsigned released;
    int unsigned ahead;
    int unsigned most;
    int unsigned due;
    bit waiting;
    set_host_latency(100);
    u_host.table_latency = 20;
    u_packet.hold_credits = 1;

    for (int lane = 1; lane < NUM_LANES; lane++) begin
      for (int n = 0; n < 2; n++) begin
        element_t elements[$];
        for (int i = 0; i < 24; i++)
          elements.push_back('{va: region_va(lane, 1) + (n * 24 + i) * 512, len: 512, key: region_key(lane, 1)});
        filler = chained_wqe(lane_qp(lane), 3'd4, elements, 1);
        u_wqe.send(filler);
        if (lane == 1 && n == 0)
          leader = filler;
      end
      if (lane == 1) begin
        start = cycle;
        while (!leader.in_packet && cycle - start < 4000)
          @(posedge clk);
      end
    end
    filler = window_filler(0);
    u_wqe.send(filler);

    // the credits held run out inside lane 1's packet, so pl_ is open on lane 1 while the others wait
    start = cycle;
    do begin
      @(negedge clk);
      waiting = u_packet.open_lane == 1 && u_packet.available == 0;
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (lane != 1)
          waiting &= aged_at_ports(lane) && first_beat_due(lane, due, 1) && cycle > due;
    end while (!waiting && cycle - start < 8000);
    if (!waiting)
      fail("the lanes never all waited at a boundary with aged packets");
    for (int lane = 0; lane < NUM_LANES; lane++)
      note($sformatf("lane %0d waits with %0d reads at the host", lane, u_host.outstanding[lane]));

    foreach (lane_sops[lane]) begin
      lane_sops[lane] = 0;
      lane_sops_past[lane] = 0;
    end
    @(posedge clk);
    grant_watch = 1;
    released = cycle;
    sops_past_from = released + WAIT_BOUND + WAIT_MARGIN;
    u_packet.hold_credits = 0;
    while (filler.sop_cycle == 0)
      @(posedge clk);
    grant_watch = 0;
    sops_past_from = 0;
    ahead = 0;
    most = 0;
    for (int lane = 1; lane < NUM_LANES; lane++) begin
      ahead += lane_sops[lane];
      if (lane_sops[lane] > most)
        most = lane_sops[lane];
    end
    $display("FIGURE grant_r1_wait_cycles %0d", filler.sop_cycle - released);
    $display("FIGURE grant_r1_packets_ahead %0d", ahead);
    note($sformatf("lane 0's full window waited behind %0d packets of one other lane at most, %0d in all", most,
                   ahead));
    most = 0;
    for (int lane = 1; lane < NUM_LANES; lane++)
      if (lane_sops_past[lane] > most)
        most = lane_sops_past[lane];
    if (most > 1)
      fail($sformatf("lane 0's full window waited behind %0d packets of one other lane that started past %0d cycles",
                     most, WAIT_BOUND));
    drain(40000);
    u_host.table_latency = 0;
  endtask

  // Waits and handovers of aged, ready packets, by aged_at_ports and first_beat_due without the
  // bus terms. A lane's readiness only starts a count once both hold, which by the port contract
  // is at least a cycle after the arbiter sees the same: a packet ages by 4P - 1 cycles after its
  // last read on req_ (the segmenter counts it 2 cycles before req_ and registers the age), and a
  // first beat due under the completion-to-payload bound stands in the output register 3 cycles
  // before its due cycle, since 2 of the 8 are grant cycles.
  localparam int unsigned WAIT_BOUND = NUM_LANES > 2 ? 480 : 96;
  // The waited count is registered and the eop edge that hands over is a cycle later, so a sop up
  // to 2 cycles after the bound was chosen before it. Two more cycles allow a registered
  // preference.
  localparam int unsigned WAIT_MARGIN = 4;
  // The arbiter chooses at the edge that takes the eop beat, from the cycle before pl_ shows it,
  // and the first-beat hold is a registered copy of the first beat, which takes one more. A lane
  // ready at the ports 3 cycles before the eop is then ready inside for at least 4, so the arbiter
  // has 2 cycles to spare.
  localparam int unsigned HANDOVER_MARGIN = 3;
  // the arbiter's count trails the builder's by a credit in its pin register and the beat shown
  localparam int unsigned HANDOVER_CREDITS = 3;

  bit arbiter_watch = 0;
  int unsigned ready_since[NUM_LANES];
  int unsigned packets_after_bound[NUM_LANES][NUM_LANES];
  bit handover_owed = 0;
  bit handover_unsure = 0;
  int handover_from = 0;
  int handover_to = 0;
  int unsigned handover_ready = 0;
  bit bus_idle_before = 0;
  int unsigned credits_before = 0;
  int unsigned handover_bubbles = 0;
  int unsigned unsure_bubbles = 0;
  int unsigned unsure_cycles = 0;
  int unsigned idle_after_bound = 0;
  int unsigned waits_timed = 0;
  int unsigned waits_dropped = 0;
  int unsigned wait_longest = 0;
  int unsigned lane_wait_longest[NUM_LANES];
  int unsigned wait_longest_sop = 0;
  int wait_longest_lane = 0;
  int unsigned most_after_bound = 0;
  int unsigned waits_over_bound = 0;
  string first_bubble = "";
  string first_unsure = "";
  string first_over_bound = "";
  string first_idle = "";

  function automatic void arbiter_watch_start();
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      ready_since[lane] = 0;
      lane_wait_longest[lane] = 0;
      for (int other = 0; other < NUM_LANES; other++)
        packets_after_bound[lane][other] = 0;
    end
    handover_owed = 0;
    handover_unsure = 0;
    bus_idle_before = 0;
    handover_bubbles = 0;
    unsure_bubbles = 0;
    unsure_cycles = 0;
    idle_after_bound = 0;
    waits_timed = 0;
    waits_dropped = 0;
    wait_longest = 0;
    wait_longest_sop = 0;
    most_after_bound = 0;
    waits_over_bound = 0;
    first_bubble = "";
    first_unsure = "";
    first_over_bound = "";
    first_idle = "";
    arbiter_watch = 1;
  endfunction

  // 1 while the lane's next packet is aged and its first beat stands in the lane, 2 while the
  // ports cannot tell, 0 otherwise
  function automatic int lane_readiness(int lane);
    sgl_wqe wqe;
    int unsigned due;
    int unsigned stop;
    int unsigned last_read;
    bit prompt;
    bit ready;
    bit ends;
    wqe = model.open_message(lane);
    if (wqe == null || wqe.in_packet || wqe.sent >= wqe.deliver)
      return 0;
    if (wqe.fault != CODE_OK)
      return 2;
    if (!aged_at_ports(lane, 0) || !first_beat_due(lane, due, 0, 1) || cycle < due)
      return 0;
    // copies taken under an earlier period
    if (model.packet_timing(wqe, wqe.sent, cycle, last_read, prompt, ready, ends) && last_read < u_packet.age_settled)
      return 2;
    // the lane holds back an eom beat while it holds two statuses, which sts_ shows only later
    stop = wqe.sent + wqe.mtu < wqe.deliver ? wqe.sent + wqe.mtu : wqe.deliver;
    if (stop == wqe.deliver && stop - wqe.sent <= 64 && model.lane_status[lane].size() >= 2)
      return 2;
    return 1;
  endfunction

  // sampled on the falling edge, as the idle count above
  always @(negedge clk) begin
    if (arbiter_watch && rst_n === 1'b1) begin
      bit beat;
      int shown;
      int readiness[NUM_LANES];
      beat = pl_valid === 1'b1;
      shown = pl_wqe[23:16] % NUM_LANES;

      // the cycle after an eop
      if (handover_owed && !beat) begin
        handover_bubbles++;
        if (first_bubble == "")
          first_bubble = $sformatf("lane %0d's eop at %0d and no beat at %0d, lane %0d aged and ready from %0d",
                                   handover_from, cycle - 1, cycle, handover_to, handover_ready);
      end else if (handover_unsure && !beat) begin
        unsure_bubbles++;
        if (first_unsure == "")
          first_unsure = $sformatf("no beat at %0d after lane %0d's eop, beside lane %0d, which the ports cannot judge",
                                   cycle, handover_from, handover_to);
      end
      handover_owed = 0;
      handover_unsure = 0;

      // a sop closes the lane's wait and counts against the other waits past the bound
      if (beat && pl_sop === 1'b1) begin
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          if (lane == shown || ready_since[lane] == 0 || cycle < ready_since[lane] + WAIT_BOUND + WAIT_MARGIN)
            continue;
          packets_after_bound[lane][shown]++;
          if (packets_after_bound[lane][shown] > most_after_bound)
            most_after_bound = packets_after_bound[lane][shown];
          if (packets_after_bound[lane][shown] == 2) begin
            waits_over_bound++;
            if (first_over_bound == "")
              first_over_bound = $sformatf("lane %0d ready from %0d, lane %0d's second sop past the bound at %0d", lane,
                                           ready_since[lane], shown, cycle);
          end
        end
        if (ready_since[shown] != 0) begin
          waits_timed++;
          if (cycle - ready_since[shown] > lane_wait_longest[shown])
            lane_wait_longest[shown] = cycle - ready_since[shown];
          if (cycle - ready_since[shown] > wait_longest) begin
            wait_longest = cycle - ready_since[shown];
            wait_longest_lane = shown;
            wait_longest_sop = cycle;
          end
        end
        ready_since[shown] = 0;
        for (int other = 0; other < NUM_LANES; other++)
          packets_after_bound[shown][other] = 0;
      end

      // readiness, except for the lane whose sop is shown, which the builder takes at the next edge
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        readiness[lane] = beat && pl_sop === 1'b1 && lane == shown ? 0 : lane_readiness(lane);
        if (readiness[lane] == 2)
          unsure_cycles++;
        if (readiness[lane] == 1) begin
          if (ready_since[lane] == 0)
            ready_since[lane] = cycle;
        end else if (ready_since[lane] != 0 && !(beat && pl_sop === 1'b1 && lane == shown)) begin
          waits_dropped++;
          ready_since[lane] = 0;
          for (int other = 0; other < NUM_LANES; other++)
            packets_after_bound[lane][other] = 0;
        end
      end

      // an eop with another lane ready long enough and credits to spare owes a beat next cycle
      if (beat && pl_eop === 1'b1 && u_packet.available >= HANDOVER_CREDITS)
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          if (lane == shown)
            continue;
          if (readiness[lane] == 1 && ready_since[lane] + HANDOVER_MARGIN <= cycle && !handover_owed) begin
            handover_owed = 1;
            handover_from = shown;
            handover_to = lane;
            handover_ready = ready_since[lane];
          end
          if (readiness[lane] == 2 && !handover_unsure && !handover_owed) begin
            handover_unsure = 1;
            handover_from = shown;
            handover_to = lane;
          end
        end

      // two idle cycles at a boundary beside a packet past the bound
      if (!beat && bus_idle_before && u_packet.open_lane < 0 && credits_before >= HANDOVER_CREDITS)
        for (int lane = 0; lane < NUM_LANES; lane++)
          if (ready_since[lane] != 0 && cycle >= ready_since[lane] + WAIT_BOUND + WAIT_MARGIN + 1) begin
            idle_after_bound++;
            if (first_idle == "")
              first_idle = $sformatf("bus idle at %0d and %0d with lane %0d's packet aged and ready from %0d",
                                     cycle - 1, cycle, lane, ready_since[lane]);
            break;
          end
      bus_idle_before = !beat;
      credits_before = u_packet.available;
    end
  end

  function automatic void arbiter_watch_stop();
    string longest;
    arbiter_watch = 0;
    if (first_bubble != "")
      note($sformatf("first handover bubble: %s", first_bubble));
    if (first_unsure != "")
      note($sformatf("first bubble the ports cannot judge: %s", first_unsure));
    if (first_over_bound != "")
      note($sformatf("first wait past the bound: %s", first_over_bound));
    if (first_idle != "")
      note($sformatf("first idle bus past the bound: %s", first_idle));
    note($sformatf("%0d waits timed, %0d ended without a sop; longest %0d cycles, lane %0d's sop at %0d",
                   waits_timed, waits_dropped, wait_longest, wait_longest_lane, wait_longest_sop));
    note($sformatf("%0d cycles with a lane that the ports cannot judge", unsure_cycles));
    longest = "";
    for (int lane = 0; lane < NUM_LANES; lane++)
      longest = {longest, $sformatf(" %0d", lane_wait_longest[lane])};
    note($sformatf("longest wait of each lane from lane 0:%s; most packets of one lane past the bound %0d",
                   longest, most_after_bound));
  endfunction

  // Lane 0 takes WQEs of four 256 B elements at MTU 256 B in turn with 4 KB WQEs (two pages at MTU
  // 4 KB) of the other lanes, one lane after another. Lane 0's short reads keep it loaded and the
  // lanes fill their WQE slots, so a loaded or full lane keeps the grant at its packet ends while
  // another lane's aged packet waits.
  task automatic grant_uneven_lanes();
    int unsigned stop;
    int large_lane;
    bit short_turn;
    set_host_latency(100);
    wait_until(u_packet.age_settled);
    max_cycles = cycle + 60000;
    // beats inside a packet are held to the completion-to-payload bound, which the packet counts
    // leave open
    model.latency_check = 1;
    model.latency_max = 0;
    arbiter_watch_start();
    stop = cycle + 12000;
    short_turn = 1;
    large_lane = 1;
    while (cycle < stop) begin
      if (u_wqe.queue.size() < 2) begin
        element_t elements[$];
        if (short_turn) begin
          for (int i = 0; i < 4; i++)
            elements.push_back(element_in(0, 1, 131072, 256, 256));
          u_wqe.send(model.inline_wqe(lane_qp(0), 3'd0, elements));
        end else begin
          for (int i = 0; i < 2; i++)
            elements.push_back(element_in(large_lane, 1, 131072, 4096, 4096));
          u_wqe.send(model.inline_wqe(lane_qp(large_lane), 3'd4, elements));
          large_lane = large_lane % (NUM_LANES - 1) + 1;
        end
        short_turn = !short_turn;
      end
      @(posedge clk);
    end
    drain(40000);
    arbiter_watch_stop();
    model.latency_check = 0;
    note($sformatf("completion beat to payload beat at most %0d cycles", model.latency_max));
    $display("FIGURE grant_wait_max_cycles %0d", wait_longest);
    $display("FIGURE grant_wait_packets_past_bound %0d", most_after_bound);
    $display("FIGURE grant_handover_bubbles %0d", handover_bubbles);
    if (handover_bubbles != 0)
      fail($sformatf("%0d handover bubbles beside an aged, ready packet of another lane", handover_bubbles));
    if (waits_over_bound != 0)
      fail($sformatf("%0d waits of aged, ready packets saw two packets of one lane start past %0d cycles",
                     waits_over_bound, WAIT_BOUND));
    if (idle_after_bound != 0)
      fail($sformatf("bus idle at a boundary for %0d cycles beside a packet past the %0d-cycle bound",
                     idle_after_bound, WAIT_BOUND));
    if (unsure_cycles != 0 || unsure_bubbles != 0)
      fail($sformatf("the ports could not judge a lane in %0d cycles, %0d of them at a handover", unsure_cycles,
                     unsure_bubbles));
  endtask

  // the workload's traffic at MTU 256 B, where most handovers meet a lane with a packet ready
  task automatic grant_handover_workload();
    int unsigned stop;
    set_host_latency(100);
    wait_until(u_packet.age_settled);
    max_cycles = cycle + 60000;
    arbiter_watch_start();
    stop = cycle + 12000;
    while (cycle < stop) begin
      if (u_wqe.queue.size() < 2) begin
        element_t elements[$];
        int lane;
        lane = uneven_lane();
        for (int i = 0, count = random_range(1, 4); i < count; i++)
          elements.push_back(element_in(lane, 1, 131072, 64 * random_range(4, 64), 64));
        u_wqe.send(model.inline_wqe(lane_qp(lane), 3'd0, elements));
      end
      @(posedge clk);
    end
    drain(40000);
    arbiter_watch_stop();
    $display("FIGURE grant_workload_handover_bubbles %0d", handover_bubbles);
    if (handover_bubbles != 0)
      fail($sformatf("workload at MTU 256 B: %0d handover bubbles beside an aged, ready packet of another lane",
                     handover_bubbles));
    if (unsure_bubbles != 0)
      fail($sformatf("workload at MTU 256 B: %0d bubbles beside a lane that the ports cannot judge",
                     unsure_bubbles));
  endtask

  task automatic test_allowance();
    int unsigned peak;
    int unsigned first_beats;
    for (int lane = 0; lane < NUM_LANES; lane++)
      make_region(lane, 0, 65536);
    warm_up(0, 65536);

    // a slow host, so that every lane spends its read-data allowance, and traffic enough to fill it
    set_host_latency(400);
    for (int n = 0; n < 6 * NUM_LANES * LANE_ALLOWANCE / 256; n++) begin
      element_t elements[$];
      int lane;
      lane = n % NUM_LANES;
      for (int i = 0, count = random_range(2, 4); i < count; i++)
        elements.push_back(element_in(lane, 0, 65536, random_range(2048, 4096), 1));
      u_wqe.send(model.inline_wqe(lane_qp(lane), 3'd4, elements));
    end

    // payload rate from the first beat until a lane runs out of messages
    first_beats = u_packet.beats;
    wait (u_packet.beats > first_beats);
    u_packet.window = 1;
    forever begin
      bit lane_empty;
      lane_empty = 0;
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (model.lane_wqes[lane].size() == 0)
          lane_empty = 1;
      if (lane_empty && u_wqe.idle())
        break;
      @(posedge clk);
    end
    u_packet.window = 0;
    $display("FIGURE payload_gbps_latency400 %0.2f",
             u_packet.window_bytes * 8.0 / (u_packet.window_cycles * period_ns));
    note($sformatf("host latency %0d: %0d payload bytes in %0d cycles", u_host.latency, u_packet.window_bytes,
                   u_packet.window_cycles));
    drain();
    peak = 0;
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (u_host.peak_beats[lane] > peak)
        peak = u_host.peak_beats[lane];
    note($sformatf("most read data outstanding for one lane: %0d beats", peak));
    if (peak < LANE_ALLOWANCE - 64)
      fail($sformatf("no lane came near its allowance (%0d beats at most)", peak));
    check_idle_ports("allowance");
    check_counters("allowance");
  endtask

  task automatic test_core_reset();
    int unsigned lane_reads;
    int unsigned held_beats;
    bit [31:0] data;
    bit error;
    for (int lane = 0; lane < NUM_LANES; lane++)
      make_region(lane, 0, 65536);
    @(posedge apb_clk);
    u_apb.expect_write(REG_IRQ_ENABLE, 32'h3, "before core reset");
    mixed_traffic(24, 2000);

    // payload credits held so that beats collect inside the engine
    wait (u_packet.beats > 20);
    u_packet.hold_credits = 1;
    clocks(120);
    lane_reads = 0;
    for (int lane = 0; lane < NUM_LANES; lane++)
      lane_reads += u_host.reads[lane].items.size();
    held_beats = u_host.beats_sent - u_packet.beats;
    if (lane_reads == 0 || held_beats == 0)
      fail($sformatf("core reset test missed its state: %0d lane reads outstanding, %0d beats inside",
                     lane_reads, held_beats));
    note($sformatf("core reset with %0d lane reads outstanding and about %0d beats inside", lane_reads,
                   held_beats));

    // an apb access waiting on the core when the reset comes
    @(posedge apb_clk);
    fork
      begin
        u_apb.write(REG_IRQ_ENABLE, 32'h1, error);
        if (!error)
          note("write to IRQ_ENABLE completed before the reset reached it");
      end
      begin
        apb_clocks(2);
        core_reset_pulse(64);
      end
      begin
        wait (cpl_flush === 1'b1);
        mixed_traffic(16, 2000);
      end
    join
    u_packet.hold_credits = 0;

    // every port in the first cycle after the reset
    @(posedge apb_clk);
    u_apb.read(REG_CTRL, data, error);
    if (error ? data != 0 : data != 1)
      fail($sformatf("CTRL read just after the core reset: pslverr %b data %08h", error, data));
    wait (cpl_flush === 1'b0);
    clocks(20);
    if (u_wqe.first_take_cycle < flush_fall_cycle || u_wqe.first_take_cycle - flush_fall_cycle > 8)
      fail($sformatf("first wqe beat after the core reset taken in cycle %0d, flush fell in cycle %0d",
                     u_wqe.first_take_cycle, flush_fall_cycle));
    else
      note($sformatf("first wqe beat taken %0d cycles after the flush fell",
                     u_wqe.first_take_cycle - flush_fall_cycle));
    wait_core_ready();
    u_apb.expect_read(REG_IRQ_ENABLE, 32'h0, '1, "after core reset");
    u_apb.expect_read(REG_CTRL, 32'h1, '1, "after core reset");
    drain(30000);
    check_idle_ports("core reset");
    check_counters("core reset");

    // accesses that start while the core is held in reset
    @(posedge clk);
    rst_n <= 0;
    begin
      int unsigned tries;
      tries = 0;
      do begin
        @(posedge apb_clk);
        u_apb.read(REG_APB_STATUS, data, error);
        tries++;
      end while (data[0] !== 1'b1 && tries < 20);
      if (data[0] !== 1'b1)
        fail("APB_STATUS does not show the core in reset");
    end
    u_apb.read(REG_CTRL, data, error);
    if (!error || data != 0)
      fail($sformatf("CTRL read with the core in reset: pslverr %b data %08h", error, data));
    u_apb.read(REG_GRANT_AGE, data, error);
    if (AGE_REGISTER && (!error || data != 0))
      fail($sformatf("GRANT_AGE read with the core in reset: pslverr %b data %08h", error, data));
    u_apb.write(REG_IRQ_ENABLE, 32'h1, error);
    if (!error)
      fail("IRQ_ENABLE write with the core in reset ends without apb_pslverr");
    @(posedge clk);
    rst_n <= 1;
    wait_core_ready();
    u_apb.expect_read(REG_IRQ_ENABLE, 32'h0, '1, "write made during the core reset");
    mixed_traffic(6, 1000);
    drain();
    check_idle_ports("long core reset");
    check_counters("long core reset");

    for (int sent = 1; sent <= 2; sent++)
      reset_inside_wqe(sent);
    reset_with_page_miss();

    // the packet age starts afresh after a core reset
    for (int busy = 0; busy < NUM_LANES; busy++)
      preference_traffic(busy, 2000);
    check_idle_ports("grant preference after reset");
    check_counters("grant preference after reset");
  endtask

  // a core reset after some beats of a three-beat wqe
  task automatic reset_inside_wqe(int sent);
    element_t elements[$];
    sgl_wqe partial;
    sgl_wqe next;
    int lane;
    int unsigned waited;
    lane = random_range(0, NUM_LANES - 1);
    for (int i = 0; i < 4; i++)
      elements.push_back(element_in(lane, 0, 65536, random_range(64, 1500), 1));
    partial = model.inline_wqe(lane_qp(lane), 3'd2, elements);
    elements.delete();
    for (int i = 0; i < 4; i++)
      elements.push_back(element_in(lane, 0, 65536, random_range(64, 1500), 1));
    next = model.inline_wqe(lane_qp(lane), 3'd1, elements);

    u_wqe.stop_beat = sent;
    u_wqe.send(partial);
    waited = 0;
    while (!(u_wqe.active && u_wqe.current == partial && u_wqe.beat == sent) && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    clocks(8);
    fork
      core_reset_pulse(64);
      begin
        wait (cpl_flush === 1'b1);
        u_wqe.send(next);
      end
    join
    wait (cpl_flush === 1'b0);
    if (u_wqe.dropped_wqe != partial || u_wqe.dropped_beats != sent)
      fail($sformatf("core reset did not meet %s with %0d of its 3 beats taken", partial.name(), sent));
    if (!model.dropped.exists(partial.tag()))
      fail($sformatf("%s was not in the engine when the core reset came", partial.name()));
    drain();
    if (next.sent != next.deliver || next.deliver == 0 || next.eom_cycle == 0)
      fail($sformatf("%s after the reset: %0d of %0d bytes sent", next.name(), next.sent, next.deliver));
    check_idle_ports("reset inside a wqe");
    check_counters("reset inside a wqe");
  endtask

  // a core reset while the agent holds a lane's page fill
  task automatic reset_with_page_miss();
    bit [63:0] base;
    bit [63:0] first_page;
    bit [63:0] second_page;
    bit [23:0] key;
    int lane;
    int unsigned waited;
    int unsigned dropped;
    int unsigned misses;
    lane = random_range(0, NUM_LANES - 1);
    base = 64'h0000_0040_0000_0000 + 64'(lane) * 64'h0100_0000;
    key = 24'h7e0000 + 24'(lane);
    // both pages fall on one page cache entry
    first_page = base + 5 * 4096;
    second_page = first_page + 256 * 4096;
    model.add_key(key, base, 40'h20_0000);
    model.map_pages(first_page, 4096);
    model.map_pages(second_page, 4096);

    u_xlt.page_delay = 3000;
    u_wqe.send(model.inline_wqe(lane_qp(lane), 3'd4, '{'{va: first_page + 100, len: 900, key: key}}));
    waited = 0;
    while (!u_xlt.holds_fill(lane, 1) && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    clocks(8);
    if (!u_xlt.holds_fill(lane, 1))
      fail($sformatf("lane %0d has no page miss outstanding before the core reset", lane));
    dropped = u_xlt.dropped_page_fills[lane];
    core_reset_pulse(64);
    wait (cpl_flush === 1'b0);
    if (u_xlt.dropped_page_fills[lane] != dropped + 1)
      fail($sformatf("the core reset did not meet lane %0d's page miss", lane));
    u_xlt.page_delay = 0;

    misses = u_xlt.page_misses[lane];
    u_wqe.send(model.inline_wqe(lane_qp(lane), 3'd4, '{'{va: second_page + 200, len: 1500, key: key}}));
    drain();
    if (u_xlt.page_misses[lane] != misses + 1 || u_xlt.last_page_miss[lane] != second_page)
      fail($sformatf("lane %0d after the reset: %0d page misses, last %h, expected one for %h", lane,
                     u_xlt.page_misses[lane] - misses, u_xlt.last_page_miss[lane], second_page));
    check_idle_ports("reset with a page miss");
    check_counters("reset with a page miss");
  endtask

  task automatic test_apb_reset();
    bit [31:0] data;
    bit error;
    for (int lane = 0; lane < NUM_LANES; lane++)
      make_region(lane, 0, 65536);
    enable_irq(32'h1);
    begin
      element_t element;
      element = element_in(0, 0, 65536, 100, 1);
      element.key = 24'hbad0aa;
      u_wqe.send(model.inline_wqe(lane_qp(0), 3'd4, '{element}));
    end
    drain();
    check_irq(1, "after a faulted wqe");
    mixed_traffic(24, 2000);
    wait (u_packet.beats > 40);

    // apb reset alone during a write to a core register
    @(posedge apb_clk);
    fork
      u_apb.write(REG_IRQ_ENABLE, 32'h3, error);
      begin
        apb_clocks(1);
        apb_rst_n <= 0;
        apb_clocks(8);
        apb_rst_n <= 1;
      end
    join
    if (!u_apb.aborted)
      note("the write ended before the apb reset");

    // access in the first apb cycle after the reset
    u_apb.expect_read(REG_ID, ID_VALUE, '1, "first access after apb reset");
    u_apb.read(REG_IRQ_ENABLE, data, error);
    if (error || !(data == 32'h1 || data == 32'h3))
      fail($sformatf("IRQ_ENABLE after apb reset: pslverr %b data %08h", error, data));
    u_apb.expect_write(REG_IRQ_ENABLE, 32'h1, "after apb reset");
    apb_clocks(20);
    u_apb.expect_read(REG_IRQ_ENABLE, 32'h1, '1, "write not performed twice");
    check_irq(1, "irq after apb reset");
    expect_grant_age(AGE_REGISTER ? age_period(u_host.latency) : 0, "after apb reset");
    if (u_packet.beats == 0 || model.pending() == 0)
      note("traffic ended before the apb reset was over");
    drain(30000);
    check_idle_ports("apb reset");
    check_counters("apb reset");
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit error;
    int unsigned span;
    int unsigned write_errors;
    int unsigned read_errors;
    for (int lane = 0; lane < NUM_LANES; lane++)
      make_region(lane, 0, 65536);
    mixed_traffic(10, 1500);
    wait (u_packet.beats > 20);

    // both resets together, each at its minimum
    @(posedge apb_clk);
    rst_n <= 0;
    apb_rst_n <= 0;
    fork
      begin
        clocks(64);
        rst_n <= 1;
      end
      begin
        apb_clocks(8);
        apb_rst_n <= 1;
      end
    join
    u_apb.expect_read(REG_ID, ID_VALUE, '1, "first access after both resets");
    wait_core_ready();
    expect_reset_values("after both resets");
    expect_grant_age(AGE_REGISTER ? 32'h20 : 32'h0, "after both resets");
    program_age();
    drain(30000);
    check_idle_ports("both resets");

    // core reset swept, one core cycle at a time, over a write and a read that cross to the core
    @(posedge apb_clk);
    span = cycle;
    u_apb.expect_write(REG_IRQ_ENABLE, 32'h0, "transfer length");
    span = cycle - span;
    note($sformatf("a core register write takes %0d core cycles", span));
    max_cycles = cycle + (span + 8) * 1200 + 20000;
    write_errors = 0;
    read_errors = 0;
    for (int offset = 0; offset <= span + 4; offset++) begin
      @(posedge apb_clk);
      fork
        begin
          u_apb.write(REG_IRQ_ENABLE, 32'h3, error);
          write_errors += error;
        end
        begin
          clocks(offset);
          core_reset_pulse(64);
        end
      join
      wait_core_ready();
      u_apb.expect_read(REG_IRQ_ENABLE, 32'h0, '1, $sformatf("write with core reset %0d cycles in", offset));

      @(posedge apb_clk);
      fork
        begin
          u_apb.read(REG_CTRL, data, error);
          read_errors += error;
          if (error ? data != 0 : data != 1)
            fail($sformatf("CTRL read with core reset %0d cycles in: pslverr %b data %08h", offset, error,
                           data));
        end
        begin
          clocks(offset);
          core_reset_pulse(64);
        end
      join
      wait_core_ready();
    end
    note($sformatf("of %0d swept writes %0d and of as many reads %0d ended with apb_pslverr", span + 5,
                   write_errors, read_errors));
    mixed_traffic(6, 800);
    drain();
    check_idle_ports("resets");
    check_counters("resets");
  endtask

  task automatic test_order_invalidate();
    bit [31:0] data;
    bit error;
    int tries;
    int unsigned key_misses[4];
    int unsigned page_misses[4];
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      make_region(lane, 0, 32768);
      make_region(lane, 1, 16384);
      make_region(lane, 2, 32768);
    end
    enable_irq(32'h2);
    u_xlt.ready_pct = 50;

    // one lane's slots fill while its first element waits on a slow key fill
    begin
      int lane;
      int unsigned start;
      int unsigned last;
      int unsigned taken;
      lane = NUM_LANES - 1;
      model.add_key(24'h7d0000, region_va(lane, 0), 32768);
      u_xlt.lane_delay[lane] = 1500;
      start = u_wqe.wqes_taken;
      for (int n = 0; n < LANE_SLOTS + 8; n++)
        u_wqe.send(model.inline_wqe(lane_qp(lane), 3'd2, '{'{va: region_va(lane, 0) + n * 64, len: 64,
                                                             key: 24'h7d0000}}));
      do begin
        last = u_wqe.wqes_taken;
        clocks(100);
      end while (u_wqe.wqes_taken != last);
      taken = u_wqe.wqes_taken - start;
      note($sformatf("lane %0d took %0d wqes while its first element waited", lane, taken));
      if (taken < LANE_SLOTS || taken > LANE_SLOTS + 4)
        fail($sformatf("lane %0d took %0d wqes with its elements stalled, it has %0d slots", lane, taken,
                       LANE_SLOTS));
      if (u_wqe.idle())
        fail("no wqe waited for a free slot");
      u_xlt.lane_delay[lane] = 0;
      drain();
    end

    // a second pass over a warm set must hit in every lane
    make_cache_set();
    cache_pass();
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      key_misses[lane] = u_xlt.key_misses[lane];
      page_misses[lane] = u_xlt.page_misses[lane];
    end
    note($sformatf("first pass over the warm set: lane 0 missed %0d keys and %0d pages", key_misses[0],
                   page_misses[0]));
    cache_pass();
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (u_xlt.key_misses[lane] != key_misses[lane] || u_xlt.page_misses[lane] != page_misses[lane])
        fail($sformatf("lane %0d missed %0d keys and %0d pages of a warm set", lane,
                       u_xlt.key_misses[lane] - key_misses[lane], u_xlt.page_misses[lane] - page_misses[lane]));

    // region 1 cached in every lane
    for (int lane = 0; lane < NUM_LANES; lane++)
      for (int n = 0; n < 2; n++) begin
        element_t elements[$];
        for (int i = 0; i < 4; i++)
          elements.push_back('{va: region_va(lane, 1) + (n * 4 + i) * 2048 + 100, len: 600,
                               key: region_key(lane, 1)});
        u_wqe.send(model.inline_wqe(lane_qp(lane), 3'd3, elements));
      end
    drain();

    // lane 1 stalls on slow misses while one queue pair of lane 0 streams
    u_xlt.lane_delay[1 % NUM_LANES] = 200;
    for (int n = 0; n < 10; n++) begin
      element_t elements[$];
      if (n < 5) begin
        elements.push_back(element_in(1 % NUM_LANES, 2, 32768, random_range(300, 2000), 1));
        u_wqe.send(model.inline_wqe(8'(1 % NUM_LANES + NUM_LANES), 3'd2, elements));
        elements.delete();
      end
      for (int i = 0, count = random_range(1, 3); i < count; i++)
        elements.push_back(element_in(0, 0, 32768, random_range(300, 2000), 1));
      u_wqe.send(model.inline_wqe(8'(0), 3'(random_range(1, 4)), elements));
    end

    // intake disabled for a while
    wait (u_wqe.wqes_taken > 4);
    @(posedge apb_clk);
    u_apb.expect_write(REG_CTRL, 32'h0, "intake disable");
    u_wqe.blocked = 1;
    for (int n = 0; n < 4; n++) begin
      element_t elements[$];
      elements.push_back(element_in(0, 0, 32768, random_range(300, 2000), 1));
      u_wqe.send(model.inline_wqe(8'(0), 3'd4, elements));
    end
    clocks(300);
    if (u_wqe.queue.size() == 0 && !u_wqe.active)
      fail("no wqe was waiting while the intake was disabled");
    u_wqe.blocked = 0;
    @(posedge apb_clk);
    u_apb.expect_write(REG_CTRL, 32'h1, "intake enable");

    // new translations for region 1, then an invalidation during traffic
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      model.map_pages(region_va(lane, 1), 8192);
      model.add_key(region_key(lane, 1), region_va(lane, 1), 12000);
    end
    @(posedge apb_clk);
    u_apb.expect_write(REG_INVALIDATE, 32'h3, "invalidate");
    tries = 0;
    do begin
      @(posedge apb_clk);
      u_apb.read(REG_INVALIDATE, data, error);
      tries++;
    end while (!error && data[31] && tries < 400);
    if (error || data[31])
      fail($sformatf("invalidation still busy after %0d reads (pslverr %b)", tries, error));
    u_apb.expect_read(REG_IRQ_STATUS, 32'h2, 32'h2, "invalidation done");
    check_irq(1, "invalidation done");

    // region 1 again, with remapped pages and a shorter key
    for (int lane = 0; lane < NUM_LANES; lane++)
      for (int n = 0; n < 2; n++) begin
        element_t elements[$];
        for (int i = 0; i < 4; i++)
          elements.push_back('{va: region_va(lane, 1) + (n * 4 + i) * 2048 + 100, len: 600,
                               key: region_key(lane, 1)});
        u_wqe.send(model.inline_wqe(lane_qp(lane), 3'd3, elements));
      end
    drain(30000);
    u_xlt.lane_delay[1 % NUM_LANES] = 0;

    // the warm set misses again after the invalidation
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      key_misses[lane] = u_xlt.key_misses[lane];
      page_misses[lane] = u_xlt.page_misses[lane];
    end
    cache_pass();
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (u_xlt.key_misses[lane] - key_misses[lane] < CACHE_KEYS ||
          u_xlt.page_misses[lane] - page_misses[lane] < CACHE_PAGES)
        fail($sformatf("lane %0d missed only %0d keys and %0d pages after the invalidation", lane,
                       u_xlt.key_misses[lane] - key_misses[lane], u_xlt.page_misses[lane] - page_misses[lane]));
    @(posedge apb_clk);
    u_apb.expect_write(REG_IRQ_STATUS, 32'h2, "irq clear");
    check_irq(0, "after the irq was cleared");
    check_idle_ports("order");
    check_counters("order");
  endtask

  // runs at a host read latency of 1 us

  localparam int unsigned HOST_1US = 1475;

  // Traffic of the workload run (kind 0), the same on one queue pair (kind 1), or WQEs of four
  // 256 B elements (kind 2), fed so that the driver never runs dry, and its payload rate over a
  // steady window
  task automatic rate_at_host(string figure, int kind);
    int unsigned first;
    int unsigned window;
    real gbps;
    bit [7:0] one_qp;
    bit done;
    window = kind == 1 ? 5000 : RATE_WINDOW;
    one_qp = lane_qp(NUM_LANES - 1);
    first = u_packet.beats;
    done = 0;

    // One queue pair runs on the last lane with each first beat timed from its packet's
    // eligibility, so that another lane that counts as aged while idle holds it back and shows.
    u_packet.eligible_check = kind == 1;
    fork
      while (!done) begin
        if (u_wqe.queue.size() < 8) begin
          element_t elements[$];
          int lane;
          lane = kind == 1 ? NUM_LANES - 1 : uneven_lane();
          for (int i = 0, count = kind == 2 ? 4 : random_range(1, 4); i < count; i++)
            elements.push_back(element_in(lane, 0, 65536, kind == 2 ? 256 : 64 * random_range(4, 64), 64));
          u_wqe.send(model.inline_wqe(kind == 1 ? one_qp : lane_qp(lane), 3'd4, elements));
        end
        @(posedge clk);
      end
      begin
        wait (u_packet.beats > first);
        clocks(kind == 1 ? 500 : RATE_LEAD_IN);
        u_packet.window_bytes = 0;
        u_packet.window_cycles = 0;
        u_packet.window = 1;
        clocks(window);
        u_packet.window = 0;
        done = 1;
      end
    join
    u_packet.eligible_check = 0;
    gbps = u_packet.window_bytes * 8.0 / (u_packet.window_cycles * period_ns);
    $display("FIGURE %s %0.2f", figure, gbps);
    note($sformatf("%s: %0d payload bytes in %0d cycles, host latency %0d", figure, u_packet.window_bytes,
                   u_packet.window_cycles, u_host.latency));
    if (gbps < 755.0)
      fail($sformatf("%s: payload rate %0.2f Gb/s, below the specified 755", figure, gbps));
    drain(40000);
    check_idle_ports(figure);
    check_counters(figure);
  endtask

  task automatic test_workload_1us();
    max_cycles = cycle + 150000;
    set_host_latency(HOST_1US);
    for (int lane = 0; lane < NUM_LANES; lane++)
      make_region(lane, 0, 65536);
    warm_up(0, 65536);
    rate_at_host("payload_gbps_1us", 0);
    rate_at_host("payload_gbps_1us_one_qp", 1);
    rate_at_host("payload_gbps_1us_short", 2);
  endtask

  // A page miss in the middle of lane 0's 4 KB packet while lane 1 keeps its window full on a
  // slow payload bus, so that lane 1 always has an aged packet. The agent's fill takes one host
  // latency, as a page walk in host memory would.
  task automatic test_miss_1us();
    bit [63:0] page;
    sgl_wqe packet;
    int unsigned misses;
    int unsigned first;
    int unsigned bound;
    bit done;
    max_cycles = cycle + 80000;
    set_host_latency(HOST_1US);
    for (int lane = 0; lane < NUM_LANES; lane++)
      make_region(lane, 0, 131072);
    warm_up(0, 131072);

    // key and first page of region 1 cached in lane 0, its second page not
    make_region(0, 1, 16384);
    page = region_va(0, 1) + 4096;
    u_wqe.send(model.inline_wqe(lane_qp(0), 3'd4, '{'{va: page + 1024, len: 256, key: region_key(0, 1)}}));
    drain();

    u_packet.return_delay = 2;
    u_packet.drain_interval = 2;
    done = 0;
    first = u_packet.beats;
    fork
      // lane 1's messages are fed as slots allow, so that no WQE waits in front of lane 0's
      while (!done) begin
        if (u_wqe.idle() && model.lane_wqes[1].size() < LANE_SLOTS - 2) begin
          element_t elements[$];
          for (int i = 0; i < 4; i++)
            elements.push_back(element_in(1, 0, 131072, 64 * random_range(32, 64), 64));
          u_wqe.send(model.inline_wqe(lane_qp(1), 3'd4, elements));
        end
        @(posedge clk);
      end
      begin
        while (u_packet.beats == first || u_host.outstanding_beats[1] < LANE_ALLOWANCE - 128)
          @(posedge clk);
        clocks(500);
        u_xlt.page_delay = HOST_1US;
        misses = u_xlt.page_misses[0];
        packet = model.inline_wqe(lane_qp(0), 3'd4, '{'{va: page + 2048, len: 4096, key: region_key(0, 1)}});
        u_wqe.send(packet);
        while (!packet.in_packet)
          @(posedge clk);
        if (model.open_message(1) == null || u_host.reads[1].items.size() == 0)
          fail("lane 1 had no message waiting when lane 0's packet was granted");
        while (packet.eom_cycle == 0)
          @(posedge clk);
        done = 1;
      end
    join
    u_xlt.page_delay = 0;
    drain(40000);
    u_packet.drain_interval = 1;

    if (u_xlt.page_misses[0] != misses + 1 || packet.segments.size() != 2)
      fail($sformatf("lane 0 missed %0d pages on a packet of %0d reads, expected one miss between two reads",
                     u_xlt.page_misses[0] - misses, packet.segments.size()));
    else if (packet.segment_requested[1] < packet.segment_requested[0] + HOST_1US)
      fail($sformatf("the read after the miss followed the first after only %0d cycles",
                     packet.segment_requested[1] - packet.segment_requested[0]));
    else
      note($sformatf("reads at cycles %0d and %0d, packet on pl_ from cycle %0d to %0d", packet.segment_requested[0],
                     packet.segment_requested[1], packet.sop_cycle, packet.eom_cycle));

    // The miss delays the last beats by a fill time and a host latency, but while lane 1 is aged the packet
    // waits to age (3P + 1 >= L + 20), when every beat is at the host: 8 cycles to pl_ and 8 for credits.
    bound = 16;
    $display("FIGURE miss_stall_cycles %0d", packet.longest_gap);
    if (packet.longest_gap > bound)
      fail($sformatf("%s held the bus for %0d cycles without a beat, the bound is %0d", packet.name(),
                     packet.longest_gap, bound));
    check_idle_ports("miss");
    check_counters("miss");
  endtask

  task automatic test_window_1us();
    sgl_wqe packet;
    max_cycles = cycle + 100000;
    set_host_latency(HOST_1US);
    for (int lane = 0; lane < NUM_LANES; lane++)
      make_region(lane, 0, 131072);
    warm_up(0, 131072);

    // Full by its count: one 4 KB packet of 1,024 reads of 4 B. Table reads return after 100
    // cycles, because a walker keeps only 16 elements ahead and would feed the lane 16 a latency.
    // The host sees the reads whose beats wait in the lane's landing FIFO as returned.
    u_host.table_latency = 100;
    begin
      element_t elements[$];
      for (int i = 0; i < 1024; i++)
        elements.push_back(element_in(0, 0, 131072, 4, 4));
      packet = chained_wqe(lane_qp(0), 3'd4, elements, 1);
    end
    u_wqe.send(packet);
    drain(40000);
    note($sformatf("%s: %0d reads, at most %0d outstanding, longest wait between beats %0d cycles", packet.name(),
                   packet.segments.size(), u_host.peak_reads[0], packet.longest_gap));
    if (packet.segments.size() != 1024 || u_host.peak_reads[0] < READ_WINDOW - 2 * LANE_CREDITS)
      fail($sformatf("%s: %0d reads with at most %0d outstanding, its window of %0d was not filled", packet.name(),
                     packet.segments.size(), u_host.peak_reads[0], READ_WINDOW));

    // The same packet fills its window while lane 1 holds the bus inside a 4 KB packet, stopped
    // there by the payload credits. Only the full window makes lane 0's packet ready, and it must
    // stay ready, so lane 0 is granted as soon as lane 1's packet ends.
    begin
      sgl_wqe blocker;
      int unsigned taken;
      int unsigned quiet;
      int unsigned start;
      u_packet.hold_credits = 1;
      blocker = model.inline_wqe(lane_qp(1), 3'd4, '{element_in(1, 0, 131072, 4096, 4096)});
      u_wqe.send(blocker);
      while (!blocker.in_packet || u_packet.available != 0)
        @(posedge clk);

      begin
        element_t elements[$];
        for (int i = 0; i < 1024; i++)
          elements.push_back(element_in(0, 0, 131072, 4, 4));
        packet = chained_wqe(lane_qp(0), 3'd4, elements, 1);
      end
      taken = model.requests_taken[0];
      u_wqe.send(packet);
      wait (model.requests_taken[0] != taken);

      // the window is full once no read has been issued for a few table latencies
      quiet = 0;
      start = cycle;
      while (quiet < 400 && cycle - start < 8 * READ_WINDOW + 2000) begin
        @(posedge clk);
        if (model.requests_taken[0] != taken) begin
          taken = model.requests_taken[0];
          quiet = 0;
        end else
          quiet++;
      end
      if (u_host.outstanding[0] < READ_WINDOW - 2 * LANE_CREDITS || model.request_wqe[0].size() == 0 ||
          packet.in_packet || blocker.eom_cycle != 0)
        fail($sformatf({"%s behind a held bus: %0d reads at the host, %0d still to issue, packet open %b, ",
                        "lane 1's packet ended %b"}, packet.name(), u_host.outstanding[0],
                       model.request_wqe[0].size(), packet.in_packet, blocker.eom_cycle != 0));

      u_packet.hold_credits = 0;
      start = cycle;
      while (blocker.eom_cycle == 0 && cycle - start < 2000)
        @(posedge clk);
      while (!packet.in_packet && cycle - blocker.eom_cycle <= 16)
        @(posedge clk);
      if (blocker.eom_cycle == 0)
        fail($sformatf("%s: lane 1's packet did not end within 2000 cycles of the credits' return", blocker.name()));
      else if (!packet.in_packet)
        fail($sformatf("%s, its window full, was not granted within 16 cycles of the end of lane 1's packet",
                       packet.name()));
      else
        note($sformatf("%s, its window full, granted %0d cycles after lane 1's packet ended", packet.name(),
                       packet.sop_cycle - blocker.eom_cycle));
      drain(40000);
    end
    u_host.table_latency = 0;

    // full by its allowance: 4 KB reads on every lane
    for (int d = 0; d < 5; d++) begin
      u_host.peak_beats[d] = 0;
      u_host.peak_reads[d] = 0;
    end
    for (int n = 0; n < 2 * LANE_ALLOWANCE / 256; n++)
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        element_t elements[$];
        for (int i = 0; i < 4; i++)
          elements.push_back(element_in(lane, 0, 131072, 4096, 4096));
        u_wqe.send(model.inline_wqe(lane_qp(lane), 3'd4, elements));
      end
    drain(60000);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      note($sformatf("lane %0d on 4 KB reads: at most %0d beats and %0d reads outstanding", lane,
                     u_host.peak_beats[lane], u_host.peak_reads[lane]));
      if (u_host.peak_beats[lane] < LANE_ALLOWANCE - 64)
        fail($sformatf("lane %0d kept at most %0d beats outstanding on 4 KB reads, its allowance is %0d", lane,
                       u_host.peak_beats[lane], LANE_ALLOWANCE));
    end
    check_idle_ports("window");
    check_counters("window");
  endtask

  // WQEs offered after a core reset, and the cycles after its release in which they are taken and
  // their closing beats and statuses leave. While the watch is on, no other beat or status may
  // leave in the quiet period.
  localparam int RESET_WQES = 2;
  sgl_wqe reset_wqes[RESET_WQES];
  bit [2:0] reset_codes[RESET_WQES];
  int unsigned reset_take_cycles[RESET_WQES];
  int unsigned reset_beat_cycles[RESET_WQES];
  int unsigned reset_status_cycles[RESET_WQES];
  bit reset_watch = 0;
  bit reset_seen = 0;
  int unsigned release_cycle = 0;
  int unsigned quiet_end_cycle = 0;

  function automatic int reset_wqe_index(bit [23:0] tag);
    for (int i = 0; i < RESET_WQES; i++)
      if (reset_wqes[i] != null && reset_wqes[i].tag() == tag)
        return i;
    return -1;
  endfunction

  function automatic void clear_reset_wqes();
    for (int i = 0; i < RESET_WQES; i++) begin
      reset_wqes[i] = null;
      reset_take_cycles[i] = 0;
      reset_beat_cycles[i] = 0;
      reset_status_cycles[i] = 0;
    end
  endfunction

  always @(posedge clk) begin
    if (reset_watch) begin
      int index;
      int unsigned after_release;
      bit quiet;
      if (rst_n === 1'b0) begin
        reset_seen = 1;
        release_cycle = 0;
        quiet_end_cycle = 0;
      end else if (reset_seen) begin
        if (release_cycle == 0)
          release_cycle = cycle;
        if (quiet_end_cycle == 0 && cpl_flush === 1'b0)
          quiet_end_cycle = cycle;
      end
      after_release = cycle - release_cycle + 1;
      quiet = release_cycle != 0 && quiet_end_cycle == 0;

      if (wqe_valid === 1'b1 && wqe_ready === 1'b1)
        for (int i = 0; i < RESET_WQES; i++)
          if (reset_wqes[i] != null && reset_take_cycles[i] == 0 && wqe_data == reset_wqes[i].beats[0])
            reset_take_cycles[i] = after_release;

      if (pl_valid === 1'b1) begin
        index = reset_wqe_index(pl_wqe);
        if (index < 0 && quiet)
          fail($sformatf("payload beat of qp %0d wqe %04h in the quiet period, %0d cycles after the core reset",
                         pl_wqe[23:16], pl_wqe[15:0], after_release));
        if (index >= 0) begin
          if (pl_bytes !== 7'd0 || {pl_sop, pl_eop, pl_eom, pl_err} !== 4'b1111 || reset_beat_cycles[index] != 0)
            fail($sformatf("%s: beat of %0d bytes, sop %b eop %b eom %b err %b, not one zero-byte closing beat",
                           reset_wqes[index].name(), pl_bytes, pl_sop, pl_eop, pl_eom, pl_err));
          reset_beat_cycles[index] = after_release;
        end
      end

      if (sts_valid === 1'b1 && sts_ready === 1'b1) begin
        index = reset_wqe_index({sts_qp, sts_wqe});
        if (index < 0 && quiet)
          fail($sformatf("status of qp %0d wqe %04h in the quiet period, %0d cycles after the core reset",
                         sts_qp, sts_wqe, after_release));
        if (index >= 0) begin
          if (sts_code !== reset_codes[index] || sts_bytes !== 32'd0)
            fail($sformatf("%s: status code %0d with %0d bytes, expected code %0d with 0 bytes",
                           reset_wqes[index].name(), sts_code, sts_bytes, reset_codes[index]));
          reset_status_cycles[index] = after_release;
        end
      end
    end
  end

  // a core reset of minimum length with hundreds of reads outstanding, a second inside the quiet
  // period, traffic across both, and wqes without reads in each quiet period
  task automatic test_core_reset_1us();
    int unsigned lane_reads;
    int unsigned quiet_end;
    sgl_wqe leading;
    bit [31:0] data;
    bit error;
    max_cycles = cycle + 80000;
    set_host_latency(HOST_1US);
    for (int lane = 0; lane < NUM_LANES; lane++)
      make_region(lane, 0, 65536);
    warm_up(0, 65536);

    // 256 B reads, one element every 4 cycles a lane
    for (int n = 0; n < 96 * NUM_LANES; n++) begin
      element_t elements[$];
      for (int i = 0; i < 4; i++)
        elements.push_back(element_in(n % NUM_LANES, 0, 65536, 256, 64));
      u_wqe.send(model.inline_wqe(lane_qp(n % NUM_LANES), 3'd4, elements));
    end
    begin
      int unsigned start;
      int unsigned first;
      start = cycle;
      first = u_packet.beats;
      do begin
        @(posedge clk);
        lane_reads = 0;
        for (int lane = 0; lane < NUM_LANES; lane++)
          lane_reads += u_host.outstanding[lane];
      end while (!(u_packet.beats > first + 100 && lane_reads >= 400 && u_wqe.idle()) &&
                 cycle - start < 3 * HOST_1US);
      if (lane_reads < 400 || u_packet.beats <= first + 100 || !u_wqe.idle())
        fail($sformatf("%0d lane reads outstanding, %0d payload beats sent and %0d wqes queued at the core reset",
                       lane_reads, u_packet.beats - first, u_wqe.queue.size()));
      note($sformatf("core reset with %0d lane reads outstanding and %0d payload beats sent", lane_reads,
                     u_packet.beats - first));
    end

    // the first wqes after the reset, each alone on its lane: an element count of 5 to 7, and a bad key
    clear_reset_wqes();
    reset_wqes[0] = malformed_wqe(0, 2);
    reset_codes[0] = CODE_MALFORMED;
    begin
      element_t element;
      element = element_in(1, 0, 65536, 300, 1);
      element.key = 24'hbad001;
      reset_wqes[1] = model.inline_wqe(lane_qp(1), 3'd2, '{element});
      reset_codes[1] = CODE_KEY;
    end
    reset_watch = 1;
    fork
      core_reset_pulse(64);
      begin
        wait (pl_flush === 1'b1);
        u_wqe.send(reset_wqes[0]);
        u_wqe.send(reset_wqes[1]);
      end
    join

    // first cycle after the reset, then the quiet period
    @(posedge apb_clk);
    u_apb.read(REG_CTRL, data, error);
    if (error ? data != 0 : data != 1)
      fail($sformatf("CTRL read just after the core reset: pslverr %b data %08h", error, data));
    wait_core_ready();
    expect_grant_age(32'h20, "after a core reset");
    program_age();
    if (cpl_flush !== 1'b1)
      fail("the quiet period ended before APB reached the core registers");
    wait (pl_flush === 1'b0);
    clocks(20);
    if (u_wqe.first_take_cycle < flush_fall_cycle || u_wqe.first_take_cycle - flush_fall_cycle > 8)
      fail($sformatf("first wqe beat after the core reset taken in cycle %0d, pl_flush fell in cycle %0d",
                     u_wqe.first_take_cycle, flush_fall_cycle));

    // Neither wqe issues a read, so the quiet period holds back neither its closing beat nor its status.
    wait ((reset_status_cycles[0] != 0 && reset_status_cycles[1] != 0) || cpl_flush === 1'b0);
    for (int i = 0; i < RESET_WQES; i++) begin
      note($sformatf("%s, code %0d: taken %0d, closing beat %0d and status %0d cycles after the core reset",
                     reset_wqes[i].name(), reset_codes[i], reset_take_cycles[i], reset_beat_cycles[i],
                     reset_status_cycles[i]));
      if (reset_beat_cycles[i] == 0 || reset_status_cycles[i] == 0)
        fail($sformatf("%s, code %0d, issued no read, and its closing beat or status waited for the quiet period",
                       reset_wqes[i].name(), reset_codes[i]));
    end
    $display("FIGURE reset_malformed_status_cycles %0d", reset_status_cycles[0]);

    // traffic that the second reset cuts before any of it can leave
    mixed_traffic(12, 2000);

    // A second reset in the quiet period starts it again. Lane 0 then takes a packet of one read
    // and a malformed wqe, which waits for that packet's data and so for the end of the quiet
    // period. The read is held, but its packet ages at the reset's period of 32 cycles before
    // GRANT_AGE is written, so a malformed wqe on lane 1 after the write waits until it is aged
    // itself.
    clocks(800);
    clear_reset_wqes();
    leading = model.inline_wqe(lane_qp(0), 3'd4, '{element_in(0, 0, 65536, 256, 64)});
    reset_wqes[0] = malformed_wqe(0, 2);
    reset_codes[0] = CODE_MALFORMED;
    reset_wqes[1] = malformed_wqe(1, 2);
    reset_codes[1] = CODE_MALFORMED;
    fork
      core_reset_pulse(64);
      begin
        wait (pl_flush === 1'b1);
        u_wqe.send(leading);
        u_wqe.send(reset_wqes[0]);
      end
    join
    clocks(250);
    wait_core_ready();
    program_age();
    clocks(100);
    u_wqe.send(reset_wqes[1]);
    wait (cpl_flush === 1'b0);
    @(posedge clk);
    $display("FIGURE reset_quiet_cycles %0d", quiet_cycles);
    if (u_wqe.first_take_cycle < flush_fall_cycle || u_wqe.first_take_cycle - flush_fall_cycle > 8)
      fail($sformatf("first wqe beat after the second core reset taken in cycle %0d, pl_flush fell in cycle %0d",
                     u_wqe.first_take_cycle, flush_fall_cycle));
    note($sformatf("%0d reads were in host memory when cpl_flush rose, %0d came back while it was high",
                   u_host.stale_at_flush, u_host.stale_dropped));
    if (u_host.stale_at_flush < 300)
      fail($sformatf("only %0d reads were in host memory at the core reset", u_host.stale_at_flush));
    drain(60000);
    reset_watch = 0;
    quiet_end = quiet_end_cycle - release_cycle + 1;
    for (int i = 0; i < RESET_WQES; i++)
      note($sformatf("%s, code %0d: taken %0d, closing beat %0d and status %0d cycles after the core reset",
                     reset_wqes[i].name(), reset_codes[i], reset_take_cycles[i], reset_beat_cycles[i],
                     reset_status_cycles[i]));
    if (reset_beat_cycles[0] <= quiet_end || reset_status_cycles[0] <= quiet_end)
      fail($sformatf("%s behind %s left in the quiet period, which ended %0d cycles after the core reset",
                     reset_wqes[0].name(), leading.name(), quiet_end));

    // aged 3P + 1 to 4P cycles after its closing entry, which the intake and lane add a few cycles to
    begin
      int unsigned period;
      int unsigned waited;
      period = age_period(HOST_1US);
      waited = reset_beat_cycles[1] - reset_take_cycles[1];
      if (reset_take_cycles[1] == 0 || waited < 3 * period + 1 || waited > 4 * period + 32)
        fail($sformatf("%s, behind lane 0's aged packet: closing beat %0d cycles after its take, not %0d to %0d",
                       reset_wqes[1].name(), waited, 3 * period + 1, 4 * period + 32));
    end
    check_idle_ports("core reset at 1 us");
    check_counters("core reset at 1 us");
  endtask

  // The request-info FIFO empty, with one or two entries, and full. Short host latencies bring a
  // completion back while its entry may still be on its way into the FIFO.
  task automatic test_info_fifo();
    int unsigned full_reads[NUM_LANES];
    int unsigned last_taken;
    int unsigned last_take;
    for (int lane = 0; lane < NUM_LANES; lane++)
      make_region(lane, 0, 65536);
    warm_up(0, 65536);

    // one read at a time into an empty FIFO
    for (int n = 0; n < 24 * NUM_LANES; n++) begin
      u_host.latency = random_range(1, 8);
      u_wqe.send(model.inline_wqe(lane_qp(n % NUM_LANES), 3'(random_range(0, 4)),
                                  '{element_in(n % NUM_LANES, 0, 4096, random_range(1, 256), 1)}));
      drain();
    end

    // two reads at a time, then a stream of one-beat reads a few cycles apart
    for (int n = 0; n < 24 * NUM_LANES; n++) begin
      element_t elements[$];
      u_host.latency = random_range(1, 8);
      for (int i = 0; i < 2; i++)
        elements.push_back(element_in(n % NUM_LANES, 0, 4096, random_range(1, 128), 1));
      u_wqe.send(model.inline_wqe(lane_qp(n % NUM_LANES), 3'(random_range(0, 4)), elements));
      drain();
    end
    u_host.ready_pct = 80;
    for (int latency = 2; latency <= 10; latency += 2) begin
      u_host.latency = latency;
      for (int n = 0; n < 4 * NUM_LANES; n++) begin
        element_t elements[$];
        for (int i = 0; i < 4; i++)
          elements.push_back(element_in(n % NUM_LANES, 0, 65536, 64, 64));
        u_wqe.send(model.inline_wqe(lane_qp(n % NUM_LANES), 3'd4, elements));
      end
      drain();
    end
    u_host.ready_pct = 100;

    // Full: payload credits held while each lane fills its window with one-beat reads. The reads
    // also cover the credits that the engine still holds and the beats that a lane's own stages
    // take in, and leave a few to issue, so that no WQE waits for a slot in front of the next lane.
    u_host.latency = 20;
    u_packet.hold_credits = 1;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      int unsigned start;
      last_taken = model.requests_taken[lane];
      last_take = cycle;
      for (int n = 0; n < (READ_WINDOW + u_packet.available + 24) / 4; n++) begin
        element_t elements[$];
        for (int i = 0; i < 4; i++)
          elements.push_back(element_in(lane, 0, 65536, 64, 64));
        u_wqe.send(model.inline_wqe(lane_qp(lane), 3'd4, elements));
      end
      start = cycle;
      while (!(model.requests_taken[lane] == last_taken && cycle - last_take >= 100) &&
             cycle - start < 8 * READ_WINDOW + 2000) begin
        if (model.requests_taken[lane] != last_taken) begin
          last_taken = model.requests_taken[lane];
          last_take = cycle;
        end
        @(posedge clk);
      end
      full_reads[lane] = u_host.outstanding[lane];
      if (model.request_wqe[lane].size() == 0)
        fail($sformatf("lane %0d issued every read before its window was full", lane));
    end
    u_packet.hold_credits = 0;
    drain(30000);
    u_host.latency = 100;

    for (int lane = 0; lane < NUM_LANES; lane++) begin
      note($sformatf({"lane %0d: %0d reads into an empty FIFO, %0d and %0d beats with 1 and 2 reads ",
                      "outstanding, %0d reads at the host when its window stopped it"}, lane,
                     u_host.reads_from_empty[lane], u_host.beats_at_depth[lane][0], u_host.beats_at_depth[lane][1],
                     full_reads[lane]));
      if (u_host.reads_from_empty[lane] < 20 || u_host.beats_at_depth[lane][0] < 20 ||
          u_host.beats_at_depth[lane][1] < 20 || full_reads[lane] < READ_WINDOW - 2 * LANE_CREDITS)
        fail($sformatf("lane %0d did not reach every FIFO state", lane));
    end
    check_idle_ports("info fifo");
    check_counters("info fifo");
  endtask

  // A payload credit in the last cycle of pl_flush after a core reset of 64 cycles, with a buffer of
  // 4 beats granted afresh after the flush, and then a stray completion beat in the last cycle of
  // the reset and of the derivative's quiet period. The engine counts neither.
  task automatic test_flush_credit();
    sgl_wqe wqe;
    int unsigned rise;
    int unsigned first;
    int unsigned waited;
    make_region(0, 0, 65536);

    // the pulse in the cycle that ends at the 4th edge with rst_n high
    u_packet.buffer = 4;
    @(posedge clk);
    rst_n <= 0;
    clocks(64);
    rst_n <= 1;
    rise = cycle;
    u_packet.flush_credit_cycle = rise + RESET_STAGES;
    clocks(RESET_STAGES + 1);
    if (pl_credit !== 1'b1 || pl_flush !== 1'b1)
      fail($sformatf("no credit pulse in the last cycle of pl_flush: pl_credit %b pl_flush %b", pl_credit,
                     pl_flush));
    @(posedge clk);
    if (pl_flush !== 1'b0)
      fail("pl_flush still high after the 4th edge with rst_n high");
    u_packet.flush_credit_cycle = 0;
    clocks(8);
    u_packet.hold_credits = 1;
    if (u_packet.available != 4)
      fail($sformatf("the builder granted %0d credits after the flush, not its buffer of 4", u_packet.available));

    // one 1 KB element at MTU 4 KB, of which 4 beats may leave
    wqe = model.inline_wqe(lane_qp(0), 3'd4, '{element_in(0, 0, 65536, 1024, 64)});
    first = u_packet.beats;
    u_wqe.send(wqe);
    waited = 0;
    while (u_packet.beats < first + 4 && waited < RESET_QUIET + 3000) begin
      @(posedge clk);
      waited++;
    end
    clocks(300);
    note($sformatf("%0d payload beats against the 4 credits granted after the flush", u_packet.beats - first));
    if (u_packet.beats - first != 4)
      fail($sformatf("%0d payload beats sent against the 4 credits granted after the flush",
                     u_packet.beats - first));
    u_packet.hold_credits = 0;
    drain();
    u_packet.resize(32);
    if (wqe.sent != wqe.deliver || wqe.eom_cycle == 0)
      fail($sformatf("%s after the flush: %0d of %0d bytes sent", wqe.name(), wqe.sent, wqe.deliver));

    // a completion beat for lane 0 in the last cycle of the reset, and of the quiet period
    @(posedge clk);
    rst_n <= 0;
    clocks(64);
    rst_n <= 1;
    rise = cycle;
    u_host.flush_beat_cycles = '{rise + RESET_STAGES};
    if (RESET_QUIET != 0)
      u_host.flush_beat_cycles.push_back(rise + RESET_STAGES + RESET_QUIET);
    clocks(RESET_STAGES + 1);
    if (cpl_valid !== 1'b1 || cpl_flush !== 1'b1)
      fail($sformatf("no completion beat in the last cycle of the reset: cpl_valid %b cpl_flush %b", cpl_valid,
                     cpl_flush));
    if (RESET_QUIET != 0) begin
      clocks(RESET_QUIET);
      if (cpl_valid !== 1'b1 || cpl_flush !== 1'b1)
        fail($sformatf("no completion beat in the last cycle of the quiet period: cpl_valid %b cpl_flush %b",
                       cpl_valid, cpl_flush));
    end
    @(posedge clk);
    if (cpl_flush !== 1'b0)
      fail("cpl_flush still high after its last cycle");
    u_host.flush_beat_cycles.delete();
    wqe = model.inline_wqe(lane_qp(0), 3'd4, '{element_in(0, 0, 65536, 1024, 64)});
    u_wqe.send(wqe);
    drain();
    if (wqe.sent != wqe.deliver || wqe.eom_cycle == 0)
      fail($sformatf("%s after the stray beats: %0d of %0d bytes sent", wqe.name(), wqe.sent, wqe.deliver));
    check_idle_ports("flush credit");
    check_counters("flush credit");
  endtask

  // lane 0's completion credits against its reads on req_, and the prefetcher's credits up to 16
  // cycles after cpl_flush falls
  bit credit_watch = 0;
  int unsigned watch_lane_reads = 0;
  int unsigned watch_lane_credits = 0;
  int unsigned watch_first_credit = 0;
  int unsigned watch_reads_at_credit = 0;
  int unsigned watch_first_read = 0;
  int unsigned watch_table_credits = 0;

  always @(posedge clk)
    if (credit_watch) begin
      if (req_valid === 1'b1 && req_ready === 1'b1 && req_tag[TAG_WIDTH-1 -: 3] == 3'd0) begin
        if (watch_lane_reads == 0)
          watch_first_read = cycle;
        watch_lane_reads++;
      end
      if (cpl_credit[0] === 1'b1) begin
        if (watch_lane_credits == 0) begin
          watch_first_credit = cycle;
          watch_reads_at_credit = watch_lane_reads;
        end
        watch_lane_credits++;
      end
      if (cpl_credit[PREFETCHER] === 1'b1 && (quiet_end_cycle == 0 || cycle <= quiet_end_cycle + 16))
        watch_table_credits++;
    end

  // A malformed wqe of lane 0 ends in the derivative's quiet period after a core reset, and a table
  // wqe of lane 0 follows, whose table read returns 600 cycles after it leaves. Lane 0 still owes its
  // 4 credits when the flush falls and returns none before its packet has every read on req_.
  task automatic test_quiet_credit();
    sgl_wqe malformed;
    sgl_wqe fed;
    element_t elements[$];
    int unsigned rise;
    make_region(0, 0, 65536);
    u_host.table_latency = 600;
    clear_reset_wqes();
    malformed = model.inline_wqe(8'd0, 3'd7, '{element_in(0, 0, 65536, 256, 64)});
    reset_wqes[0] = malformed;
    reset_codes[0] = CODE_MALFORMED;
    for (int i = random_range(2, 4); i > 0; i--)
      elements.push_back(element_in(0, 0, 65536, random_range(64, 1000), 1));
    fed = chained_wqe(8'd0, 3'd4, elements, 1);

    reset_watch = 1;
    core_reset_pulse(64);
    rise = cycle;
    watch_lane_reads = 0;
    watch_lane_credits = 0;
    watch_table_credits = 0;
    credit_watch = 1;
    clocks(4);
    u_wqe.send(malformed);
    wait (reset_status_cycles[0] != 0 || cpl_flush === 1'b0);
    if (reset_beat_cycles[0] == 0 || reset_status_cycles[0] == 0 || cpl_flush !== 1'b1)
      fail($sformatf("%s did not end in the quiet period", malformed.name()));
    u_wqe.send(fed);
    drain();
    credit_watch = 0;
    reset_watch = 0;
    u_host.table_latency = 0;

    note($sformatf({"%s ended %0d cycles after rst_n rose, cpl_flush fell after %0d; lane 0's first read ",
                    "left after %0d cycles and its first credit after %0d, with %0d of the packet's %0d reads on req_"},
                   malformed.name(), reset_status_cycles[0], quiet_end_cycle - rise, watch_first_read - rise,
                   watch_first_credit - rise, watch_reads_at_credit, fed.segments.size()));
    if (watch_lane_credits == 0 || watch_reads_at_credit < fed.segments.size())
      fail($sformatf("lane 0 returned a credit %0d cycles after rst_n rose with %0d of its packet's %0d reads on req_",
                     watch_first_credit - rise, watch_reads_at_credit, fed.segments.size()));
    if (watch_table_credits != PREFETCH_CREDITS)
      fail($sformatf("the prefetcher returned %0d credits up to 16 cycles after cpl_flush fell, not %0d",
                     watch_table_credits, PREFETCH_CREDITS));
    if (fed.sent != fed.deliver || fed.eom_cycle == 0)
      fail($sformatf("%s: %0d of %0d bytes sent", fed.name(), fed.sent, fed.deliver));
    check_idle_ports("quiet credit");
    check_counters("quiet credit");
  endtask

  // A read held in its access phase through an APB reset of 8 cycles, or begun in the first cycle
  // after it. The APB outputs stay 0 from the 4th edge with apb_rst_n low to the 3rd with it high,
  // and the read ends once the bridge leaves its reset at the 4th.
  task automatic apb_reset_read(bit [11:0] address, bit [31:0] expected, bit held, int unsigned end_edge);
    string what;
    int unsigned ended;
    bit answered;
    what = $sformatf("%s read of %03h", held ? "held" : "new", address);
    u_apb.busy = 1;
    @(posedge apb_clk);
    if (held)
      u_apb.drive(1, 0, address);
    @(posedge apb_clk);
    if (held)
      u_apb.drive(1, 1, address);
    apb_rst_n <= 0;
    answered = 0;
    for (int low = 1; low <= 8; low++) begin
      @(posedge apb_clk);
      if (low >= 4 && {apb_pready, apb_pslverr, apb_prdata} !== '0 && !answered) begin
        answered = 1;
        fail($sformatf("%s: apb_pready %b apb_pslverr %b apb_prdata %08h at edge %0d of the apb reset", what,
                       apb_pready, apb_pslverr, apb_prdata, low));
      end
    end
    apb_rst_n <= 1;
    if (!held)
      u_apb.drive(1, 0, address);
    ended = 0;
    for (int high = 1; high <= end_edge + 4 && ended == 0; high++) begin
      @(posedge apb_clk);
      if (high == 1 && !held)
        u_apb.drive(1, 1, address);
      if (apb_pready === 1'b1) begin
        ended = high;
        u_apb.drive(0, 0, '0);
        if (apb_pslverr !== 1'b0 || apb_prdata !== expected)
          fail($sformatf("%s: ends with apb_pslverr %b apb_prdata %08h, expected %08h", what, apb_pslverr,
                         apb_prdata, expected));
      end else if (high <= RESET_STAGES && {apb_pslverr, apb_prdata} !== '0) begin
        fail($sformatf("%s: apb_pslverr %b apb_prdata %08h at edge %0d with apb_rst_n high", what, apb_pslverr,
                       apb_prdata, high));
      end
    end
    if (ended != end_edge)
      fail($sformatf("%s: ends at edge %0d with apb_rst_n high, expected %0d", what, ended, end_edge));
    u_apb.drive(0, 0, '0);
    apb_clocks(4);
    u_apb.busy = 0;
  endtask

  task automatic test_apb_reset_access();
    bit [11:0] addresses[3];
    bit [31:0] values[3];
    for (int lane = 0; lane < NUM_LANES; lane++)
      make_region(lane, 0, 65536);
    addresses = '{REG_ID, REG_APB_STATUS, 12'h100};
    values = '{ID_VALUE, 32'h0, 32'h0};
    for (int held = 1; held >= 0; held--)
      for (int i = 0; i < 3; i++)
        apb_reset_read(addresses[i], values[i], held, RESET_STAGES + 1);
    apb_reset_read(REG_CTRL, 32'h1, 0, RESET_STAGES + 6);
    expect_reset_values("after the apb resets");
    mixed_traffic(4, 1000);
    drain();
    check_idle_ports("apb reset access");
    check_counters("apb reset access");
  endtask

  // A table WQE of lane 0 whose first element meets a translation fault, followed by 40 elements
  // of 256 B under keys that no lane has cached, and then an ordinary WQE of the lane. Key misses
  // of those 40 elements are counted at the miss port. Only the element in the key check when the
  // fault's fill arrives may still miss after it, and the next WQE must be as quick as after a
  // key fault. The faults run ends with this test, so its regions are ones that run leaves unused.
  localparam int FAULT_REST = 40;
  localparam int unsigned FAULT_REST_MISSES = 1;
  localparam int unsigned FAULT_NEXT_CYCLES = 800;

  task automatic test_xlate_fault_drop();
    element_t element;
    bit [127:0] entries[$];
    bit [63:0] address;
    bit rest_key[bit [23:0]];
    sgl_wqe faulted;
    sgl_wqe next;
    bit done;
    bit fault_filled;
    int unsigned misses_before;
    int unsigned misses_after;

    make_region(0, 1, 65536);
    make_region(0, 2, 65536);
    model.unmap_page(region_va(0, 1));
    u_xlt.ready_pct = 100;
    u_xlt.ready_waits_for_valid = 0;
    u_xlt.latency_min = 40;
    u_xlt.latency_max = 40;

    entries.push_back(pack_element('{va: region_va(0, 1) + 256, len: 256, key: region_key(0, 1)}));
    for (int i = 0; i < FAULT_REST; i++) begin
      element = '{va: region_va(0, 2) + 64'(i) * 512, len: 256, key: 24'h7e0000 + 24'(i)};
      model.add_key(element.key, region_va(0, 2), 65536);
      rest_key[element.key] = 1;
      entries.push_back(pack_element(element));
    end
    address = model.allocate_table(entries.size(), 0);
    model.write_table(address, entries);
    faulted = model.table_wqe(lane_qp(0), 3'd4, address, 16'(entries.size()));
    next = model.inline_wqe(lane_qp(0), 3'd2, '{element_in(0, 2, 65536, 1024, 64)});

    done = 0;
    fault_filled = 0;
    misses_before = 0;
    misses_after = 0;
    fork
      while (!done) begin
        @(posedge clk);
        if (xlt_req_valid === 1'b1 && xlt_req_ready && !xlt_req_kind && xlt_req_lane == 0 &&
            rest_key.exists(xlt_req_addr[23:0])) begin
          if (fault_filled)
            misses_after++;
          else
            misses_before++;
        end
        if (xlt_fill_valid && xlt_fill_ready === 1'b1 && xlt_fill_kind && xlt_fill_err && xlt_fill_lane == 0)
          fault_filled = 1;
      end
      begin
        u_wqe.send(faulted);
        u_wqe.send(next);
        drain();
        done = 1;
      end
    join

    $display("FIGURE xlate_fault_rest_misses %0d", misses_after);
    $display("FIGURE xlate_fault_next_cycles %0d", next.eom_cycle - faulted.eom_cycle);
    note($sformatf("key misses of the %0d elements after the faulted one: %0d before the fault's fill, %0d after it",
                   FAULT_REST, misses_before, misses_after));
    if (!fault_filled || faulted.code() != CODE_XLATE)
      fail("the first element did not meet a translation fault");
    if (misses_after > FAULT_REST_MISSES)
      fail($sformatf("%0d key misses of the faulted WQE's remaining elements after its fault, the bound is %0d",
                     misses_after, FAULT_REST_MISSES));
    if (next.eom_cycle == 0 || next.eom_cycle - faulted.eom_cycle > FAULT_NEXT_CYCLES)
      fail($sformatf("the next WQE ended %0d cycles after the faulted one, the bound is %0d",
                     next.eom_cycle - faulted.eom_cycle, FAULT_NEXT_CYCLES));

    // translation faults anywhere in short WQEs sent back to back, so that the next WQEs'
    // elements are often queued behind the faulted one, and none of them may be dropped
    u_xlt.latency_min = 10;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      make_region(lane, 3, 65536);
      model.unmap_page(region_va(lane, 3) + 3 * 4096);
      model.unmap_page(region_va(lane, 3) + 9 * 4096);
    end
    for (int n = 0; n < 200 * NUM_LANES; n++) begin
      element_t elements[$];
      int lane;
      lane = random_range(0, NUM_LANES - 1);
      for (int i = 0, count = chance(50) ? random_range(1, 4) : random_range(5, 12); i < count; i++)
        elements.push_back(element_in(lane, 3, 65536, random_range(64, 700), 64));
      if (elements.size() <= 4)
        u_wqe.send(model.inline_wqe(lane_qp(lane), 3'(random_range(0, 4)), elements));
      else
        u_wqe.send(chained_wqe(lane_qp(lane), 3'(random_range(0, 4)), elements, 1));
    end
    drain();
    check_idle_ports("xlate fault drop");
    check_counters("xlate fault drop");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("host_latency=%d", u_host.latency));
    seed_random(seed);
    u_host.trace = $test$plusargs("trace");
    u_packet.trace = u_host.trace;
    $display("test %s, seed %0d, %0d lanes, core clock %0.4f ns", test, seed, NUM_LANES, period_ns);
    $display("tags of %0d bits, a lane window of %0d reads and %0d beats, age register %0d, reset quiet %0d cycles",
             TAG_WIDTH, READ_WINDOW, LANE_ALLOWANCE, AGE_REGISTER, RESET_QUIET);
    if ((1 << SEQUENCE_BITS) < READ_WINDOW)
      fail($sformatf("a tag of %0d bits cannot number a window of %0d reads", TAG_WIDTH, READ_WINDOW));
    if (deep_shortfall(test) != "") begin
      $display("BENCH FAIL: test %s needs the deep read window derivative, and this build has %s", test,
               deep_shortfall(test));
      $finish;
    end

    initial_reset();
    expect_reset_values("after power-up reset");
    @(posedge apb_clk);
    u_apb.expect_read(12'h008, 32'h0, '1, "unmapped address");
    u_apb.expect_write(12'h7fc, 32'hffff_ffff, "unmapped address");
    u_apb.expect_read(12'h7fc, 32'h0, '1, "unmapped address");
    if (u_apb.waits != 0)
      fail("an unmapped address takes wait states");

    if (AGE_REGISTER) begin
      @(posedge apb_clk);
      expect_grant_age(32'h20, "GRANT_AGE after reset");
      program_age();
    end

    // writes to read-only registers change nothing, whatever pslverr says
    begin
      bit error;
      u_apb.write(REG_ID, 32'h0, error);
      u_apb.write(REG_WQE_DONE, 32'h1234, error);
      u_apb.expect_read(REG_ID, ID_VALUE, '1, "write to ID");
      u_apb.expect_read(REG_WQE_DONE, 32'h0, '1, "write to WQE_DONE");
    end

    case (test)
      "workload": test_workload();
      "tables": test_tables();
      "tables_short": test_tables_short();
      "short": test_short();
      "faults": test_faults();
      "credits": test_credits();
      "latency": test_latency();
      "grant_latency": test_grant_latency();
      "allowance": test_allowance();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "resets": test_resets();
      "order_invalidate": test_order_invalidate();
      "workload_1us": test_workload_1us();
      "miss_1us": test_miss_1us();
      "window_1us": test_window_1us();
      "core_reset_1us": test_core_reset_1us();
      "info_fifo": test_info_fifo();
      "flush_credit": test_flush_credit();
      "quiet_credit": test_quiet_credit();
      "apb_reset_access": test_apb_reset_access();
      "xlate_fault_drop": test_xlate_fault_drop();
      default: fail($sformatf("no test named %s", test));
    endcase
    check_grant_age_register();

    $display("%0d wqes accepted, %0d packets, %0d payload bytes, %0d statuses in %0d cycles",
             model.accepted, u_packet.packets, u_packet.bytes_total, model.statuses, cycle);
    $display("status codes 0 to 4: %0d %0d %0d %0d %0d", u_status.codes[0], u_status.codes[1],
             u_status.codes[2], u_status.codes[3], u_status.codes[4]);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end



endmodule
