`timescale 1ns / 1ps

module xlate_page_tb;

  logic        clk = 0;
  logic        rst = 1;
  logic        idle;
  logic [2:0]  element_write_pointer = '0;
  logic [2:0]  element_pointer;
  logic [71:0] element_pages [8];
  logic        miss_request;
  logic [35:0] miss_page;
  logic        miss_accept = 0;
  logic        fill_valid = 0;
  logic [63:0] fill_data = '0;
  logic        page_valid;
  logic [35:0] page_address;
  logic        page_fault;
  logic        page_pop;
  logic        pop_ready = 0;

  always #1 clk = ~clk;

  sgl_xlate u_xlate (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (1'b0),
    .clear_pages           (1'b0),
    .idle                  (idle),
    .element_write_pointer (element_write_pointer),
    .element_pointer       (element_pointer),
    .element_first_page    (element_pages[element_pointer][35:0]),
    .element_last_page     (element_pages[element_pointer][71:36]),
    .element_last          (1'b1),
    .element_code          (3'd0),
    .miss_request          (miss_request),
    .miss_page             (miss_page),
    .miss_accept           (miss_accept),
    .fill_valid            (fill_valid),
    .fill_data             (fill_data),
    .fill_err              (1'b0),
    .page_valid            (page_valid),
    .page_address          (page_address),
    .page_fault            (page_fault),
    .page_pop              (page_pop),
    .dropping              ()
  );

  assign page_pop = page_valid && pop_ready;

  int unsigned errors = 0;
  int unsigned cycles = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 10)
      $error("xlate_fill_replay in cycle %0d: %s", cycles, text);
  endfunction

  function automatic logic [35:0] translate(logic [35:0] page);
    return (page * 36'h9e3779b1) ^ 36'h5a5a5a5a5;
  endfunction

  // elements: runs of one to five pages, with pages seen before and pages on the same
  // cache index under another tag
  localparam int ELEMENTS = 120;

  logic [35:0] first_page [ELEMENTS];
  logic [35:0] last_page [ELEMENTS];
  logic [35:0] pages [$];
  int unsigned element_end [ELEMENTS];
  logic [35:0] misses [$];

  initial begin
    logic [35:0] base;
    logic [27:0] tag [256];
    logic        valid [256];

    for (int e = 0; e < ELEMENTS; e++) begin
      case ($urandom_range(3))
        0:       base = 36'($urandom);
        1:       base = e == 0 ? 36'h123456 : first_page[$urandom_range(e - 1)];
        2:       base = e == 0 ? 36'h123456 : first_page[$urandom_range(e - 1)] + 36'h100 * $urandom_range(1, 3);
        default: base = e == 0 ? 36'h123456 : last_page[e - 1] + 36'd1;
      endcase
      first_page[e] = base;
      last_page[e] = base + 36'($urandom_range(4));
      for (logic [35:0] page = first_page[e]; page <= last_page[e]; page++)
        pages.push_back(page);
      element_end[e] = pages.size();
    end

    // power-up contents of the page cache, so that a lost access shows without unknowns
    foreach (u_xlate.u_mem.u_ram.memory[i])
      u_xlate.u_mem.u_ram.memory[i] = {$urandom, $urandom};

    // the misses of a direct-mapped cache of 256 entries walked in page order
    foreach (valid[i])
      valid[i] = 1'b0;
    foreach (pages[i]) begin
      if (!valid[pages[i][7:0]] || tag[pages[i][7:0]] != pages[i][35:8]) begin
        misses.push_back(pages[i]);
        valid[pages[i][7:0]] = 1'b1;
        tag[pages[i][7:0]] = pages[i][35:8];
      end
    end
  end

  // element queue, at most four elements ahead of the pages taken
  int unsigned pushed = 0;
  int unsigned taken = 0;
  int unsigned finished = 0;

  always @(posedge clk) begin
    if (!rst && pushed < ELEMENTS && pushed - finished < 4 && $urandom_range(3) != 0) begin
      element_pages[element_write_pointer] <= {last_page[pushed], first_page[pushed]};
      element_write_pointer <= element_write_pointer + 3'd1;
      pushed <= pushed + 1;
    end
  end

  // translation agent: accept after zero to two cycles, fill after zero to four more
  int unsigned missed = 0;
  int unsigned filled = 0;
  int unsigned wait_cycles = 0;
  logic        accepted = 0;

  always @(posedge clk) begin
    miss_accept <= 1'b0;
    fill_valid <= 1'b0;
    if (!rst) begin
      if (miss_request && !miss_accept && !accepted) begin
        if (wait_cycles == 0) begin
          if (missed >= misses.size())
            error($sformatf("miss of page %h beyond the %0d expected", miss_page, misses.size()));
          else if (miss_page !== misses[missed])
            error($sformatf("miss of page %h, expected %h", miss_page, misses[missed]));
          missed <= missed + 1;
          miss_accept <= 1'b1;
          accepted <= 1'b1;
          wait_cycles <= $urandom_range(4);
        end else begin
          wait_cycles <= wait_cycles - 1;
        end
      end else if (accepted && !miss_accept) begin
        if (wait_cycles == 0) begin
          fill_valid <= 1'b1;
          fill_data <= {16'($urandom), translate(miss_page), 12'($urandom)};
          filled <= filled + 1;
          accepted <= 1'b0;
          wait_cycles <= $urandom_range(2);
        end else begin
          wait_cycles <= wait_cycles - 1;
        end
      end
    end
  end

  // the replay's lookup must read the page cache in the cycle after the fill wrote it
  logic        fill_write = 0;
  logic [7:0]  fill_index;
  int unsigned replays = 0;

  always @(posedge clk) begin
    fill_write <= u_xlate.u_mem.enable && u_xlate.u_mem.write_enable;
    fill_index <= u_xlate.u_mem.address;
    if (fill_write && u_xlate.u_mem.enable && !u_xlate.u_mem.write_enable
        && u_xlate.u_mem.address == fill_index)
      replays++;
  end

  // page queue, taken with random stalls
  always @(posedge clk) begin
    pop_ready <= $urandom_range(4) != 0;
    if (!rst) begin
      cycles++;
      if ($isunknown(page_valid) || $isunknown(miss_request))
        error("page_valid or miss_request unknown");
      if (page_pop) begin
        if (taken >= pages.size())
          error($sformatf("page %h beyond the %0d expected", page_address, pages.size()));
        else if (page_fault !== 1'b0 || page_address !== translate(pages[taken]))
          error($sformatf("page %h fault %b for page %h, expected %h", page_address, page_fault,
                          pages[taken], translate(pages[taken])));
        if (finished < ELEMENTS && taken + 1 == element_end[finished])
          finished <= finished + 1;
        taken <= taken + 1;
      end
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    fork
      wait (taken == pages.size() && idle);
      repeat (40 * pages.size()) @(posedge clk);
    join_any
    disable fork;
    repeat (4) @(posedge clk);

    if (taken != pages.size())
      error($sformatf("%0d of %0d pages after %0d cycles", taken, pages.size(), cycles));
    if (missed != misses.size())
      error($sformatf("%0d misses, expected %0d", missed, misses.size()));
    if (replays == 0)
      error("no fill was followed at once by its lookup");

    if (errors == 0)
      $display("MEM_GATE PASS xlate_fill_replay: %0d pages of %0d elements, %0d fills, %0d replayed in the next cycle, %0d cycles",
               taken, ELEMENTS, filled, replays, cycles);
    else
      $error("MEM_GATE FAIL xlate_fill_replay: %0d errors", errors);
    $finish;
  end

endmodule
