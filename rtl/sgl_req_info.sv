module sgl_req_info #(
  parameter int WIDTH = 43,
  parameter int DEPTH = 32,
  parameter bit IN_SRAM = 0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             full_next,

  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  localparam int AW = $clog2(DEPTH);
  // entries held in registers; in SRAM the banks hold them
  localparam int REGISTER_ENTRIES = IN_SRAM ? 0 : DEPTH;

  logic [WIDTH-1:0] entries [DEPTH];
  logic [AW-1:0] write_pointer;
  logic [AW-1:0] next_pointer;
  logic [AW:0] count;
  logic load_head;
  logic sram_head_valid;
  logic sram_load_head;
  logic [WIDTH-1:0] sram_head_next;

  assign full = count == DEPTH[AW:0];
  assign full_next = (full && !pop) || (count == DEPTH[AW:0] - 1'b1 && push && !pop);
  assign head_valid = IN_SRAM ? sram_head_valid : count != '0;

  // the head register follows the entry at the read pointer
  assign load_head = IN_SRAM ? sram_load_head : (push && (count == '0 || (pop && count == 'd1))) || (pop && count > 'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      next_pointer <= 'd1;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        next_pointer <= next_pointer + 1'b1;
      count <= count + {{AW{1'b0}}, push} - {{AW{1'b0}}, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (load_head) begin
      if (IN_SRAM)
        head_data <= sram_head_next;
      else if (pop && count > 'd1)
        head_data <= entries[next_pointer];
      else
        head_data <= push_data;
    end
  end

  // one clock gate per entry
  for (genvar i = 0; i < REGISTER_ENTRIES; i++) begin : g_entry
    logic entry_clock;

    sgl_icg u_icg (
      .clock       (clk),
      .enable      ((push && write_pointer == i) || rst),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clock) begin
      value <= push_data;
    end

    assign entries[i] = value;
  end

  // entries in SRAM banks behind a write register, with a front queue for the head
  if (IN_SRAM) begin : g_sram
    localparam int BANKS = DEPTH / 128;

    // write register beside the banks, written a cycle after the push
    logic [AW:0]      bank_pointer;
    logic             write_valid;
    logic [AW-1:0]    write_index;
    logic [WIDTH-1:0] write_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_pointer <= '0;
        write_valid <= 1'b0;
      end else begin
        write_valid <= push;
        if (push)
          bank_pointer <= bank_pointer + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        write_index <= bank_pointer[AW-1:0];
        write_data <= push_data;
      end
    end

    // front queue of three entries: the head register, then two more
    logic [2:1][WIDTH-1:0] front;
    logic [1:0]            front_count;
    logic                  front_room;

    assign sram_head_valid = front_count != 2'd0;

    // a full front takes no bypass even with a pop, so that the pop reaches neither the fetch
    // pointer nor the bank pins; the entry then follows from the write register a cycle later
    assign front_room = front_count != 2'd3;

    // entries not yet in the front, read from the banks once written
    logic [AW:0]            fetch_pointer;
    logic [AW:0]            fetch_next;
    logic                   backlog_empty;
    logic                   backlog_single;
    logic                   readable;
    logic                   read_issue;
    logic                   read_pending;
    logic [AW-8:0]          read_bank;
    logic                   write_bypass;
    logic                   push_bypass;
    logic                   insert;
    logic                   insert_second;
    logic [WIDTH-1:0]       insert_data;
    logic [BANKS-1:0][63:0] read_data;

    assign backlog_empty = bank_pointer == fetch_pointer;
    assign backlog_single = bank_pointer == fetch_next;

    // The write register holds the newest entry, so a single entry behind the front enters
    // from it, beside a returning read while the front has room for both, because a read would
    // bring it a cycle late. An entry written at the end of this cycle is not read, since the
    // read would return the old row.
    assign readable = !backlog_empty && !(backlog_single && write_valid);
    assign write_bypass = backlog_single && (read_pending ? front_count <= 2'd1 : front_room);
    assign read_issue = readable && !write_bypass && {1'b0, front_count} + {2'd0, read_pending} <= 3'd2;
    assign push_bypass = !read_pending && backlog_empty && push && front_room;
    assign insert = read_pending || write_bypass || push_bypass;
    assign insert_second = read_pending && write_bypass;

    always_comb begin
      if (read_pending)
        insert_data = read_data[read_bank][WIDTH-1:0];
      else if (write_bypass)
        insert_data = write_data;
      else
        insert_data = push_data;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        fetch_pointer <= '0;
        fetch_next <= 'd1;
        read_pending <= 1'b0;
        front_count <= 2'd0;
      end else begin
        if (read_issue || write_bypass || push_bypass) begin
          fetch_pointer <= fetch_next;
          fetch_next <= fetch_next + 1'b1;
        end
        read_pending <= read_issue;
        front_count <= front_count + {1'b0, insert} + {1'b0, insert_second} - {1'b0, pop};
      end
    end

    always_ff @(posedge clk) begin
      if (read_issue)
        read_bank <= fetch_pointer[AW-1:7];
    end

    // a pop moves the front down, and entries go in behind the last one that stays
    logic [1:0] insert_position;

    assign insert_position = front_count - {1'b0, pop};

    assign sram_load_head = (insert && insert_position == 2'd0) || pop;
    assign sram_head_next = insert && insert_position == 2'd0 ? insert_data : front[1];

    always_ff @(posedge clk) begin
      if (insert && insert_position == 2'd1)
        front[1] <= insert_data;
      else if (insert_second && insert_position == 2'd0)
        front[1] <= write_data;
      else if (pop)
        front[1] <= front[2];
      if (insert && insert_position == 2'd2)
        front[2] <= insert_data;
      else if (insert_second && insert_position == 2'd1)
        front[2] <= write_data;
    end

    // banks of 128 rows, entry index bits 8:7 choose the bank
    for (genvar k = 0; k < BANKS; k++) begin : g_bank
      sgl_mem_elem u_bank (
        .clock         (clk),
        .scan_en       (scan_en),
        .read_enable   (read_issue && fetch_pointer[AW-1:7] == (AW-7)'(k)),
        .read_gate     (read_issue && fetch_pointer[AW-1:7] == (AW-7)'(k)),
        .read_address  (fetch_pointer[6:0]),
        .read_data     (read_data[k]),
        .write_enable  (write_valid && write_index[AW-1:7] == (AW-7)'(k)),
        .write_gate    (write_valid && write_index[AW-1:7] == (AW-7)'(k)),
        .write_address (write_index[6:0]),
        .write_data    (64'(write_data))
      );
    end
  end else begin : g_registers
    assign sram_head_valid = 1'b0;
    assign sram_load_head = 1'b0;
    assign sram_head_next = '0;
  end

endmodule
