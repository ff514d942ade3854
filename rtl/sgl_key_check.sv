module sgl_key_check (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         accept_enable,
  input  logic         elem_valid,
  output logic         elem_ready,
  input  logic [127:0] elem_data,
  input  logic         elem_first,
  input  logic         elem_last,
  input  logic [15:0]  elem_wqe,
  input  logic [7:0]   elem_qp,
  input  logic [2:0]   elem_mtu,
  input  logic [2:0]   elem_err,
  input  logic         downstream_fault,

  input  logic         clear_keys,
  output logic         idle,

  output logic         miss_request,
  output logic [23:0]  miss_key,
  input  logic         miss_accept,
  input  logic         fill_valid,
  input  logic [63:0]  fill_data,
  input  logic         fill_err,
  input  logic         fill_last,

  output logic         checked_valid,
  input  logic         checked_space,
  output logic [47:0]  checked_va,
  output logic [35:0]  checked_last_page,
  output logic [31:0]  checked_len,
  output logic         checked_first,
  output logic         checked_last,
  output logic [23:0]  checked_wqe,
  output logic [2:0]   checked_mtu,
  output logic [2:0]   checked_code
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DATA,
    COMPARE,
    CHECK,
    MISS,
    FILL
  } state_t;

  state_t state;
  logic [1:0] spacing;
  logic dropping;

  // element under check
  logic [63:0] va;
  logic [31:0] len;
  logic [31:0] len_minus_one;
  logic [23:0] key;
  logic first;
  logic last;
  logic [23:0] wqe;
  logic [2:0] mtu;
  logic [2:0] err;

  // region cache
  logic [63:0] key_valid;
  logic [3:0][27:0] read_data;
  logic [111:0] entry;
  logic entry_valid;
  logic [47:0] fill_base;
  logic fill_fault;
  logic ram_enable;
  logic ram_write;
  logic [111:0] write_entry;

  // compare results
  logic hit;
  logic [64:0] va_last;
  logic [48:0] region_end;
  logic base_ok;
  logic end_ok;
  logic upper_fault;
  logic [2:0] code;

  logic pushing;
  logic accept;
  logic drop_now;
  logic skip_now;

  // element handshake
  assign pushing = state == CHECK && checked_space;
  assign elem_ready = accept_enable && spacing == 2'd0 && (state == IDLE || pushing);
  assign accept = elem_valid && elem_ready;
  assign drop_now = pushing ? (code != 3'd0 && !last) : dropping;
  assign skip_now = downstream_fault && !(state != IDLE && last);
  assign idle = state == IDLE;

  // region cache macros
  assign ram_enable = state == READ || ram_write;
  assign ram_write = state == FILL && fill_valid && fill_last && !fill_err;
  assign write_entry = {6'd0, key[23:6], fill_base, fill_data[39:0]};

  for (genvar i = 0; i < 4; i++) begin : g_region
    sgl_mem_region u_mem (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (ram_enable),
      .gate         (ram_enable),
      .write_enable (ram_write),
      .address      (key[5:0]),
      .write_data   (write_entry[28*i +: 28]),
      .read_data    (read_data[i])
    );
  end

  // entry fields: length [39:0], base [87:40], tag [105:88]
  assign hit = entry_valid && entry[105:88] == key[23:6];

  assign end_ok = va_last[64:49] == 16'd0 && va_last[48:0] < region_end;
  assign upper_fault = va_last[64:48] != 17'd0;

  always_comb begin
    if (err != 3'd0)
      code = err;
    else if (fill_fault || !base_ok || !end_ok)
      code = 3'd1;
    else if (upper_fault)
      code = 3'd2;
    else
      code = 3'd0;
  end

  // state machine
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      spacing <= 2'd0;
      dropping <= 1'b0;
      fill_fault <= 1'b0;
    end else begin
      if (accept)
        spacing <= 2'd3;
      else if (spacing != 2'd0)
        spacing <= spacing - 2'd1;

      case (state)
        READ:
          state <= DATA;
        DATA:
          state <= COMPARE;
        COMPARE:
          if (!hit && err == 3'd0)
            state <= MISS;
          else
            state <= CHECK;
        MISS:
          if (miss_accept)
            state <= FILL;
        FILL:
          if (fill_valid && fill_err) begin
            fill_fault <= 1'b1;
            state <= CHECK;
          end else if (fill_valid && fill_last) begin
            state <= READ;
          end
        CHECK:
          if (pushing)
            state <= IDLE;
        default:
          state <= IDLE;
      endcase

      if (pushing)
        dropping <= drop_now;

      // after a fault met downstream the last element goes on unchecked, to end the wqe there
      if (accept && drop_now) begin
        if (elem_last)
          dropping <= 1'b0;
      end else if (accept && skip_now) begin
        if (elem_last)
          state <= CHECK;
      end else if (accept) begin
        state <= READ;
        fill_fault <= 1'b0;
      end
    end
  end

  // element register
  always_ff @(posedge clk) begin
    if (accept) begin
      va <= elem_data[63:0];
      len <= elem_data[95:64];
      key <= elem_data[119:96];
      first <= elem_first;
      last <= elem_last;
      wqe <= {elem_qp, elem_wqe};
      mtu <= elem_mtu;
      err <= elem_err;
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (rst || clear_keys)
      key_valid <= '0;
    else if (ram_write)
      key_valid[key[5:0]] <= 1'b1;
  end

  // lookup pipeline
  // the sums run every cycle without an enable, and settle one stage after their inputs
  always_ff @(posedge clk) begin
    if (state == READ)
      entry_valid <= key_valid[key[5:0]];

    if (state == DATA)
      entry <= read_data;

    len_minus_one <= len - 32'd1;
    va_last <= {1'b0, va} + {33'd0, len_minus_one};
    region_end <= {1'b0, entry[87:40]} + {9'd0, entry[39:0]};
    base_ok <= {16'd0, entry[87:40]} <= va;

    if (state == FILL && fill_valid && !fill_last)
      fill_base <= fill_data[47:0];
  end

  // miss request
  assign miss_request = state == MISS;
  assign miss_key = key;

  // checked element
  assign checked_valid = state == CHECK;
  assign checked_va = va[47:0];
  assign checked_last_page = va_last[47:12];
  assign checked_len = len;
  assign checked_first = first;
  assign checked_last = last;
  assign checked_wqe = wqe;
  assign checked_mtu = mtu;
  assign checked_code = code;

endmodule
