`timescale 1ns / 1ps

module sgl_wqe_driver
  import sgl_tb_pkg::*;
  import sgl_model_pkg::*;
(
  input  logic         clk,
  input  logic         core_flush,
  output logic         wqe_valid,
  input  logic         wqe_ready,
  output logic [255:0] wqe_data,
  output logic         wqe_last
);

  int unsigned gap_pct = 0;
  bit armed = 0;
  bit pause = 0;
  bit blocked = 0;
  // beat of the current wqe that is held back, -1 for none
  int stop_beat = -1;

  sgl_wqe queue[$];
  sgl_wqe current;
  bit active = 0;
  int beat = 0;
  int unsigned wqes_taken = 0;
  int unsigned first_take_cycle = 0;
  bit after_flush = 0;
  sgl_wqe dropped_wqe;
  int dropped_beats = 0;

  initial begin
    wqe_valid = 0;
    wqe_data = '0;
    wqe_last = 0;
  end

  function automatic void send(sgl_wqe wqe);
    queue.push_back(wqe);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !active;
  endfunction

  always @(posedge clk) begin
    if (!armed) begin
      wqe_valid <= 0;
    end else begin
      bit just_taken;
      just_taken = 0;
      if (core_flush) begin
        after_flush = 1;
        if (wqe_valid && wqe_ready === 1'b1)
          fail("wqe_ready high while the core is in reset");
        // a begun wqe is dropped, and one not yet begun stays offered
        if (active && beat != 0) begin
          dropped_wqe = current;
          dropped_beats = beat;
          stop_beat = -1;
          active = 0;
          wqe_valid <= 0;
        end
      end else if (wqe_valid && wqe_ready === 1'b1) begin
        if (blocked)
          fail("wqe beat taken while the intake is disabled");
        if (after_flush) begin
          after_flush = 0;
          first_take_cycle = cycle;
        end
        if (beat == 0) begin
          model.accept(current);
          wqes_taken++;
        end
        just_taken = 1;
        beat++;
        if (beat == current.beats.size())
          active = 0;
      end

      if (!active && queue.size() != 0 && !pause && !(gap_pct != 0 && chance(gap_pct))) begin
        current = queue.pop_front();
        active = 1;
        beat = 0;
      end
      if (active && beat == stop_beat)
        wqe_valid <= 0;
      else if (active && just_taken && gap_pct != 0 && chance(gap_pct))
        wqe_valid <= 0;
      else if (active) begin
        wqe_valid <= 1;
        wqe_data <= current.beats[beat];
        wqe_last <= current.lasts[beat];
      end else if (!active) begin
        wqe_valid <= 0;
        wqe_data <= {8{random32()}};
        wqe_last <= 0;
      end
    end
  end

endmodule
