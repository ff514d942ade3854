module sgl_lane #(
  parameter int LANE           = 0,
  parameter int READ_WINDOW    = 32,
  parameter int BEAT_ALLOWANCE = 256,
  parameter bit INFO_IN_SRAM   = 0,
  parameter bit AGE_REGISTER   = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         elem_valid,
  output logic         elem_ready,
  input  logic [127:0] elem_data,
  input  logic         elem_first,
  input  logic         elem_last,
  input  logic [15:0]  elem_wqe,
  input  logic [7:0]   elem_qp,
  input  logic [2:0]   elem_mtu,
  input  logic [2:0]   elem_err,

  output logic         lreq_valid,
  input  logic         lreq_ready,
  output logic [63:0]  lreq_addr,
  output logic [12:0]  lreq_len,
  output logic [$clog2(READ_WINDOW)-1:0] lreq_seq,

  input  logic         cpl_beat_valid,
  input  logic [511:0] cpl_beat_data,
  input  logic         cpl_beat_last,
  input  logic         cpl_beat_err,
  output logic         cpl_credit,
  input  logic         credit_hold,

  output logic         miss_valid,
  input  logic         miss_ready,
  output logic         miss_kind,
  output logic [63:0]  miss_addr,
  input  logic         fill_valid,
  input  logic         fill_kind,
  input  logic [63:0]  fill_data,
  input  logic         fill_err,
  input  logic         fill_last,

  output logic         out_valid,
  output logic         out_aged,
  output logic         out_age_aged,
  output logic         out_next_aged,
  output logic         out_fed,
  output logic         out_next_beat,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [6:0]   out_bytes,
  output logic         out_sop,
  output logic         out_eop,
  output logic         out_eom,
  output logic         out_err,
  output logic [23:0]  out_wqe,

  output logic         lsts_valid,
  input  logic         lsts_ready,
  output logic [15:0]  lsts_wqe,
  output logic [7:0]   lsts_qp,
  output logic [2:0]   lsts_code,
  output logic [31:0]  lsts_bytes,

  input  logic         inval_keys,
  input  logic         inval_pages,
  output logic         inval_done,

  input  logic [11:0]  grant_age
);

  localparam int COUNT_BITS = $clog2(READ_WINDOW) + 1;

  // fill register
  logic fill_valid_q;
  logic fill_kind_q;
  logic [63:0] fill_data_q;
  logic fill_err_q;
  logic fill_last_q;

  always_ff @(posedge clk) begin
    if (rst)
      fill_valid_q <= 1'b0;
    else
      fill_valid_q <= fill_valid;
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_kind_q <= fill_kind;
      fill_data_q <= fill_data;
      fill_err_q <= fill_err;
      fill_last_q <= fill_last;
    end
  end

  // miss request, one outstanding
  logic key_miss_request;
  logic [23:0] key_miss_key;
  logic key_miss_accept;
  logic page_miss_request;
  logic [35:0] page_miss_page;
  logic page_miss_accept;
  logic miss_busy;

  assign page_miss_accept = !miss_busy && page_miss_request;
  assign key_miss_accept = !miss_busy && key_miss_request && !page_miss_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_valid <= 1'b0;
      miss_busy <= 1'b0;
    end else begin
      if (page_miss_accept || key_miss_accept) begin
        miss_valid <= 1'b1;
        miss_busy <= 1'b1;
      end else if (miss_ready) begin
        miss_valid <= 1'b0;
      end
      if (fill_valid_q && (fill_last_q || fill_err_q))
        miss_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (page_miss_accept) begin
      miss_kind <= 1'b1;
      miss_addr <= {16'd0, page_miss_page, 12'd0};
    end else if (key_miss_accept) begin
      miss_kind <= 1'b0;
      miss_addr <= {40'd0, key_miss_key};
    end
  end

  // invalidation
  logic keys_pending;
  logic pages_pending;
  logic requester_idle;
  logic apply;
  logic [COUNT_BITS-1:0] reads_outstanding;
  logic [COUNT_BITS-1:0] inval_wait;
  logic read_done;
  logic key_idle;
  logic xlate_idle;
  logic segmenter_idle;
  logic queue_empty;

  assign read_done = cpl_beat_valid && cpl_beat_last;
  assign requester_idle = key_idle && xlate_idle && segmenter_idle && queue_empty;
  assign apply = (keys_pending || pages_pending) && requester_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      keys_pending <= 1'b0;
      pages_pending <= 1'b0;
      inval_wait <= '0;
      inval_done <= 1'b1;
    end else begin
      if (apply) begin
        keys_pending <= 1'b0;
        pages_pending <= 1'b0;
        inval_wait <= reads_outstanding - COUNT_BITS'(read_done);
      end else if (read_done && inval_wait != '0) begin
        inval_wait <= inval_wait - 1'b1;
      end
      if (inval_keys)
        keys_pending <= 1'b1;
      if (inval_pages)
        pages_pending <= 1'b1;
      inval_done <= !inval_keys && !inval_pages && ((!keys_pending && !pages_pending && inval_wait == '0) || (apply && reads_outstanding == COUNT_BITS'(read_done)));
    end
  end

  // key check
  logic downstream_fault;
  logic checked_valid;
  logic checked_space;
  logic [47:0] checked_va;
  logic [35:0] checked_last_page;
  logic [31:0] checked_len;
  logic checked_first;
  logic checked_last;
  logic [23:0] checked_wqe;
  logic [2:0] checked_mtu;
  logic [2:0] checked_code;

  sgl_key_check u_key_check (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .accept_enable     (!keys_pending && !pages_pending),
    .elem_valid        (elem_valid),
    .elem_ready        (elem_ready),
    .elem_data         (elem_data),
    .elem_first        (elem_first),
    .elem_last         (elem_last),
    .elem_wqe          (elem_wqe),
    .elem_qp           (elem_qp),
    .elem_mtu          (elem_mtu),
    .elem_err          (elem_err),
    .downstream_fault  (downstream_fault),
    .clear_keys        (apply && keys_pending),
    .idle              (key_idle),
    .miss_request      (key_miss_request),
    .miss_key          (key_miss_key),
    .miss_accept       (key_miss_accept),
    .fill_valid        (fill_valid_q && !fill_kind_q),
    .fill_data         (fill_data_q),
    .fill_err          (fill_err_q),
    .fill_last         (fill_last_q),
    .checked_valid     (checked_valid),
    .checked_space     (checked_space),
    .checked_va        (checked_va),
    .checked_last_page (checked_last_page),
    .checked_len       (checked_len),
    .checked_first     (checked_first),
    .checked_last      (checked_last),
    .checked_wqe       (checked_wqe),
    .checked_mtu       (checked_mtu),
    .checked_code      (checked_code)
  );

  // checked elements
  localparam int ELEMENT_WIDTH = 48 + 36 + 32 + 1 + 1 + 24 + 3 + 3;

  logic queue_full;
  logic [2:0] queue_write_pointer;
  logic [2:0] queue_read_pointer;
  logic queue_head_valid;
  logic [ELEMENT_WIDTH-1:0] queue_head;
  logic queue_pop;
  logic [2:0] xlate_pointer;
  logic [ELEMENT_WIDTH-1:0] xlate_element;

  assign checked_space = !queue_full;
  assign queue_empty = !queue_head_valid;

  sgl_lane_elem_queue #(
    .WIDTH (ELEMENT_WIDTH),
    .DEPTH (2)
  ) u_elem_queue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .push          (checked_valid && checked_space),
    .push_data     ({checked_code, checked_mtu, checked_wqe, checked_last, checked_first, checked_len, checked_last_page, checked_va}),
    .full          (queue_full),
    .write_pointer (queue_write_pointer),
    .head_valid    (queue_head_valid),
    .head_data     (queue_head),
    .pop           (queue_pop),
    .read_pointer  (queue_read_pointer),
    .read_address  (xlate_pointer[0]),
    .read_data     (xlate_element)
  );

  // page translation
  logic page_valid;
  logic [35:0] page_address;
  logic page_fault;
  logic page_pop;
  logic xlate_dropping;

  sgl_xlate u_xlate (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .clear_pages           (apply && pages_pending),
    .idle                  (xlate_idle),
    .element_write_pointer (queue_write_pointer),
    .element_pointer       (xlate_pointer),
    .element_first_page    (xlate_element[47:12]),
    .element_last_page     (xlate_element[83:48]),
    .element_last          (xlate_element[117]),
    .element_code          (xlate_element[147:145]),
    .miss_request          (page_miss_request),
    .miss_page             (page_miss_page),
    .miss_accept           (page_miss_accept),
    .fill_valid            (fill_valid_q && fill_kind_q),
    .fill_data             (fill_data_q),
    .fill_err              (fill_err_q),
    .page_valid            (page_valid),
    .page_address          (page_address),
    .page_fault            (page_fault),
    .page_pop              (page_pop),
    .dropping              (xlate_dropping)
  );

  // wqe ends between the key check and the segmenter
  // while the walk drops a faulted wqe and no wqe end is queued, the key check is taking that
  // wqe's elements and drops them without lookups. The term comes from registers alone to keep
  // it off the key compare.
  logic [1:0] queued_ends;
  logic end_pushed;
  logic end_popped;

  assign end_pushed = checked_valid && checked_space && (checked_last || checked_code != 3'd0);
  assign end_popped = queue_pop && (queue_head[117] || queue_head[147:145] != 3'd0);
  assign downstream_fault = xlate_dropping && queued_ends == 2'd0;

  always_ff @(posedge clk) begin
    if (rst)
      queued_ends <= 2'd0;
    else
      queued_ends <= queued_ends + 2'(end_pushed) - 2'(end_popped);
  end

  // segmenter, never ahead of the translation walk
  logic info_push;
  logic [41:0] info_push_data;
  logic info_full;
  logic info_full_next;
  logic packet_ready;
  logic packet_sent;

  sgl_segmenter #(
    .READ_WINDOW    (READ_WINDOW),
    .BEAT_ALLOWANCE (BEAT_ALLOWANCE),
    .AGE_REGISTER   (AGE_REGISTER)
  ) u_segmenter (
    .clk               (clk),
    .rst               (rst),
    .element_valid     (queue_head_valid && queue_read_pointer != xlate_pointer),
    .element_offset    (queue_head[11:0]),
    .element_len       (queue_head[115:84]),
    .element_first     (queue_head[116]),
    .element_last      (queue_head[117]),
    .element_wqe       (queue_head[141:118]),
    .element_mtu       (queue_head[144:142]),
    .element_code      (queue_head[147:145]),
    .element_pop       (queue_pop),
    .page_valid        (page_valid),
    .page_address      (page_address),
    .page_fault        (page_fault),
    .page_pop          (page_pop),
    .lreq_valid        (lreq_valid),
    .lreq_ready        (lreq_ready),
    .lreq_addr         (lreq_addr),
    .lreq_len          (lreq_len),
    .lreq_seq          (lreq_seq),
    .info_push         (info_push),
    .info_data         (info_push_data),
    .info_full         (info_full),
    .info_full_next    (info_full_next),
    .beat_arrived      (cpl_beat_valid),
    .read_done         (read_done),
    .packet_sent       (packet_sent),
    .packet_ready      (packet_ready),
    .packet_aged       (out_aged),
    .packet_age_aged   (out_age_aged),
    .next_packet_aged  (out_next_aged),
    .host_fed          (out_fed),
    .grant_age         (grant_age),
    .reads_outstanding (reads_outstanding),
    .idle              (segmenter_idle)
  );

  // request information fifo
  logic info_valid;
  logic [41:0] info_head;
  logic info_pop;

  sgl_req_info #(
    .WIDTH   (42),
    .DEPTH   (READ_WINDOW),
    .IN_SRAM (INFO_IN_SRAM)
  ) u_req_info (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (info_push),
    .push_data  (info_push_data),
    .full       (info_full),
    .full_next  (info_full_next),
    .head_valid (info_valid),
    .head_data  (info_head),
    .pop        (info_pop)
  );

  // data side
  logic beat_valid;
  logic [511:0] beat_data;
  logic beat_last;
  logic beat_err;
  logic beat_pop;

  sgl_landing_fifo u_landing_fifo (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cpl_beat_valid (cpl_beat_valid),
    .cpl_beat_data  (cpl_beat_data),
    .cpl_beat_last  (cpl_beat_last),
    .cpl_beat_err   (cpl_beat_err),
    .cpl_credit     (cpl_credit),
    .credit_enable  (packet_ready && !credit_hold),
    .head_valid     (beat_valid),
    .head_data      (beat_data),
    .head_last      (beat_last),
    .head_err       (beat_err),
    .pop            (beat_pop)
  );

  sgl_align u_align (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .beat_err     (beat_err),
    .beat_pop     (beat_pop),
    .info_valid   (info_valid),
    .info_data    (info_head),
    .info_pop     (info_pop),
    .packet_ready (packet_ready),
    .packet_sent  (packet_sent),
    .out_valid    (out_valid),
    .out_next     (out_next_beat),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_bytes    (out_bytes),
    .out_sop      (out_sop),
    .out_eop      (out_eop),
    .out_eom      (out_eom),
    .out_err      (out_err),
    .out_wqe      (out_wqe),
    .lsts_valid   (lsts_valid),
    .lsts_ready   (lsts_ready),
    .lsts_wqe     (lsts_wqe),
    .lsts_qp      (lsts_qp),
    .lsts_code    (lsts_code),
    .lsts_bytes   (lsts_bytes)
  );

endmodule
