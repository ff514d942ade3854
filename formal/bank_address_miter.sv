module bank_address_miter (
  input logic        clock,
  input logic        read_enable,
  input logic [6:0]  read_address,
  input logic        write_enable,
  input logic [6:0]  gold_write_address,
  input logic [6:0]  mutant_write_address,
  input logic [63:0] gold_write_data,
  input logic [63:0] mutant_write_data
);

  logic [63:0] gold_data;
  logic [63:0] mutant_data;

  sgl_mem_elem gold (
    .clock         (clock),
    .scan_en       (1'b0),
    .read_enable   (read_enable),
    .read_gate     (read_enable),
    .read_address  (read_address),
    .read_data     (gold_data),
    .write_enable  (write_enable),
    .write_gate    (write_enable),
    .write_address (gold_write_address),
    .write_data    (gold_write_data)
  );

  sgl_mem_elem mutant (
    .clock         (clock),
    .scan_en       (1'b0),
    .read_enable   (read_enable),
    .read_gate     (read_enable),
    .read_address  (read_address),
    .read_data     (mutant_data),
    .write_enable  (write_enable),
    .write_gate    (write_enable),
    .write_address (mutant_write_address),
    .write_data    (mutant_write_data)
  );

  // write address and data are shared only while a write is enabled
  always_comb begin
    if (write_enable) begin
`ifndef ANY_WRITE_ADDRESS
      assume (mutant_write_address == gold_write_address);
`endif
      assume (mutant_write_data == gold_write_data);
    end
  end

  logic [127:0] word_match;

  for (genvar w = 0; w < 128; w++) begin : g_word
    assign word_match[w] = mutant.u_macro.memory[w] == gold.u_macro.memory[w];
  end

  logic initial_step = 1'b1;

  always_ff @(posedge clock)
    initial_step <= 1'b0;

  always_comb begin
    if (initial_step) begin
      assume (mutant_data == gold_data);
      assume (&word_match);
    end
  end

  always_comb begin
    assert (mutant_data == gold_data);
    assert (&word_match);
  end

endmodule
