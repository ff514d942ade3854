`timescale 1ns / 1ps

module req_info_tb;

  localparam int WIDTH = 42;
  localparam int DEPTH = 512;

  logic             clk = 0;
  logic             rst = 1;
  logic             scan_en = 0;
  logic             push = 0;
  logic [WIDTH-1:0] push_data = '0;
  logic             full;
  logic             full_next;
  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             pop = 0;

  always #1 clk = ~clk;

  sgl_req_info #(
    .WIDTH   (WIDTH),
    .DEPTH   (DEPTH),
    .IN_SRAM (1)
  ) dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push_data),
    .full       (full),
    .full_next  (full_next),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (pop)
  );

  logic [WIDTH-1:0] queue [$];
  int unsigned      errors = 0;
  int unsigned      cycles = 0;
  int unsigned      pushes = 0;
  int unsigned      pops = 0;
  int unsigned      full_cycles = 0;
  int unsigned      level_cycles [4];
  int unsigned      push_percent = 50;
  int unsigned      pop_percent = 50;
  int unsigned      value = 1;

  function automatic logic [WIDTH-1:0] next_value();
    value = value * 1103515245 + 12345;
    return {value[15:0], value[31:6]};
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("error in cycle %0d: %s", cycles, text);
  endfunction

  // The head is valid in every cycle in which the FIFO holds an entry, as in the register
  // FIFO, because the segmenter's window and the completion path expect one entry a cycle.
  task automatic check_outputs();
    int unsigned next_size;
    if (full !== (queue.size() == DEPTH))
      error($sformatf("full %b with %0d entries", full, queue.size()));
    if (head_valid !== (queue.size() != 0))
      error($sformatf("head_valid %b with %0d entries", head_valid, queue.size()));
    else if (head_valid && head_data !== queue[0])
      error($sformatf("head %h, expected %h (%0d entries)", head_data, queue[0], queue.size()));
    next_size = queue.size() + push - pop;
    if (full_next !== (next_size == DEPTH))
      error($sformatf("full_next %b, %0d entries next", full_next, next_size));
  endtask

  // checks of the cycle just ended, then the stimulus of the next one
  always @(posedge clk) begin
    if (!rst) begin
      check_outputs();
      if (pop) begin
        void'(queue.pop_front());
        pops++;
      end
      if (push) begin
        queue.push_back(push_data);
        pushes++;
      end
      if (queue.size() == DEPTH)
        full_cycles++;
      if (queue.size() < 4)
        level_cycles[queue.size()]++;
      cycles++;
    end

    // the segmenter pushes only while not full, and the lane pops only a valid head
    #0.2;
    push = 0;
    pop = 0;
    if (!rst) begin
      push = !full && $urandom_range(99) < push_percent;
      pop = head_valid && $urandom_range(99) < pop_percent;
      push_data = next_value();
    end
  end

  task automatic phase(int unsigned push_rate, int unsigned pop_rate, int unsigned length);
    int unsigned pushes_before;
    int unsigned pops_before;
    push_percent = push_rate;
    pop_percent = pop_rate;
    pushes_before = pushes;
    pops_before = pops;
    repeat (length) @(posedge clk);
    $display("push %0d%% pop %0d%% for %0d cycles: %0d pushes, %0d pops, %0d entries after", push_rate,
             pop_rate, length, pushes - pushes_before, pops - pops_before, queue.size());
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst = 0;

    // full rate through an empty FIFO, then near empty, then at random levels
    phase(100, 100, 2000);
    phase(50, 100, 2000);
    phase(100, 90, 3000);
    phase(90, 100, 3000);

    // fill and hold full, then drain at full rate with pushes
    phase(100, 0, 700);
    phase(100, 5, 2000);
    phase(100, 100, 3000);
    phase(0, 100, 700);

    // random mixes, with long runs near empty
    for (int k = 0; k < 40; k++)
      phase($urandom_range(100), $urandom_range(100), $urandom_range(50, 1500));
    phase(0, 100, 700);

    $display("%0d cycles, %0d pushes, %0d pops, %0d cycles full, cycles at 0 to 3 entries: %0d %0d %0d %0d",
             cycles, pushes, pops, full_cycles, level_cycles[0], level_cycles[1], level_cycles[2],
             level_cycles[3]);
    if (pushes != pops)
      error($sformatf("%0d entries left after the drain", pushes - pops));
    if (full_cycles == 0 || level_cycles[1] == 0 || level_cycles[2] == 0)
      error("the FIFO was never full, or never held one or two entries");
    if (errors != 0)
      $error("REQ_INFO FAIL: %0d errors", errors);
    else
      $display("REQ_INFO PASS");
    $finish;
  end

endmodule
