`timescale 1ns / 1ps

`ifndef SGL_TAG_WIDTH
`define SGL_TAG_WIDTH 8
`endif

module x_after_reset_tb;

  localparam int TAG_WIDTH = `SGL_TAG_WIDTH;

  logic         clk = 0;
  logic         apb_clk = 0;
  logic         rst_n = 0;
  logic         apb_rst_n = 0;
  logic [31:0]  scan_out;
  logic         wqe_ready;
  logic         req_valid;
  logic [63:0]  req_addr;
  logic [12:0]  req_len;
  logic [TAG_WIDTH-1:0] req_tag;
  logic [4:0]   cpl_credit;
  logic         cpl_flush;
  logic         pl_valid;
  logic [511:0] pl_data;
  logic [6:0]   pl_bytes;
  logic         pl_sop;
  logic         pl_eop;
  logic         pl_eom;
  logic         pl_err;
  logic [23:0]  pl_wqe;
  logic         pl_flush;
  logic         xlt_req_valid;
  logic         xlt_req_kind;
  logic [1:0]   xlt_req_lane;
  logic [63:0]  xlt_req_addr;
  logic         xlt_fill_ready;
  logic         xlt_flush;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         sts_valid;
  logic [15:0]  sts_wqe;
  logic [7:0]   sts_qp;
  logic [2:0]   sts_code;
  logic [31:0]  sts_bytes;

  int unsigned  core_reset_cycles = 64;
  int unsigned  apb_reset_cycles = 8;
  int unsigned  errors = 0;

  always #0.339 clk = ~clk;
  always #5 apb_clk = ~apb_clk;

  gorgonea_sgl dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (32'h0),
    .scan_out       (scan_out),
    .wqe_valid      (1'b0),
    .wqe_ready      (wqe_ready),
    .wqe_data       (256'h0),
    .wqe_last       (1'b0),
    .req_valid      (req_valid),
    .req_ready      (1'b1),
    .req_addr       (req_addr),
    .req_len        (req_len),
    .req_tag        (req_tag),
    .cpl_valid      (1'b0),
    .cpl_data       (512'h0),
    .cpl_tag        ('0),
    .cpl_last       (1'b0),
    .cpl_err        (1'b0),
    .cpl_credit     (cpl_credit),
    .cpl_flush      (cpl_flush),
    .pl_valid       (pl_valid),
    .pl_data        (pl_data),
    .pl_bytes       (pl_bytes),
    .pl_sop         (pl_sop),
    .pl_eop         (pl_eop),
    .pl_eom         (pl_eom),
    .pl_err         (pl_err),
    .pl_wqe         (pl_wqe),
    .pl_credit      (1'b0),
    .pl_flush       (pl_flush),
    .xlt_req_valid  (xlt_req_valid),
    .xlt_req_ready  (1'b1),
    .xlt_req_kind   (xlt_req_kind),
    .xlt_req_lane   (xlt_req_lane),
    .xlt_req_addr   (xlt_req_addr),
    .xlt_fill_valid (1'b0),
    .xlt_fill_ready (xlt_fill_ready),
    .xlt_fill_kind  (1'b0),
    .xlt_fill_lane  (2'b0),
    .xlt_fill_data  (64'h0),
    .xlt_fill_err   (1'b0),
    .xlt_fill_last  (1'b0),
    .xlt_flush      (xlt_flush),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'h0),
    .apb_pwdata     (32'h0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .sts_valid      (sts_valid),
    .sts_ready      (1'b1),
    .sts_wqe        (sts_wqe),
    .sts_qp         (sts_qp),
    .sts_code       (sts_code),
    .sts_bytes      (sts_bytes)
  );

  // control outputs: every valid, ready, credit, flush and frame bit
  function automatic logic [22:0] control_outputs();
    return {wqe_ready, req_valid, cpl_credit, cpl_flush, pl_valid, pl_sop, pl_eop, pl_eom, pl_err, pl_flush,
            xlt_req_valid, xlt_fill_ready, xlt_flush, apb_pready, apb_pslverr, apb_irq, sts_valid};
  endfunction

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("apb_reset_cycles=%d", apb_reset_cycles));
    if (core_reset_cycles == 0)
      rst_n = 1;
    if (apb_reset_cycles == 0)
      apb_rst_n = 1;

    fork
      begin
        repeat (core_reset_cycles) @(posedge clk);
        rst_n <= 1;
      end
      begin
        repeat (apb_reset_cycles) @(posedge apb_clk);
        apb_rst_n <= 1;
      end
    join

    // after both resets, with the inputs idle
    repeat (200) begin
      @(negedge clk);
      if ($isunknown(control_outputs())) begin
        errors++;
        if (errors <= 5)
          $display("X CHECK FAIL %0t ns: control outputs %b", $time, control_outputs());
      end
    end

    if (errors == 0)
      $display("X CHECK PASS: no control output unknown in 200 cycles after reset");
    else
      $error("%0d cycles with an unknown control output after reset", errors);
    $finish;
  end

endmodule
