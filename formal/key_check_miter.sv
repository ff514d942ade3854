module key_check_miter (
  input logic         clk,
  input logic         rst,
  input logic         accept_enable,
  input logic         elem_valid,
  input logic [127:0] elem_data,
  input logic         elem_first,
  input logic         elem_last,
  input logic [15:0]  elem_wqe,
  input logic [7:0]   elem_qp,
  input logic [2:0]   elem_mtu,
  input logic [2:0]   elem_err,
  input logic         downstream_fault,
  input logic         clear_keys,
  input logic         miss_accept,
  input logic         fill_valid,
  input logic [63:0]  fill_data,
  input logic         fill_err,
  input logic         fill_last,
  input logic         checked_space
);

  typedef struct packed {
    logic        elem_ready;
    logic        idle;
    logic        miss_request;
    logic [23:0] miss_key;
    logic        checked_valid;
    logic [47:0] checked_va;
    logic [35:0] checked_last_page;
    logic [31:0] checked_len;
    logic        checked_first;
    logic        checked_last;
    logic [23:0] checked_wqe;
    logic [2:0]  checked_mtu;
    logic [2:0]  checked_code;
  } outputs_t;

  outputs_t gold_out;
  outputs_t mutant_out;

  sgl_key_check gold (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .accept_enable     (accept_enable),
    .elem_valid        (elem_valid),
    .elem_ready        (gold_out.elem_ready),
    .elem_data         (elem_data),
    .elem_first        (elem_first),
    .elem_last         (elem_last),
    .elem_wqe          (elem_wqe),
    .elem_qp           (elem_qp),
    .elem_mtu          (elem_mtu),
    .elem_err          (elem_err),
    .downstream_fault  (downstream_fault),
    .clear_keys        (clear_keys),
    .idle              (gold_out.idle),
    .miss_request      (gold_out.miss_request),
    .miss_key          (gold_out.miss_key),
    .miss_accept       (miss_accept),
    .fill_valid        (fill_valid),
    .fill_data         (fill_data),
    .fill_err          (fill_err),
    .fill_last         (fill_last),
    .checked_valid     (gold_out.checked_valid),
    .checked_space     (checked_space),
    .checked_va        (gold_out.checked_va),
    .checked_last_page (gold_out.checked_last_page),
    .checked_len       (gold_out.checked_len),
    .checked_first     (gold_out.checked_first),
    .checked_last      (gold_out.checked_last),
    .checked_wqe       (gold_out.checked_wqe),
    .checked_mtu       (gold_out.checked_mtu),
    .checked_code      (gold_out.checked_code)
  );

  sgl_key_check_mutant #(.MUTANT(1)) mutant (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .accept_enable     (accept_enable),
    .elem_valid        (elem_valid),
    .elem_ready        (mutant_out.elem_ready),
    .elem_data         (elem_data),
    .elem_first        (elem_first),
    .elem_last         (elem_last),
    .elem_wqe          (elem_wqe),
    .elem_qp           (elem_qp),
    .elem_mtu          (elem_mtu),
    .elem_err          (elem_err),
    .downstream_fault  (downstream_fault),
    .clear_keys        (clear_keys),
    .idle              (mutant_out.idle),
    .miss_request      (mutant_out.miss_request),
    .miss_key          (mutant_out.miss_key),
    .miss_accept       (miss_accept),
    .fill_valid        (fill_valid),
    .fill_data         (fill_data),
    .fill_err          (fill_err),
    .fill_last         (fill_last),
    .checked_valid     (mutant_out.checked_valid),
    .checked_space     (checked_space),
    .checked_va        (mutant_out.checked_va),
    .checked_last_page (mutant_out.checked_last_page),
    .checked_len       (mutant_out.checked_len),
    .checked_first     (mutant_out.checked_first),
    .checked_last      (mutant_out.checked_last),
    .checked_wqe       (mutant_out.checked_wqe),
    .checked_mtu       (mutant_out.checked_mtu),
    .checked_code      (mutant_out.checked_code)
  );

  // element spacing, as proved on the prefetcher, seen by either copy
  logic gold_early;
  logic mutant_early;

  elem_spacing_monitor u_gold_spacing (
    .clk        (clk),
    .elem_valid (elem_valid),
    .elem_ready (gold_out.elem_ready),
    .early      (gold_early)
  );

  elem_spacing_monitor u_mutant_spacing (
    .clk        (clk),
    .elem_valid (elem_valid),
    .elem_ready (mutant_out.elem_ready),
    .early      (mutant_early)
  );

`ifndef NO_SPACING_ASSUMPTION
  always_comb begin
    assume (!gold_early);
    assume (!mutant_early);
  end
`endif

  // both copies power up in one state, whatever it is, and are reset in the first cycle
  logic initial_step = 1'b1;

  always_ff @(posedge clk)
    initial_step <= 1'b0;

  always_comb begin
    if (initial_step) begin
      assume (rst);
      assume (mutant.state == gold.state);
      assume (mutant.spacing == gold.spacing);
      assume (mutant.dropping == gold.dropping);
      assume (mutant.va == gold.va);
      assume (mutant.len == gold.len);
      assume (mutant.len_minus_one == gold.len_minus_one);
      assume (mutant.key == gold.key);
      assume (mutant.first == gold.first);
      assume (mutant.last == gold.last);
      assume (mutant.wqe == gold.wqe);
      assume (mutant.mtu == gold.mtu);
      assume (mutant.err == gold.err);
      assume (mutant.key_valid == gold.key_valid);
      assume (mutant.entry == gold.entry);
      assume (mutant.entry_valid == gold.entry_valid);
      assume (mutant.fill_base == gold.fill_base);
      assume (mutant.fill_fault == gold.fill_fault);
      assume (mutant.va_last == gold.va_last);
      assume (mutant.region_end == gold.region_end);
      assume (mutant.base_ok == gold.base_ok);
    end
  end

  // region macros are cut at their pins, so equal pins give equal read data
  for (genvar i = 0; i < 4; i++) begin : g_region
    always_comb begin
      assume (mutant.g_region[i].u_mem.read_data == gold.g_region[i].u_mem.read_data);

      assert (mutant.g_region[i].u_mem.enable == gold.g_region[i].u_mem.enable);
      assert (mutant.g_region[i].u_mem.gate == gold.g_region[i].u_mem.gate);
      assert (mutant.g_region[i].u_mem.write_enable == gold.g_region[i].u_mem.write_enable);
      assert (mutant.g_region[i].u_mem.address == gold.g_region[i].u_mem.address);
      assert (mutant.g_region[i].u_mem.write_data == gold.g_region[i].u_mem.write_data);
    end
  end

  // outputs, elem_ready where the prefetcher samples it
  always_comb begin
    if (elem_valid)
      assert (mutant_out.elem_ready == gold_out.elem_ready);
    assert (mutant_out.idle == gold_out.idle);
    assert (mutant_out.miss_request == gold_out.miss_request);
    assert (mutant_out.miss_key == gold_out.miss_key);
    assert (mutant_out.checked_valid == gold_out.checked_valid);
    assert (mutant_out.checked_va == gold_out.checked_va);
    assert (mutant_out.checked_last_page == gold_out.checked_last_page);
    assert (mutant_out.checked_len == gold_out.checked_len);
    assert (mutant_out.checked_first == gold_out.checked_first);
    assert (mutant_out.checked_last == gold_out.checked_last);
    assert (mutant_out.checked_wqe == gold_out.checked_wqe);
    assert (mutant_out.checked_mtu == gold_out.checked_mtu);
    assert (mutant_out.checked_code == gold_out.checked_code);
  end

  // every register but the count stays equal, and the count pairs stay few
  always_comb begin
    assert (mutant.state == gold.state);
    assert (mutant.dropping == gold.dropping);
    assert (mutant.va == gold.va);
    assert (mutant.len == gold.len);
    assert (mutant.len_minus_one == gold.len_minus_one);
    assert (mutant.key == gold.key);
    assert (mutant.first == gold.first);
    assert (mutant.last == gold.last);
    assert (mutant.wqe == gold.wqe);
    assert (mutant.mtu == gold.mtu);
    assert (mutant.err == gold.err);
    assert (mutant.key_valid == gold.key_valid);
    assert (mutant.entry == gold.entry);
    assert (mutant.entry_valid == gold.entry_valid);
    assert (mutant.fill_base == gold.fill_base);
    assert (mutant.fill_fault == gold.fill_fault);
    assert (mutant.va_last == gold.va_last);
    assert (mutant.region_end == gold.region_end);
    assert (mutant.base_ok == gold.base_ok);
    assert (mutant.spacing == gold.spacing
            || (mutant.spacing == 2'd0 && (gold.spacing == 2'd1 || gold.spacing == 2'd2))
            || (mutant.spacing == 2'd3 && gold.spacing == 2'd1));
  end

endmodule
