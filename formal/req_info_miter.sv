module req_info_miter #(
  parameter int WIDTH = 42,
  parameter int DEPTH = 512
) (
  input logic             clk,
  input logic             rst,
  input logic             scan_en,
  input logic             push,
  input logic [WIDTH-1:0] push_data,
  input logic             pop
);

  localparam int BANKS = DEPTH / 128;

  logic             gold_full;
  logic             gold_full_next;
  logic             gold_head_valid;
  logic [WIDTH-1:0] gold_head_data;
  logic             mutant_full;
  logic             mutant_full_next;
  logic             mutant_head_valid;
  logic [WIDTH-1:0] mutant_head_data;

  sgl_req_info #(
    .WIDTH   (WIDTH),
    .DEPTH   (DEPTH),
    .IN_SRAM (1)
  ) gold (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push_data),
    .full       (gold_full),
    .full_next  (gold_full_next),
    .head_valid (gold_head_valid),
    .head_data  (gold_head_data),
    .pop        (pop)
  );

  sgl_req_info_mutant #(
    .WIDTH   (WIDTH),
    .DEPTH   (DEPTH),
    .IN_SRAM (1)
  ) mutant (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (push_data),
    .full       (mutant_full),
    .full_next  (mutant_full_next),
    .head_valid (mutant_head_valid),
    .head_data  (mutant_head_data),
    .pop        (pop)
  );

  // registers that the two copies share, all but the write index
  typedef struct packed {
    logic [$clog2(DEPTH)-1:0]   write_pointer;
    logic [$clog2(DEPTH)-1:0]   next_pointer;
    logic [$clog2(DEPTH):0]     count;
    logic [WIDTH-1:0]           head_data;
    logic [$clog2(DEPTH):0]     bank_pointer;
    logic                       write_valid;
    logic [WIDTH-1:0]           write_data;
    logic [2*WIDTH-1:0]         front;
    logic [1:0]                 front_count;
    logic [$clog2(DEPTH):0]     fetch_pointer;
    logic [$clog2(DEPTH):0]     fetch_next;
    logic                       read_pending;
    logic [$clog2(DEPTH)-8:0]   read_bank;
  } state_t;

  state_t gold_state;
  state_t mutant_state;

  assign gold_state = '{gold.write_pointer, gold.next_pointer, gold.count, gold.head_data,
                        gold.g_sram.bank_pointer, gold.g_sram.write_valid, gold.g_sram.write_data,
                        gold.g_sram.front, gold.g_sram.front_count, gold.g_sram.fetch_pointer,
                        gold.g_sram.fetch_next, gold.g_sram.read_pending, gold.g_sram.read_bank};
  assign mutant_state = '{mutant.write_pointer, mutant.next_pointer, mutant.count, mutant.head_data,
                          mutant.g_sram.bank_pointer, mutant.g_sram.write_valid, mutant.g_sram.write_data,
                          mutant.g_sram.front, mutant.g_sram.front_count, mutant.g_sram.fetch_pointer,
                          mutant.g_sram.fetch_next, mutant.g_sram.read_pending, mutant.g_sram.read_bank};

  logic index_match;

  assign index_match = !gold.g_sram.write_valid || mutant.g_sram.write_index == gold.g_sram.write_index;

  // Both copies power up in one state, whatever it is, but for the write index while no write
  // is due. The reset is a free input, so the states before the first reset are covered too.
  logic initial_step = 1'b1;

  always_ff @(posedge clk)
    initial_step <= 1'b0;

  always_comb begin
    if (initial_step) begin
      assume (mutant_state == gold_state);
      assume (index_match);
`ifdef EVERY_CYCLE
      assume (mutant.g_sram.write_index == gold.g_sram.write_index);
`endif
    end
  end

  // banks are cut at their pins, so pins equal where the macro reads them give equal read data
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    always_comb begin
      assume (mutant.g_sram.g_bank[k].u_bank.read_data == gold.g_sram.g_bank[k].u_bank.read_data);

      assert (mutant.g_sram.g_bank[k].u_bank.read_enable == gold.g_sram.g_bank[k].u_bank.read_enable);
      assert (mutant.g_sram.g_bank[k].u_bank.read_gate == gold.g_sram.g_bank[k].u_bank.read_gate);
      assert (mutant.g_sram.g_bank[k].u_bank.read_address == gold.g_sram.g_bank[k].u_bank.read_address);
      assert (mutant.g_sram.g_bank[k].u_bank.write_enable == gold.g_sram.g_bank[k].u_bank.write_enable);
      assert (mutant.g_sram.g_bank[k].u_bank.write_gate == gold.g_sram.g_bank[k].u_bank.write_gate);
`ifdef EVERY_CYCLE
      assert (mutant.g_sram.g_bank[k].u_bank.write_address == gold.g_sram.g_bank[k].u_bank.write_address);
`endif
      if (gold.g_sram.g_bank[k].u_bank.write_enable) begin
        assert (mutant.g_sram.g_bank[k].u_bank.write_address == gold.g_sram.g_bank[k].u_bank.write_address);
        assert (mutant.g_sram.g_bank[k].u_bank.write_data == gold.g_sram.g_bank[k].u_bank.write_data);
      end
    end
  end

  always_comb begin
    assert (mutant_full == gold_full);
    assert (mutant_full_next == gold_full_next);
    assert (mutant_head_valid == gold_head_valid);
    assert (mutant_head_data == gold_head_data);
  end

  // the registers stay equal, and so does the write index whenever a write is due
`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (mutant_state == gold_state);
    assert (index_match);
  end
`endif

endmodule
