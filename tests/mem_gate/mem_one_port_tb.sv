`timescale 1ns / 1ps

module mem_one_port_tb #(
  parameter bit PAGE = 0
);

  localparam int AW = PAGE ? 8 : 6;
  localparam int DW = PAGE ? 64 : 28;
  localparam int WORDS = 1 << AW;

  logic          clock = 0;
  logic          enable = 0;
  logic          write_enable = 0;
  logic [AW-1:0] address = '0;
  logic [DW-1:0] write_data = '0;
  logic [DW-1:0] read_data;

  always #1 clock = ~clock;

  // the gate takes the chip select, as in the design
  if (PAGE) begin : g_page
    sgl_mem_page u_memory (
      .clk          (clock),
      .scan_en      (1'b0),
      .enable       (enable),
      .gate         (enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data)
    );
  end else begin : g_region
    sgl_mem_region u_memory (
      .clk          (clock),
      .scan_en      (1'b0),
      .enable       (enable),
      .gate         (enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data)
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

  // reference model: every access reads the word from before its own write, and a read
  // of a word not yet written leaves the read data unknown until the next access
  logic [DW-1:0] model [WORDS];
  logic [DW-1:0] expected;
  logic          expected_valid = 1'b0;
  int unsigned   reads = 0;
  int unsigned   writes = 0;
  int unsigned   checks = 0;

  always @(posedge clock) begin
    if (enable) begin
      expected <= model[address];
      expected_valid <= !$isunknown(model[address]);
      if (write_enable) begin
        model[address] <= write_data;
        writes++;
      end else begin
        if ($isunknown(model[address]))
          error($sformatf("the test read word %0d before writing it", address));
        reads++;
      end
    end
  end

  always @(negedge clock) begin
    if (expected_valid) begin
      checks++;
      if (read_data !== expected)
        error($sformatf("read data %h, expected %h", read_data, expected));
    end
  end

  // stimulus
  int unsigned   serial = 0;
  logic [AW-1:0] written [$];

  function automatic logic [DW-1:0] next_data();
    serial++;
    return DW'({$urandom, $urandom, 16'(serial)});
  endfunction

  function automatic logic [AW-1:0] written_address(logic [AW-1:0] other);
    logic [AW-1:0] choice;
    do
      choice = written[$urandom_range(written.size() - 1)];
    while (choice == other && written.size() > 1);
    return choice;
  endfunction

  // the pins of one cycle, driven from the rising edge like the design's registers
  task automatic cycle(logic access, logic write, logic [AW-1:0] at);
    @(posedge clock);
    enable <= access;
    write_enable <= access ? write : 1'($urandom);
    address <= access ? at : AW'($urandom);
    write_data <= next_data();
    if (access && write)
      written.push_back(at);
  endtask

  task automatic idle(int unsigned length);
    repeat (length)
      cycle(1'b0, 1'b0, '0);
  endtask

  task automatic write_word(logic [AW-1:0] at);
    cycle(1'b1, 1'b1, at);
  endtask

  task automatic read_word(logic [AW-1:0] at);
    cycle(1'b1, 1'b0, at);
  endtask

  // isolated writes and reads
  task automatic single();
    logic [AW-1:0] at;
    for (int k = 0; k < 40; k++) begin
      at = AW'($urandom);
      idle($urandom_range(2, 4));
      write_word(at);
      idle($urandom_range(2, 4));
      read_word(at);
      idle($urandom_range(2, 4));
      read_word(written_address(at));
    end
  endtask

  // bursts of writes and of reads, a write read back in the next cycle as a page-cache fill
  // and its replay are, and random mixes
  task automatic back_to_back();
    logic [AW-1:0] burst [$];
    logic [AW-1:0] at;
    for (int k = 0; k < 30; k++) begin
      burst.delete();
      idle($urandom_range(0, 3));
      repeat ($urandom_range(2, 8)) begin
        at = AW'($urandom);
        burst.push_back(at);
        write_word(at);
      end

      idle($urandom_range(0, 2));
      burst.shuffle();
      foreach (burst[i])
        read_word(burst[i]);

      idle($urandom_range(0, 2));
      repeat ($urandom_range(2, 6)) begin
        at = AW'($urandom);
        write_word(at);
        read_word(at);
      end

      idle($urandom_range(0, 2));
      repeat ($urandom_range(4, 12)) begin
        if ($urandom_range(1))
          write_word(AW'($urandom));
        else
          read_word(written_address(at));
      end
    end
  endtask

  initial begin
    name = PAGE ? "page" : "region";
    if (!$value$plusargs("test=%s", test))
      test = "none";
    name = {name, "_", test};

    idle(2);
    case (test)
      "single":       single();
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
