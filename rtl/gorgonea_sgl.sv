`ifndef SGL_NUM_LANES
`define SGL_NUM_LANES 2
`endif
`ifndef SGL_READ_WINDOW
`define SGL_READ_WINDOW 32
`endif
`ifndef SGL_BEAT_ALLOWANCE
`define SGL_BEAT_ALLOWANCE 256
`endif
`ifndef SGL_TAG_WIDTH
`define SGL_TAG_WIDTH 8
`endif
`ifndef SGL_INFO_IN_SRAM
`define SGL_INFO_IN_SRAM 0
`endif
`ifndef SGL_AGE_REGISTER
`define SGL_AGE_REGISTER 0
`endif
`ifndef SGL_RESET_QUIET
`define SGL_RESET_QUIET 0
`endif

module gorgonea_sgl #(
  parameter int NUM_LANES      = `SGL_NUM_LANES,
  parameter int READ_WINDOW    = `SGL_READ_WINDOW,
  parameter int BEAT_ALLOWANCE = `SGL_BEAT_ALLOWANCE,
  parameter int TAG_WIDTH      = `SGL_TAG_WIDTH,
  parameter bit INFO_IN_SRAM   = `SGL_INFO_IN_SRAM,
  parameter bit AGE_REGISTER   = `SGL_AGE_REGISTER,
  parameter int RESET_QUIET    = `SGL_RESET_QUIET
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          apb_clk,
  input  logic          apb_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [31:0]   scan_in,
  output logic [31:0]   scan_out,

  input  logic          wqe_valid,
  output logic          wqe_ready,
  input  logic [255:0]  wqe_data,
  input  logic          wqe_last,

  output logic          req_valid,
  input  logic          req_ready,
  output logic [63:0]   req_addr,
  output logic [12:0]   req_len,
  output logic [TAG_WIDTH-1:0] req_tag,

  input  logic          cpl_valid,
  input  logic [511:0]  cpl_data,
  input  logic [TAG_WIDTH-1:0] cpl_tag,
  input  logic          cpl_last,
  input  logic          cpl_err,
  output logic [4:0]    cpl_credit,
  output logic          cpl_flush,

  output logic          pl_valid,
  output logic [511:0]  pl_data,
  output logic [6:0]    pl_bytes,
  output logic          pl_sop,
  output logic          pl_eop,
  output logic          pl_eom,
  output logic          pl_err,
  output logic [23:0]   pl_wqe,
  input  logic          pl_credit,
  output logic          pl_flush,

  output logic          xlt_req_valid,
  input  logic          xlt_req_ready,
  output logic          xlt_req_kind,
  output logic [1:0]    xlt_req_lane,
  output logic [63:0]   xlt_req_addr,
  input  logic          xlt_fill_valid,
  output logic          xlt_fill_ready,
  input  logic          xlt_fill_kind,
  input  logic [1:0]    xlt_fill_lane,
  input  logic [63:0]   xlt_fill_data,
  input  logic          xlt_fill_err,
  input  logic          xlt_fill_last,
  output logic          xlt_flush,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          apb_irq,

  output logic          sts_valid,
  input  logic          sts_ready,
  output logic [15:0]   sts_wqe,
  output logic [7:0]    sts_qp,
  output logic [2:0]    sts_code,
  output logic [31:0]   sts_bytes
);

  localparam int GROUPS = 4;
  localparam int SEQUENCE_BITS = $clog2(READ_WINDOW);

  logic rst;
  logic apb_rst;

  // scan chains are stitched in the layout flow
  assign scan_out = '0;

  // resets
  sgl_reset_sync u_core_reset (
    .clock     (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (rst)
  );

  sgl_reset_sync u_apb_reset (
    .clock     (apb_clk),
    .reset_n   (apb_rst_n),
    .test_mode (test_mode),
    .reset     (apb_rst)
  );

  // registers and crossings
  logic                 intake_enable;
  logic                 inval_keys;
  logic                 inval_pages;
  logic [NUM_LANES-1:0] inval_done;
  logic [31:0]          wqe_done_count;
  logic [31:0]          wqe_error_count;
  logic                 wqe_error_event;
  logic [11:0]          grant_age;

  sgl_regs #(
    .NUM_LANES    (NUM_LANES),
    .AGE_REGISTER (AGE_REGISTER)
  ) u_regs (
    .apb_clk         (apb_clk),
    .apb_rst         (apb_rst),
    .clk             (clk),
    .rst             (rst),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .intake_enable   (intake_enable),
    .inval_keys      (inval_keys),
    .inval_pages     (inval_pages),
    .inval_done      (inval_done),
    .wqe_done_count  (wqe_done_count),
    .wqe_error_count (wqe_error_count),
    .wqe_error_event (wqe_error_event),
    .grant_age       (grant_age)
  );

  // intake
  logic [3:0]   intake_write_select;
  logic         intake_write_even;
  logic         intake_write_odd;
  logic [6:0]   intake_even_row;
  logic [6:0]   intake_odd_row;
  logic [255:0] intake_write_data;
  logic         intake_context_write;
  logic [4:0]   intake_context_address;
  logic [45:0]  intake_context_data;
  logic [63:0]  intake_close_select;
  logic         intake_close_table;
  logic [4:0]   intake_close_fill;
  logic         intake_close_malformed;
  logic [NUM_LANES-1:0] slot_free;
  logic [NUM_LANES-1:0] slots_full;

  sgl_wqe_intake #(.NUM_LANES(NUM_LANES)) u_intake (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .enable           (intake_enable),
    .wqe_valid        (wqe_valid),
    .wqe_ready        (wqe_ready),
    .wqe_data         (wqe_data),
    .wqe_last         (wqe_last),
    .slot_free        (slot_free),
    .slots_full       (slots_full),
    .write_select     (intake_write_select),
    .write_even       (intake_write_even),
    .write_odd        (intake_write_odd),
    .even_row         (intake_even_row),
    .odd_row          (intake_odd_row),
    .write_data       (intake_write_data),
    .context_write    (intake_context_write),
    .context_address  (intake_context_address),
    .context_data     (intake_context_data),
    .close_select     (intake_close_select),
    .close_table      (intake_close_table),
    .close_fill       (intake_close_fill),
    .close_malformed  (intake_close_malformed)
  );

  // prefetch buffer and context memories, four groups of four banks
  logic [GROUPS-1:0]            elem_read_enable;
  logic [GROUPS-1:0][6:0]       elem_read_address;
  logic [GROUPS-1:0][255:0]     elem_read_data;
  logic [GROUPS-1:0]            elem_write_even;
  logic [GROUPS-1:0]            elem_write_odd;
  logic [GROUPS-1:0][6:0]       elem_even_row;
  logic [GROUPS-1:0][6:0]       elem_odd_row;
  logic [GROUPS-1:0][255:0]     elem_write_data;
  logic [GROUPS-1:0]            context_read_enable;
  logic [GROUPS-1:0][4:0]       context_read_address;
  logic [GROUPS-1:0][45:0]      context_read_data;
  logic [GROUPS-1:0]            context_write_enable;
  logic [GROUPS-1:0][4:0]       context_write_address;
  logic [GROUPS-1:0][45:0]      context_write_data;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar b = 0; b < 4; b++) begin : g_bank
      sgl_mem_elem u_bank (
        .clock         (clk),
        .scan_en       (scan_en),
        .read_enable   (elem_read_enable[g]),
        .read_gate     (elem_read_enable[g]),
        .read_address  (elem_read_address[g]),
        .read_data     (elem_read_data[g][64*b +: 64]),
        .write_enable  (b < 2 ? elem_write_even[g] : elem_write_odd[g]),
        .write_gate    (b < 2 ? elem_write_even[g] : elem_write_odd[g]),
        .write_address (b < 2 ? elem_even_row[g] : elem_odd_row[g]),
        .write_data    (elem_write_data[g][64*b +: 64])
      );
    end

    sgl_mem_ctx u_context (
      .clock         (clk),
      .scan_en       (scan_en),
      .read_enable   (context_read_enable[g]),
      .read_gate     (context_read_enable[g]),
      .read_address  (context_read_address[g]),
      .read_data     (context_read_data[g]),
      .write_enable  (context_write_enable[g]),
      .write_gate    (context_write_enable[g]),
      .write_address (context_write_address[g]),
      .write_data    (context_write_data[g])
    );
  end

  // prefetcher and element streams
  logic                        table_req_valid;
  logic                        table_req_ready;
  logic [63:0]                 table_req_addr;
  logic [12:0]                 table_req_len;
  logic [4:0]                  table_req_seq;
  logic                        table_beat_valid;
  logic                        table_credit;
  logic [511:0]                beat_data;
  logic                        beat_last;
  logic                        beat_err;

  logic [NUM_LANES-1:0]        elem_valid;
  logic [NUM_LANES-1:0]        elem_ready;
  logic [NUM_LANES-1:0][127:0] elem_data;
  logic [NUM_LANES-1:0]        elem_first;
  logic [NUM_LANES-1:0]        elem_last;
  logic [NUM_LANES-1:0][15:0]  elem_wqe;
  logic [NUM_LANES-1:0][7:0]   elem_qp;
  logic [NUM_LANES-1:0][2:0]   elem_mtu;
  logic [NUM_LANES-1:0][2:0]   elem_err;

  sgl_prefetch #(.NUM_LANES(NUM_LANES)) u_prefetch (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .intake_write_select    (intake_write_select),
    .intake_write_even      (intake_write_even),
    .intake_write_odd       (intake_write_odd),
    .intake_even_row        (intake_even_row),
    .intake_odd_row         (intake_odd_row),
    .intake_write_data      (intake_write_data),
    .intake_context_write   (intake_context_write),
    .intake_context_address (intake_context_address),
    .intake_context_data    (intake_context_data),
    .intake_close_select    (intake_close_select),
    .intake_close_table     (intake_close_table),
    .intake_close_fill      (intake_close_fill),
    .intake_close_malformed (intake_close_malformed),
    .slot_free              (slot_free),
    .elem_read_enable       (elem_read_enable),
    .elem_read_address      (elem_read_address),
    .elem_read_data         (elem_read_data),
    .elem_write_even        (elem_write_even),
    .elem_write_odd         (elem_write_odd),
    .elem_even_row          (elem_even_row),
    .elem_odd_row           (elem_odd_row),
    .elem_write_data        (elem_write_data),
    .context_read_enable    (context_read_enable),
    .context_read_address   (context_read_address),
    .context_read_data      (context_read_data),
    .context_write_enable   (context_write_enable),
    .context_write_address  (context_write_address),
    .context_write_data     (context_write_data),
    .req_valid              (table_req_valid),
    .req_ready              (table_req_ready),
    .req_addr               (table_req_addr),
    .req_len                (table_req_len),
    .req_seq                (table_req_seq),
    .beat_valid             (table_beat_valid),
    .beat_data              (beat_data),
    .beat_err               (beat_err),
    .beat_credit            (table_credit),
    .elem_valid             (elem_valid),
    .elem_ready             (elem_ready),
    .elem_data              (elem_data),
    .elem_first             (elem_first),
    .elem_last              (elem_last),
    .elem_wqe               (elem_wqe),
    .elem_qp                (elem_qp),
    .elem_mtu               (elem_mtu),
    .elem_err               (elem_err)
  );

  // lanes
  logic                        credit_hold;
  logic [NUM_LANES-1:0]        lreq_valid;
  logic [NUM_LANES-1:0]        lreq_ready;
  logic [NUM_LANES-1:0][63:0]  lreq_addr;
  logic [NUM_LANES-1:0][12:0]  lreq_len;
  logic [NUM_LANES-1:0][SEQUENCE_BITS-1:0] lreq_seq;
  logic [NUM_LANES-1:0]        lane_beat_valid;
  logic [NUM_LANES-1:0]        lane_credit;
  logic [NUM_LANES-1:0]        miss_valid;
  logic [NUM_LANES-1:0]        miss_ready;
  logic [NUM_LANES-1:0]        miss_kind;
  logic [NUM_LANES-1:0][63:0]  miss_addr;
  logic [NUM_LANES-1:0]        fill_valid;
  logic                        fill_kind;
  logic [63:0]                 fill_data;
  logic                        fill_err;
  logic                        fill_last;
  logic [NUM_LANES-1:0]        out_valid;
  logic [NUM_LANES-1:0]        out_aged;
  logic [NUM_LANES-1:0]        out_age_aged;
  logic [NUM_LANES-1:0]        out_next_aged;
  logic [NUM_LANES-1:0]        out_fed;
  logic [NUM_LANES-1:0]        out_next_beat;
  logic [NUM_LANES-1:0]        out_ready;
  logic [NUM_LANES-1:0][511:0] out_data;
  logic [NUM_LANES-1:0][6:0]   out_bytes;
  logic [NUM_LANES-1:0]        out_sop;
  logic [NUM_LANES-1:0]        out_eop;
  logic [NUM_LANES-1:0]        out_eom;
  logic [NUM_LANES-1:0]        out_err;
  logic [NUM_LANES-1:0][23:0]  out_wqe;
  logic [NUM_LANES-1:0]        lsts_valid;
  logic [NUM_LANES-1:0]        lsts_ready;
  logic [NUM_LANES-1:0][15:0]  lsts_wqe;
  logic [NUM_LANES-1:0][7:0]   lsts_qp;
  logic [NUM_LANES-1:0][2:0]   lsts_code;
  logic [NUM_LANES-1:0][31:0]  lsts_bytes;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    sgl_lane #(
      .LANE           (l),
      .READ_WINDOW    (READ_WINDOW),
      .BEAT_ALLOWANCE (BEAT_ALLOWANCE),
      .INFO_IN_SRAM   (INFO_IN_SRAM),
      .AGE_REGISTER   (AGE_REGISTER)
    ) u_lane (
      .clk            (clk),
      .rst            (rst),
      .scan_en        (scan_en),
      .elem_valid     (elem_valid[l]),
      .elem_ready     (elem_ready[l]),
      .elem_data      (elem_data[l]),
      .elem_first     (elem_first[l]),
      .elem_last      (elem_last[l]),
      .elem_wqe       (elem_wqe[l]),
      .elem_qp        (elem_qp[l]),
      .elem_mtu       (elem_mtu[l]),
      .elem_err       (elem_err[l]),
      .lreq_valid     (lreq_valid[l]),
      .lreq_ready     (lreq_ready[l]),
      .lreq_addr      (lreq_addr[l]),
      .lreq_len       (lreq_len[l]),
      .lreq_seq       (lreq_seq[l]),
      .cpl_beat_valid (lane_beat_valid[l]),
      .cpl_beat_data  (beat_data),
      .cpl_beat_last  (beat_last),
      .cpl_beat_err   (beat_err),
      .cpl_credit     (lane_credit[l]),
      .credit_hold    (credit_hold),
      .miss_valid     (miss_valid[l]),
      .miss_ready     (miss_ready[l]),
      .miss_kind      (miss_kind[l]),
      .miss_addr      (miss_addr[l]),
      .fill_valid     (fill_valid[l]),
      .fill_kind      (fill_kind),
      .fill_data      (fill_data),
      .fill_err       (fill_err),
      .fill_last      (fill_last),
      .out_valid      (out_valid[l]),
      .out_aged       (out_aged[l]),
      .out_age_aged   (out_age_aged[l]),
      .out_next_aged  (out_next_aged[l]),
      .out_fed        (out_fed[l]),
      .out_next_beat  (out_next_beat[l]),
      .out_ready      (out_ready[l]),
      .out_data       (out_data[l]),
      .out_bytes      (out_bytes[l]),
      .out_sop        (out_sop[l]),
      .out_eop        (out_eop[l]),
      .out_eom        (out_eom[l]),
      .out_err        (out_err[l]),
      .out_wqe        (out_wqe[l]),
      .lsts_valid     (lsts_valid[l]),
      .lsts_ready     (lsts_ready[l]),
      .lsts_wqe       (lsts_wqe[l]),
      .lsts_qp        (lsts_qp[l]),
      .lsts_code      (lsts_code[l]),
      .lsts_bytes     (lsts_bytes[l]),
      .inval_keys     (inval_keys),
      .inval_pages    (inval_pages),
      .inval_done     (inval_done[l]),
      .grant_age      (grant_age)
    );
  end

  // host read requests, held during the quiet period after a core reset
  logic request_hold;

  sgl_req_arb #(
    .NUM_LANES (NUM_LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_req_arb (
    .clk         (clk),
    .rst         (rst),
    .hold        (request_hold),
    .table_valid (table_req_valid),
    .table_ready (table_req_ready),
    .table_addr  (table_req_addr),
    .table_len   (table_req_len),
    .table_seq   (table_req_seq),
    .lreq_valid  (lreq_valid),
    .lreq_ready  (lreq_ready),
    .lreq_addr   (lreq_addr),
    .lreq_len    (lreq_len),
    .lreq_seq    (lreq_seq),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_addr    (req_addr),
    .req_len     (req_len),
    .req_tag     (req_tag)
  );

  // completions
  sgl_cpl_route #(
    .NUM_LANES   (NUM_LANES),
    .TAG_WIDTH   (TAG_WIDTH),
    .RESET_QUIET (RESET_QUIET)
  ) u_cpl_route (
    .clk              (clk),
    .rst              (rst),
    .cpl_valid        (cpl_valid),
    .cpl_data         (cpl_data),
    .cpl_tag          (cpl_tag),
    .cpl_last         (cpl_last),
    .cpl_err          (cpl_err),
    .cpl_credit       (cpl_credit),
    .cpl_flush        (cpl_flush),
    .request_hold     (request_hold),
    .credit_hold      (credit_hold),
    .lane_beat_valid  (lane_beat_valid),
    .table_beat_valid (table_beat_valid),
    .beat_data        (beat_data),
    .beat_last        (beat_last),
    .beat_err         (beat_err),
    .lane_credit      (lane_credit),
    .table_credit     (table_credit)
  );

  // payload bus
  sgl_pl_arb #(.NUM_LANES(NUM_LANES)) u_pl_arb (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .out_valid  (out_valid),
    .out_aged   (out_aged),
    .out_age_aged (out_age_aged),
    .out_next_aged (out_next_aged),
    .out_fed    (out_fed),
    .out_next_beat (out_next_beat),
    .slots_full (slots_full),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_bytes  (out_bytes),
    .out_sop    (out_sop),
    .out_eop    (out_eop),
    .out_eom    (out_eom),
    .out_err    (out_err),
    .out_wqe    (out_wqe),
    .pl_valid   (pl_valid),
    .pl_data    (pl_data),
    .pl_bytes   (pl_bytes),
    .pl_sop     (pl_sop),
    .pl_eop     (pl_eop),
    .pl_eom     (pl_eom),
    .pl_err     (pl_err),
    .pl_wqe     (pl_wqe),
    .pl_credit  (pl_credit),
    .pl_flush   (pl_flush)
  );

  // translation misses
  sgl_miss_port #(.NUM_LANES(NUM_LANES)) u_miss_port (
    .clk            (clk),
    .rst            (rst),
    .miss_valid     (miss_valid),
    .miss_ready     (miss_ready),
    .miss_kind      (miss_kind),
    .miss_addr      (miss_addr),
    .fill_valid     (fill_valid),
    .fill_kind      (fill_kind),
    .fill_data      (fill_data),
    .fill_err       (fill_err),
    .fill_last      (fill_last),
    .xlt_req_valid  (xlt_req_valid),
    .xlt_req_ready  (xlt_req_ready),
    .xlt_req_kind   (xlt_req_kind),
    .xlt_req_lane   (xlt_req_lane),
    .xlt_req_addr   (xlt_req_addr),
    .xlt_fill_valid (xlt_fill_valid),
    .xlt_fill_ready (xlt_fill_ready),
    .xlt_fill_kind  (xlt_fill_kind),
    .xlt_fill_lane  (xlt_fill_lane),
    .xlt_fill_data  (xlt_fill_data),
    .xlt_fill_err   (xlt_fill_err),
    .xlt_fill_last  (xlt_fill_last),
    .xlt_flush      (xlt_flush)
  );

  // status
  sgl_status #(.NUM_LANES(NUM_LANES)) u_status (
    .clk             (clk),
    .rst             (rst),
    .lsts_valid      (lsts_valid),
    .lsts_ready      (lsts_ready),
    .lsts_wqe        (lsts_wqe),
    .lsts_qp         (lsts_qp),
    .lsts_code       (lsts_code),
    .lsts_bytes      (lsts_bytes),
    .sts_valid       (sts_valid),
    .sts_ready       (sts_ready),
    .sts_wqe         (sts_wqe),
    .sts_qp          (sts_qp),
    .sts_code        (sts_code),
    .sts_bytes       (sts_bytes),
    .wqe_done_count  (wqe_done_count),
    .wqe_error_count (wqe_error_count),
    .wqe_error_event (wqe_error_event)
  );

endmodule
