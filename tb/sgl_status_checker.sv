`timescale 1ns / 1ps

module sgl_status_checker
  import sgl_tb_pkg::*;
  import sgl_model_pkg::*;
(
  input  logic        clk,
  input  logic        core_flush,
  input  logic        sts_valid,
  output logic        sts_ready,
  input  logic [15:0] sts_wqe,
  input  logic [7:0]  sts_qp,
  input  logic [2:0]  sts_code,
  input  logic [31:0] sts_bytes
);

  int unsigned stall_pct = 0;
  bit armed = 0;

  bit held = 0;
  bit [58:0] held_status = '0;
  int unsigned offer_cycle = 0;
  int unsigned codes[8] = '{0, 0, 0, 0, 0, 0, 0, 0};

  initial
    sts_ready = 0;

  task automatic take_status();
    sgl_wqe wqe;
    int lane;
    lane = sts_qp % NUM_LANES;
    if (!held)
      offer_cycle = cycle;
    if (model.dropped.exists({sts_qp, sts_wqe}))
      fail($sformatf("status of qp %0d wqe %04h, which a core reset dropped", sts_qp, sts_wqe));
    wqe = model.next_status(lane);
    if (wqe == null) begin
      fail($sformatf("status of qp %0d wqe %04h code %0d before its last payload beat, or unexpected",
                     sts_qp, sts_wqe, sts_code));
      return;
    end
    if (sts_wqe != wqe.id || sts_qp != wqe.qp)
      fail($sformatf("lane %0d status for qp %0d wqe %04h, expected %s", lane, sts_qp, sts_wqe,
                     wqe.name()));
    else begin
      if (sts_code != wqe.code())
        fail($sformatf("%s: status code %0d, expected %0d", wqe.name(), sts_code, wqe.code()));
      if (sts_bytes != wqe.sent)
        fail($sformatf("%s: status bytes %0d, %0d sent on pl_", wqe.name(), sts_bytes, wqe.sent));
      if (offer_cycle <= wqe.eom_cycle)
        fail($sformatf("%s: status offered in cycle %0d, last payload beat in cycle %0d", wqe.name(),
                       offer_cycle, wqe.eom_cycle));
    end
    codes[sts_code]++;
    model.statuses++;
    if (sts_code != CODE_OK)
      model.status_errors++;
  endtask

  always @(posedge clk) begin
    if (!armed) begin
      sts_ready <= 0;
    end else if (core_flush) begin
      held = 0;
      sts_ready <= !chance(stall_pct);
    end else begin
      if (held && !(sts_valid === 1'b1 && {sts_wqe, sts_qp, sts_code, sts_bytes} == held_status))
        fail("sts_ changed or dropped before sts_ready");
      if (sts_valid === 1'b1 && sts_ready) begin
        take_status();
        held = 0;
      end else if (sts_valid === 1'b1) begin
        if (!held)
          offer_cycle = cycle;
        held = 1;
        held_status = {sts_wqe, sts_qp, sts_code, sts_bytes};
      end else
        held = 0;
      sts_ready <= !chance(stall_pct);
    end
  end

endmodule
