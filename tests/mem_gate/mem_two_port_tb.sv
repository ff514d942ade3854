`timescale 1ns / 1ps

module mem_two_port_tb #(
  parameter bit CONTEXT = 0
);

  localparam int AW = CONTEXT ? 5 : 7;
  localparam int DW = CONTEXT ? 46 : 64;
  localparam int WORDS = 1 << AW;

  logic          clock = 0;
  logic          read_enable = 0;
  logic [AW-1:0] read_address = '0;
  logic [DW-1:0] read_data;
  logic          write_enable = 0;
  logic [AW-1:0] write_address = '0;
  logic [DW-1:0] write_data = '0;

  always #1 clock = ~clock;

  // each gate takes its own port's enable, as in the design
  if (CONTEXT) begin : g_context
    sgl_mem_ctx u_memory (
      .clock         (clock),
      .scan_en       (1'b0),
      .read_enable   (read_enable),
      .read_gate     (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_gate    (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end else begin : g_element
    sgl_mem_elem u_memory (
      .clock         (clock),
      .scan_en       (1'b0),
      .read_enable   (read_enable),
      .read_gate     (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_gate    (write_enable),
      .write_address (write_address),
      .write_data    (write_data)
    );
  end

  string       name;
  string       test;
  int unsigned errors = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 10)
      $error("%s at %0t: %s", name, $time, text);
  endfunction

  // reference model: a read returns the word from before the same edge's write
  logic [DW-1:0] model [WORDS];
  logic [DW-1:0] expected;
  logic          expected_valid = 1'b0;
  int unsigned   reads = 0;
  int unsigned   writes = 0;
  int unsigned   checks = 0;

  always @(posedge clock) begin
    if (read_enable) begin
      if ($isunknown(model[read_address]))
        error($sformatf("the test read word %0d before writing it", read_address));
      expected <= model[read_address];
      expected_valid <= 1'b1;
      reads++;
    end
    if (write_enable) begin
      model[write_address] <= write_data;
      writes++;
    end
  end

  // read data is checked in every cycle, so that it must also hold while the port is idle
  always @(negedge clock) begin
    if (expected_valid) begin
      checks++;
      if (read_data !== expected)
        error($sformatf("read data %h, expected %h", read_data, expected));
    end
  end

  // stimulus
  int unsigned      serial = 0;
  logic [AW-1:0]    written [$];

  function automatic logic [DW-1:0] next_data();
    serial++;
    return DW'({$urandom, $urandom, 16'(serial)});
  endfunction

  function automatic logic [AW-1:0] written_address(logic [AW-1:0] other);
    logic [AW-1:0] address;
    do
      address = written[$urandom_range(written.size() - 1)];
    while (address == other && written.size() > 1);
    return address;
  endfunction

  // the pins of one cycle, driven from the rising edge like the design's registers
  task automatic cycle(logic read, logic [AW-1:0] read_at, logic write, logic [AW-1:0] write_at);
    @(posedge clock);
    read_enable <= read;
    read_address <= read ? read_at : AW'($urandom);
    write_enable <= write;
    write_address <= write ? write_at : AW'($urandom);
    write_data <= next_data();
    if (write)
      written.push_back(write_at);
  endtask

  task automatic idle(int unsigned length);
    repeat (length)
      cycle(1'b0, '0, 1'b0, '0);
  endtask

  task automatic write_word(logic [AW-1:0] address);
    cycle(1'b0, '0, 1'b1, address);
  endtask

  task automatic read_word(logic [AW-1:0] address);
    cycle(1'b1, address, 1'b0, '0);
  endtask

  // isolated accesses on each port
  task automatic single();
    logic [AW-1:0] address;
    for (int k = 0; k < 40; k++) begin
      address = AW'($urandom);
      idle($urandom_range(2, 4));
      write_word(address);
      idle($urandom_range(2, 4));
      read_word(address);
      idle($urandom_range(2, 4));
      read_word(written_address(address));
    end
  endtask

  // a write, then its read one to three cycles later, then a stream in which each cycle
  // reads the word written in the cycle before
  task automatic write_read();
    logic [AW-1:0] address;
    logic [AW-1:0] previous;
    for (int k = 0; k < 60; k++) begin
      address = AW'($urandom);
      idle($urandom_range(2, 4));
      write_word(address);
      idle(k % 3);
      read_word(address);
    end

    for (int k = 0; k < 8; k++) begin
      idle($urandom_range(2, 4));
      previous = AW'($urandom);
      write_word(previous);
      for (int i = 0; i < 12; i++) begin
        address = previous + AW'(1);
        cycle(1'b1, previous, 1'b1, address);
        previous = address;
      end
      read_word(previous);
    end
  endtask

  // bursts of writes, of reads, and of both ports together, at distinct addresses in a cycle
  task automatic back_to_back();
    logic [AW-1:0] burst [$];
    logic [AW-1:0] address;
    logic [AW-1:0] other;
    for (int k = 0; k < 30; k++) begin
      burst.delete();
      idle($urandom_range(0, 3));
      repeat ($urandom_range(2, 8)) begin
        address = AW'($urandom);
        burst.push_back(address);
        write_word(address);
      end

      idle($urandom_range(0, 2));
      burst.shuffle();
      foreach (burst[i])
        read_word(burst[i]);

      idle($urandom_range(0, 2));
      repeat ($urandom_range(2, 8)) begin
        address = written[$urandom_range(written.size() - 1)];
        do
          other = AW'($urandom);
        while (other == address);
        cycle(1'b1, address, 1'b1, other);
      end
    end
  endtask

  initial begin
    name = CONTEXT ? "context" : "element";
    if (!$value$plusargs("test=%s", test))
      test = "none";
    name = {name, "_", test};

    idle(2);
    case (test)
      "single":       single();
      "write_read":   write_read();
      "back_to_back": back_to_back();
      default:        error("no such test");
    endcase
    idle(3);

    if (errors == 0 && reads != 0)
      $display("MEM_GATE PASS %s: %0d reads and %0d writes, read data checked in %0d cycles",
               name, reads, writes, checks);
    else
      $error("MEM_GATE FAIL %s: read data wrong in %0d checks, %0d reads and %0d writes", name, errors, reads,
             writes);
    $finish;
  end

endmodule
