module context_access #(
  parameter int NUM_LANES = 2
) (
  input logic                        clk,
  input logic                        rst,
  input logic                        scan_en,
  input logic                        enable,
  input logic                        wqe_valid,
  input logic [255:0]                wqe_data,
  input logic                        wqe_last,
  input logic [3:0][255:0]           elem_read_data,
  input logic [3:0][45:0]            context_read_data,
  input logic                        req_ready,
  input logic                        beat_valid,
  input logic [511:0]                beat_data,
  input logic                        beat_err,
  input logic [NUM_LANES-1:0]        elem_ready
);

  logic                 wqe_ready;
  logic [3:0]           intake_write_select;
  logic                 intake_write_even;
  logic                 intake_write_odd;
  logic [6:0]           intake_even_row;
  logic [6:0]           intake_odd_row;
  logic [255:0]         intake_write_data;
  logic                 intake_context_write;
  logic [4:0]           intake_context_address;
  logic [45:0]          intake_context_data;
  logic [63:0]          intake_close_select;
  logic                 intake_close_table;
  logic [4:0]           intake_close_fill;
  logic                 intake_close_malformed;
  logic [NUM_LANES-1:0] slot_free;

  sgl_wqe_intake #(.NUM_LANES(NUM_LANES)) u_intake (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .enable          (enable),
    .wqe_valid       (wqe_valid),
    .wqe_ready       (wqe_ready),
    .wqe_data        (wqe_data),
    .wqe_last        (wqe_last),
    .slot_free       (slot_free),
    .slots_full      (),
    .write_select    (intake_write_select),
    .write_even      (intake_write_even),
    .write_odd       (intake_write_odd),
    .even_row        (intake_even_row),
    .odd_row         (intake_odd_row),
    .write_data      (intake_write_data),
    .context_write   (intake_context_write),
    .context_address (intake_context_address),
    .context_data    (intake_context_data),
    .close_select    (intake_close_select),
    .close_table     (intake_close_table),
    .close_fill      (intake_close_fill),
    .close_malformed (intake_close_malformed)
  );

  logic [3:0]                  elem_read_enable;
  logic [3:0][6:0]             elem_read_address;
  logic [3:0]                  elem_write_even;
  logic [3:0]                  elem_write_odd;
  logic [3:0][6:0]             elem_even_row;
  logic [3:0][6:0]             elem_odd_row;
  logic [3:0][255:0]           elem_write_data;
  logic [3:0]                  context_read_enable;
  logic [3:0][4:0]             context_read_address;
  logic [3:0]                  context_write_enable;
  logic [3:0][4:0]             context_write_address;
  logic [3:0][45:0]            context_write_data;
  logic                        req_valid;
  logic [63:0]                 req_addr;
  logic [12:0]                 req_len;
  logic [4:0]                  req_seq;
  logic                        beat_credit;
  logic [NUM_LANES-1:0]        elem_valid;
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
    .req_valid              (req_valid),
    .req_ready              (req_ready),
    .req_addr               (req_addr),
    .req_len                (req_len),
    .req_seq                (req_seq),
    .beat_valid             (beat_valid),
    .beat_data              (beat_data),
    .beat_err               (beat_err),
    .beat_credit            (beat_credit),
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

  // the run starts in a reset cycle, whatever the state before it
  logic initial_step = 1'b1;

  always_ff @(posedge clk)
    initial_step <= 1'b0;

  always_comb
    if (initial_step)
      assume (rst);

  // a context macro never reads the word written at the same edge
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic collision;

`ifdef ANY_ADDRESS
    assign collision = context_read_enable[g] && context_write_enable[g];
`else
    assign collision = context_read_enable[g]
                    && context_write_enable[g]
                    && context_read_address[g] == context_write_address[g];
`endif

    always_comb
      if (!initial_step)
        assert (!collision);
  end

  // slot bookkeeping of each lane, which makes the property inductive
  localparam int SLOTS     = 64 / NUM_LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    logic [SLOT_BITS-1:0] allocated;
    logic [SLOT_BITS-1:0] delivered;
    logic [SLOT_BITS:0]   used;
    logic                 freeing;
    logic                 freed;
    logic [SLOT_BITS:0]   outstanding;
    logic                 open;
    logic [SLOTS-1:0]     received;
    logic [SLOTS-1:0]     closing;
    logic [SLOTS-1:0]     held;

    assign allocated   = u_intake.alloc_pointer[l];
    assign used        = u_intake.slots_used[l];
    assign delivered   = u_prefetch.deliver_pointer[l];
    assign freeing     = u_prefetch.free_request[l];
    assign freed       = slot_free[l];
    assign outstanding = used - (SLOT_BITS + 1)'(freeing) - (SLOT_BITS + 1)'(freed);
    assign open        = u_intake.beat_index != 2'd0 && u_intake.current_slot / SLOTS == l;
    assign received    = u_prefetch.slot_received[l * SLOTS +: SLOTS];
    assign closing     = intake_close_select[l * SLOTS +: SLOTS];

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
      assign held[i] = SLOT_BITS'(i - delivered) < outstanding;
    end

    always_comb begin
      if (!initial_step) begin
        assert (used >= (SLOT_BITS + 1)'(freeing) + (SLOT_BITS + 1)'(freed));
        assert (outstanding <= SLOTS);
        assert (SLOT_BITS'(allocated - delivered) == SLOT_BITS'(outstanding));
        assert (!(freeing && freed));
        if (freeing)
          assert (u_prefetch.free_slot[l] == 6'(l * SLOTS + SLOT_BITS'(delivered - 1'b1)));
        assert ((received & ~held) == (freeing ? SLOTS'(1) << SLOT_BITS'(delivered - 1'b1) : '0)
                || (received & ~held) == '0);
        assert ((closing & (received | ~held)) == '0);
        if (u_prefetch.view_received[l])
          assert (received[delivered] && outstanding != 0);
        if (u_prefetch.deliver_state[l] != 2'd0)
          assert (received[delivered] && outstanding != 0);
        if (open)
          assert (u_intake.current_slot == 6'(l * SLOTS + SLOT_BITS'(allocated - 1'b1))
                  && outstanding != 0
                  && !received[SLOT_BITS'(allocated - 1'b1)]);
      end
    end
  end

endmodule
