module sgl_landing_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         cpl_beat_valid,
  input  logic [511:0] cpl_beat_data,
  input  logic         cpl_beat_last,
  input  logic         cpl_beat_err,
  output logic         cpl_credit,
  input  logic         credit_enable,

  output logic         head_valid,
  output logic [511:0] head_data,
  output logic         head_last,
  output logic         head_err,
  input  logic         pop
);

  logic [513:0] entries [4];
  logic [3:0] write_select;
  logic [3:0] read_select;
  logic [2:0] count;
  logic [2:0] owed;
  logic [513:0] head;

  assign head_valid = count != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= 4'b0001;
      read_select <= 4'b0001;
      count <= 3'd0;
    end else begin
      if (cpl_beat_valid)
        write_select <= {write_select[2:0], write_select[3]};
      if (pop)
        read_select <= {read_select[2:0], read_select[3]};
      count <= count + {2'd0, cpl_beat_valid} - {2'd0, pop};
    end
  end

  // one clock gate per entry
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic entry_clock;

    sgl_icg u_icg (
      .clock       (clk),
      .enable      ((cpl_beat_valid && write_select[i]) || rst),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    logic [513:0] value;

    always_ff @(posedge entry_clock) begin
      value <= {cpl_beat_err, cpl_beat_last, cpl_beat_data};
    end

    assign entries[i] = value;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < 4; i++) begin
      if (read_select[i])
        head = head | entries[i];
    end
  end

  assign head_data = head[511:0];
  assign head_last = head[512];
  assign head_err = head[513];

  // four credits owed after reset, one per beat that leaves
  assign cpl_credit = credit_enable && (pop || owed != 3'd0);

  always_ff @(posedge clk) begin
    if (rst)
      owed <= 3'd4;
    else
      owed <= owed + {2'd0, pop} - {2'd0, cpl_credit};
  end

endmodule
