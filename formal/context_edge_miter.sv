module context_edge_miter (
  input logic        clk,
  input logic        read_enable_next,
  input logic [4:0]  read_address_next,
  input logic        write_enable_next,
  input logic [4:0]  write_address_next,
  input logic [45:0] write_data_next
);

  // macro pins come from rising-edge registers, as in the design
  logic        read_enable;
  logic [4:0]  read_address;
  logic        write_enable;
  logic [4:0]  write_address;
  logic [45:0] write_data;

`ifdef UNREGISTERED_PINS
  assign read_enable   = read_enable_next;
  assign read_address  = read_address_next;
  assign write_enable  = write_enable_next;
  assign write_address = write_address_next;
  assign write_data    = write_data_next;
`else
  always_ff @(posedge clk) begin
    read_enable   <= read_enable_next;
    read_address  <= read_address_next;
    write_enable  <= write_enable_next;
    write_address <= write_address_next;
    write_data    <= write_data_next;
  end
`endif

  logic [45:0] gold_data;
  logic [45:0] mutant_data;

  sgl_mem_ctx gold (
    .clock         (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (gold_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  sgl_mem_ctx_mutant #(.MUTANT(1)) mutant (
    .clock         (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (mutant_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // no read of the word written at the same edge, as proved on the intake and prefetcher
`ifndef NO_COLLISION_ASSUMPTION
  always_comb
    assume (!(read_enable && write_enable && read_address == write_address));
`endif

  // in the low phase the falling edge has already written the word that the rising edge will
  logic [31:0] word_match;

  for (genvar w = 0; w < 32; w++) begin : g_word
    logic written_ahead;

    assign written_ahead = !clk && write_enable && write_address == 5'(w);
    assign word_match[w] = written_ahead ? mutant.u_macro.memory[w] == write_data
                                         : mutant.u_macro.memory[w] == gold.u_macro.memory[w];
  end

  // the run starts in the low phase, so no edge comes before the first rising one
  logic initial_step = 1'b1;

  always_ff @(posedge clk)
    initial_step <= 1'b0;

  always_comb begin
    if (initial_step) begin
      assume (!clk);
      assume (mutant.u_macro.rdata_out == gold.u_macro.rdata_out);
      assume (&word_match);
    end
  end

  always_comb begin
    assert (mutant_data == gold_data);
    assert (&word_match);
  end

endmodule
