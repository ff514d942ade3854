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
    clocks(150);
    @(posedge apb_clk);
    apb_rst_n <= 1;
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

  // GRANT_AGE holds bits 11:0 where the design has it, and is unmapped where it has not. The
  // writes come after the traffic, because the period of 1,443 cycles, or 4,096 for 0, would hold
  // back the next copy and leave the grant age of the traffic unchecked for that long.
  task automatic check_grant_age_register();
    @(posedge apb_clk);
    if (!AGE_REGISTER)
      expect_grant_age(32'h0, "GRANT_AGE after reset");
    u_apb.expect_write(REG_GRANT_AGE, 32'hffff_f5a3, "grant age");
    if (AGE_REGISTER)
      u_packet.set_age_period(32'h5a3);
    expect_grant_age(AGE_REGISTER ? 32'h5a3 : 32'h0, "grant age");
    if (!AGE_REGISTER && u_apb.waits != 0)
      fail("GRANT_AGE takes wait states where it is unmapped");
    u_apb.expect_write(REG_GRANT_AGE, 32'h0, "grant age");
    if (AGE_REGISTER)
      u_packet.set_age_period(4096);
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
    expect_grant_age(period, "grant age");
  endtask

  task automatic set_host_latency(int unsigned latency);
    u_host.latency = latency;
    program_age();
  endtask

  // runs at a 1 us host need the derivative's window, age register and quiet period
  function automatic string deep_shortfall(string test);
    int unsigned latency;
    latency = 1475;
    if (test inside {"workload_1us", "miss_1us", "window_1us", "core_reset_1us"} &&
        (READ_WINDOW * 4 < latency + 20 || LANE_ALLOWANCE < latency + 20 || !AGE_REGISTER))
      return $sformatf("a window of %0d reads and %0d beats, age register %0d", READ_WINDOW, LANE_ALLOWANCE,
                       AGE_REGISTER);
    if (test == "core_reset_1us" && RESET_QUIET < latency)
      return $sformatf("a quiet period of %0d cycles after a core reset", RESET_QUIET);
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

  task automatic test_workload();
    int unsigned bytes;
    int unsigned window;
    int unsigned traffic_start;
    real gbps;
    window = 5000;
    if (!$test$plusargs("host_latency="))
      set_host_latency(100);
    note($sformatf("host read latency %0d cycles", u_host.latency));
    for (int lane = 0; lane < NUM_LANES; lane++)
      make_region(lane, 0, 65536);
    warm_up(0, 65536);
    if (u_xlt.misses() == 0)
      fail("warm-up caused no translation misses");

    bytes = 0;
    while (bytes < (window + 1600) * 64) begin
      element_t elements[$];
      int lane;
      int count;
      lane = random_range(0, NUM_LANES - 1);
      count = random_range(1, 4);
      for (int i = 0; i < count; i++) begin
        elements.push_back(element_in(lane, 0, 65536, 64 * random_range(4, 64), 64));
        bytes += elements[i].len;
      end
      u_wqe.send(model.inline_wqe(lane_qp(lane), 3'd4, elements));
    end
    traffic_start = u_packet.beats;
    wait (u_packet.beats > traffic_start);
    clocks(500);
    begin
      int unsigned misses;
      misses = u_xlt.misses();
      u_packet.window = 1;
      clocks(window);
      u_packet.window = 0;
      if (u_xlt.misses() != misses)
        note($sformatf("%0d translation misses in the window", u_xlt.misses() - misses));
    end
    if (model.pending() < NUM_LANES)
      note("the engine ran out of wqes before the window closed");
    gbps = u_packet.window_bytes * 8.0 / (u_packet.window_cycles * period_ns);
    $display("FIGURE payload_gbps %0.2f", gbps);
    if (gbps < 755.0)
      fail($sformatf("sustained payload rate %0.2f Gb/s, below the specified 755", gbps));
    note($sformatf("window %0d cycles, %0d payload bytes", u_packet.window_cycles, u_packet.window_bytes));
    drain();
    check_idle_ports("workload");
    check_counters("workload");
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic test_tables();
    int unsigned count;
    count = 0;
    for (int lane = 0; lane < NUM_LANES; lane++)
      make_region(lane, 0, 131072);
    warm_up(0, 131072);

    for (int n = 0; n < 20 * NUM_LANES; n++) begin
      element_t elements[$];
      int lane;
      int depth;
      lane = n % NUM_LANES;
      depth = random_range(1, 3);
      for (int i = 0, total = depth * random_range(1, 4); i < total; i++)
        elements.push_back(element_in(lane, 0, 131072, random_range(256, 1536), 1));
      u_wqe.send(chained_wqe(lane_qp(lane), 3'(random_range(0, 4)), elements, depth));
    end
    // steady while every lane still holds a few messages
    wait (u_host.beats_sent > 0);
    clocks(1000);
    u_host.window = 1;
    forever begin
      int fewest;
      fewest = LANE_SLOTS;
      for (int lane = 0; lane < NUM_LANES; lane++)
        if (model.lane_wqes[lane].size() < fewest)
          fewest = model.lane_wqes[lane].size();
      if (fewest < 3 && u_wqe.idle())
        break;
      @(posedge clk);
    end
    u_host.window = 0;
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
    window = 5000;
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
          lane = kind == 1 ? NUM_LANES - 1 : random_range(0, NUM_LANES - 1);
          for (int i = 0, count = kind == 2 ? 4 : random_range(1, 4); i < count; i++)
            elements.push_back(element_in(lane, 0, 65536, kind == 2 ? 256 : 64 * random_range(4, 64), 64));
          u_wqe.send(model.inline_wqe(kind == 1 ? one_qp : lane_qp(lane), 3'd4, elements));
        end
        @(posedge clk);
      end
      begin
        wait (u_packet.beats > first);
        clocks(500);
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
    u_host.table_latency = 0;
    note($sformatf("%s: %0d reads, at most %0d outstanding, longest wait between beats %0d cycles", packet.name(),
                   packet.segments.size(), u_host.peak_reads[0], packet.longest_gap));
    if (packet.segments.size() != 1024 || u_host.peak_reads[0] < READ_WINDOW - 2 * LANE_CREDITS)
      fail($sformatf("%s: %0d reads with at most %0d outstanding, its window of %0d was not filled", packet.name(),
                     packet.segments.size(), u_host.peak_reads[0], READ_WINDOW));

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

  // a core reset of minimum length with hundreds of reads outstanding, a second inside the quiet
  // period, and traffic across both
  task automatic test_core_reset_1us();
    int unsigned lane_reads;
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
      end while (!(u_packet.beats > first + 100 && lane_reads >= 400) && cycle - start < 3 * HOST_1US);
      if (lane_reads < 400 || u_packet.beats <= first + 100)
        fail($sformatf("only %0d lane reads outstanding and %0d payload beats sent before the core reset",
                       lane_reads, u_packet.beats - first));
      note($sformatf("core reset with %0d lane reads outstanding and %0d payload beats sent", lane_reads,
                     u_packet.beats - first));
    end

    fork
      core_reset_pulse(64);
      begin
        wait (pl_flush === 1'b1);
        mixed_traffic(12, 2000);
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

    // a second reset in the quiet period starts it again
    clocks(800);
    core_reset_pulse(64);
    wait_core_ready();
    program_age();
    wait (cpl_flush === 1'b0);
    @(posedge clk);
    $display("FIGURE reset_quiet_cycles %0d", quiet_cycles);
    note($sformatf("%0d reads were in host memory when cpl_flush rose, %0d came back while it was high",
                   u_host.stale_at_flush, u_host.stale_dropped));
    if (u_host.stale_at_flush < 300)
      fail($sformatf("only %0d reads were in host memory at the core reset", u_host.stale_at_flush));
    drain(60000);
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
