`timescale 1ns / 1ps

module sgl_loaded_probe_tb;

  import sgl_tb_pkg::*;

  gorgonea_sgl_tb bench ();

  localparam int LOADED_READS = 16;

  int unsigned loaded_fewest = '1;
  int unsigned unloaded_most = 0;
  int unsigned mismatches = 0;

  // out_loaded against 16 reads, every cycle out of reset
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    wire loaded = bench.dut.g_lane[l].u_lane.out_loaded;
    wire [$bits(bench.dut.g_lane[l].u_lane.reads_outstanding)-1:0] reads =
      bench.dut.g_lane[l].u_lane.reads_outstanding;

    always @(posedge bench.clk)
      if (bench.monitor_armed && bench.rst_n === 1'b1 && bench.pl_flush === 1'b0) begin
        if (loaded === 1'b1 && reads < loaded_fewest)
          loaded_fewest = reads;
        if (loaded === 1'b0 && reads > unloaded_most)
          unloaded_most = reads;
        if (loaded !== (reads >= LOADED_READS)) begin
          mismatches++;
          if (mismatches <= 5)
            $display("LOADED MISMATCH cycle %0d: lane %0d out_loaded %b at %0d reads, window %0d", cycle, l, loaded,
                     reads, READ_WINDOW);
        end
      end
  end

  final begin
    $display("FIGURE loaded_threshold_reads %0d", loaded_fewest);
    $display("FIGURE unloaded_most_reads %0d", unloaded_most);
    if (mismatches != 0)
      $display("LOADED FAIL: %0d cycles where out_loaded differs from %0d reads outstanding", mismatches,
               LOADED_READS);
    else if (loaded_fewest != LOADED_READS || unloaded_most != LOADED_READS - 1)
      $display("LOADED FAIL: the run never reached both sides of %0d reads (loaded from %0d, not up to %0d)",
               LOADED_READS, loaded_fewest, unloaded_most);
    else
      $display("LOADED PASS: loaded from %0d reads, window %0d", loaded_fewest, READ_WINDOW);
  end

endmodule
