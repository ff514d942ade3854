module sgl_prefetch #(
  parameter int NUM_LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic [3:0]                  intake_write_select,
  input  logic                        intake_write_even,
  input  logic                        intake_write_odd,
  input  logic [6:0]                  intake_even_row,
  input  logic [6:0]                  intake_odd_row,
  input  logic [255:0]                intake_write_data,
  input  logic                        intake_context_write,
  input  logic [4:0]                  intake_context_address,
  input  logic [45:0]                 intake_context_data,
  input  logic [63:0]                 intake_close_select,
  input  logic                        intake_close_table,
  input  logic [4:0]                  intake_close_fill,
  input  logic                        intake_close_malformed,
  output logic [NUM_LANES-1:0]        slot_free,

  output logic [3:0]                  elem_read_enable,
  output logic [3:0][6:0]             elem_read_address,
  input  logic [3:0][255:0]           elem_read_data,
  output logic [3:0]                  elem_write_even,
  output logic [3:0]                  elem_write_odd,
  output logic [3:0][6:0]             elem_even_row,
  output logic [3:0][6:0]             elem_odd_row,
  output logic [3:0][255:0]           elem_write_data,
  output logic [3:0]                  context_read_enable,
  output logic [3:0][4:0]             context_read_address,
  input  logic [3:0][45:0]            context_read_data,
  output logic [3:0]                  context_write_enable,
  output logic [3:0][4:0]             context_write_address,
  output logic [3:0][45:0]            context_write_data,

  output logic                        req_valid,
  input  logic                        req_ready,
  output logic [63:0]                 req_addr,
  output logic [12:0]                 req_len,
  output logic [4:0]                  req_seq,

  input  logic                        beat_valid,
  input  logic [511:0]                beat_data,
  input  logic                        beat_err,
  output logic                        beat_credit,

  output logic [NUM_LANES-1:0]        elem_valid,
  input  logic [NUM_LANES-1:0]        elem_ready,
  output logic [NUM_LANES-1:0][127:0] elem_data,
  output logic [NUM_LANES-1:0]        elem_first,
  output logic [NUM_LANES-1:0]        elem_last,
  output logic [NUM_LANES-1:0][15:0]  elem_wqe,
  output logic [NUM_LANES-1:0][7:0]   elem_qp,
  output logic [NUM_LANES-1:0][2:0]   elem_mtu,
  output logic [NUM_LANES-1:0][2:0]   elem_err
);

  localparam int SLOTS     = 64 / NUM_LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int LANE_BITS = $clog2(NUM_LANES);

  // four table walkers, so a lane of a two-lane build walks two WQEs at once
  localparam int WALKERS     = 4;
  localparam int WALKER_BITS = 2;
  localparam int WALKER_STEP = WALKERS / NUM_LANES;

  // the third table may hold no chain entry
  localparam logic [1:0] LAST_LEVEL = 2'd2;

  localparam logic [1:0] ERROR_NONE      = 2'd0;
  localparam logic [1:0] ERROR_READ      = 2'd1;
  localparam logic [1:0] ERROR_MALFORMED = 2'd2;

  // slot state
  logic [63:0]      slot_received;
  logic [63:0]      slot_done;
  logic [63:0][4:0] slot_fill;
  logic [63:0][1:0] slot_error;

  logic             fetch_update;
  logic [5:0]       fetch_update_slot;
  logic [4:0]       fetch_update_fill;
  logic             fetch_update_done;
  logic [1:0]       fetch_update_error;

  logic [NUM_LANES-1:0]       free_request;
  logic [NUM_LANES-1:0][5:0]  free_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_received <= '0;
      slot_done     <= '0;
      slot_fill     <= '0;
      slot_error    <= '0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        for (int l = 0; l < NUM_LANES; l++) begin
          if (free_request[l] && free_slot[l] == 6'(s)) begin
            slot_received[s] <= 1'b0;
            slot_done[s]     <= 1'b0;
            slot_fill[s]     <= '0;
            slot_error[s]    <= ERROR_NONE;
          end
        end
        if (fetch_update && fetch_update_slot == 6'(s)) begin
          slot_fill[s] <= fetch_update_fill;
          if (fetch_update_done) begin
            slot_done[s]  <= 1'b1;
            slot_error[s] <= fetch_update_error;
          end
        end
        if (intake_close_select[s]) begin
          slot_received[s] <= 1'b1;
          slot_done[s]     <= !intake_close_table;
          slot_fill[s]     <= intake_close_fill;
          slot_error[s]    <= intake_close_malformed ? ERROR_MALFORMED : ERROR_NONE;
        end
      end
    end
  end

  // read ports, one request a group a cycle
  logic [WALKERS-1:0]         fetch_request;
  logic [WALKERS-1:0]         fetch_read;
  logic [WALKERS-1:0][5:0]    fetch_read_slot;
  logic [NUM_LANES-1:0]       deliver_read;
  logic [NUM_LANES-1:0][5:0]  deliver_read_slot;
  logic [NUM_LANES-1:0][4:0]  deliver_read_position;
  logic [NUM_LANES-1:0]       deliver_granted;

  logic [3:0]                 read_pointer_kind;
  logic [3:0]                 capture_element;
  logic [3:0]                 capture_pointer;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      deliver_granted[l] = 1'b1;
      for (int w = 0; w < WALKERS; w++)
        if (fetch_read[w] && fetch_read_slot[w][5:4] == deliver_read_slot[l][5:4])
          deliver_granted[l] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      elem_read_enable     <= '0;
      context_read_enable  <= '0;
      elem_read_address    <= '0;
      context_read_address <= '0;
      read_pointer_kind    <= '0;
      capture_element      <= '0;
      capture_pointer      <= '0;
    end else begin
      elem_read_enable    <= '0;
      context_read_enable <= '0;
      for (int l = 0; l < NUM_LANES; l++) begin
        if (deliver_read[l] && deliver_granted[l]) begin
          elem_read_enable[deliver_read_slot[l][5:4]]     <= 1'b1;
          context_read_enable[deliver_read_slot[l][5:4]]  <= 1'b1;
          elem_read_address[deliver_read_slot[l][5:4]]    <= {deliver_read_slot[l][3:0], deliver_read_position[l][3:1]};
          context_read_address[deliver_read_slot[l][5:4]] <= {deliver_read_slot[l][3:0], 1'b0};
          read_pointer_kind[deliver_read_slot[l][5:4]]    <= 1'b0;
        end
      end
      for (int w = 0; w < WALKERS; w++) begin
        if (fetch_read[w]) begin
          elem_read_enable[fetch_read_slot[w][5:4]]  <= 1'b1;
          elem_read_address[fetch_read_slot[w][5:4]] <= {fetch_read_slot[w][3:0], 3'b000};
          read_pointer_kind[fetch_read_slot[w][5:4]] <= 1'b1;
        end
      end
      capture_element <= elem_read_enable & ~read_pointer_kind;
      capture_pointer <= elem_read_enable & read_pointer_kind;
    end
  end

  // read data goes straight into these registers
  logic [3:0][255:0] element_hold;
  logic [3:0][45:0]  context_hold;
  logic [3:0][75:0]  pointer_hold;

  for (genvar g = 0; g < 4; g++) begin : g_hold
    logic element_clock;
    logic pointer_clock;

    sgl_icg u_element_gate (
      .clock       (clk),
      .enable      (capture_element[g] || rst),
      .test_enable (scan_en),
      .gated_clock (element_clock)
    );

    sgl_icg u_pointer_gate (
      .clock       (clk),
      .enable      (capture_pointer[g] || rst),
      .test_enable (scan_en),
      .gated_clock (pointer_clock)
    );

    logic [255:0] element_register;
    logic [45:0]  context_register;
    logic [75:0]  pointer_register;

    always_ff @(posedge element_clock) begin
      element_register <= elem_read_data[g];
      context_register <= context_read_data[g];
    end

    always_ff @(posedge pointer_clock) begin
      pointer_register <= elem_read_data[g][79:4];
    end

    assign element_hold[g] = element_register;
    assign context_hold[g] = context_register;
    assign pointer_hold[g] = pointer_register;
  end

  // delivery, one element at a time a lane
  typedef enum logic [1:0] {
    DELIVER_IDLE,
    DELIVER_REQUEST,
    DELIVER_DATA,
    DELIVER_VALID
  } deliver_state_t;

  deliver_state_t [NUM_LANES-1:0]       deliver_state;
  logic [NUM_LANES-1:0][SLOT_BITS-1:0]  deliver_pointer;
  logic [NUM_LANES-1:0][4:0]            deliver_position;
  logic [NUM_LANES-1:0]                 deliver_started;
  logic [NUM_LANES-1:0][1:0]            deliver_group;
  logic [NUM_LANES-1:0]                 deliver_odd;
  logic [NUM_LANES-1:0]                 deliver_first;
  logic [NUM_LANES-1:0]                 deliver_last;
  logic [NUM_LANES-1:0][2:0]            deliver_error;

  logic [NUM_LANES-1:0][5:0]            deliver_slot;
  logic [NUM_LANES-1:0]                 deliver_available;
  logic [NUM_LANES-1:0]                 deliver_error_element;
  logic [NUM_LANES-1:0]                 deliver_last_element;

  // a registered copy of the state of each lane's slot, a cycle old, which is safe because
  // fill only grows and done only sets while the slot is in use
  logic [NUM_LANES-1:0]      view_received;
  logic [NUM_LANES-1:0]      view_done;
  logic [NUM_LANES-1:0][4:0] view_fill;
  logic [NUM_LANES-1:0][1:0] view_error;

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      logic [5:0] next_slot;

      if (deliver_state[l] == DELIVER_VALID && elem_ready[l] && deliver_last[l])
        next_slot = 6'(l * SLOTS) | 6'(SLOT_BITS'(deliver_pointer[l] + 1'b1));
      else
        next_slot = deliver_slot[l];
      view_received[l] <= slot_received[next_slot] && !rst;
      view_done[l]     <= slot_done[next_slot];
      view_fill[l]     <= slot_fill[next_slot];
      view_error[l]    <= slot_error[next_slot];
    end
  end

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      logic [4:0] waiting;

      deliver_slot[l] = 6'(l * SLOTS) | 6'(deliver_pointer[l]);
      waiting         = view_fill[l] - deliver_position[l];

      deliver_error_element[l] = view_done[l] && view_error[l] != ERROR_NONE && waiting == 5'd0;
      deliver_last_element[l]  = deliver_error_element[l] || (view_done[l] && view_error[l] == ERROR_NONE && waiting == 5'd1);
      deliver_available[l]     = view_received[l] && (waiting >= 5'd2 || (view_done[l] && waiting != 5'd0) || deliver_error_element[l]);

      deliver_read[l]          = deliver_state[l] == DELIVER_IDLE && deliver_available[l];
      deliver_read_slot[l]     = deliver_slot[l];
      deliver_read_position[l] = deliver_position[l];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      deliver_state    <= {NUM_LANES{DELIVER_IDLE}};
      deliver_pointer  <= '0;
      deliver_position <= '0;
      deliver_started  <= '0;
      deliver_group    <= '0;
      deliver_odd      <= '0;
      deliver_first    <= '0;
      deliver_last     <= '0;
      deliver_error    <= '0;
      free_request     <= '0;
      free_slot        <= '0;
      slot_free        <= '0;
    end else begin
      free_request <= '0;
      slot_free    <= free_request;
      for (int l = 0; l < NUM_LANES; l++) begin
        case (deliver_state[l])
          DELIVER_IDLE: begin
            if (deliver_read[l] && deliver_granted[l]) begin
              deliver_state[l] <= DELIVER_REQUEST;
              deliver_group[l] <= deliver_slot[l][5:4];
              deliver_odd[l]   <= deliver_position[l][0];
              deliver_first[l] <= !deliver_started[l];
              deliver_last[l]  <= deliver_last_element[l];
              if (!deliver_error_element[l])
                deliver_error[l] <= 3'd0;
              else if (view_error[l] == ERROR_READ)
                deliver_error[l] <= 3'd3;
              else
                deliver_error[l] <= 3'd4;
            end
          end
          DELIVER_REQUEST: deliver_state[l] <= DELIVER_DATA;
          DELIVER_DATA:    deliver_state[l] <= DELIVER_VALID;
          DELIVER_VALID: begin
            if (elem_ready[l]) begin
              deliver_state[l] <= DELIVER_IDLE;
              if (deliver_last[l]) begin
                deliver_pointer[l]  <= deliver_pointer[l] + 1'b1;
                deliver_position[l] <= '0;
                deliver_started[l]  <= 1'b0;
                free_request[l]     <= 1'b1;
                free_slot[l]        <= deliver_slot[l];
              end else begin
                deliver_position[l] <= deliver_position[l] + 5'd1;
                deliver_started[l]  <= 1'b1;
              end
            end
          end
          default: deliver_state[l] <= DELIVER_IDLE;
        endcase
      end
    end
  end

  // element streams
  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      logic [255:0] row;
      logic [45:0]  context_word;

      row          = element_hold[deliver_group[l]];
      context_word = context_hold[deliver_group[l]];
      elem_valid[l] = deliver_state[l] == DELIVER_VALID;
      elem_data[l]  = deliver_odd[l] ? row[255:128] : row[127:0];
      elem_first[l] = deliver_first[l];
      elem_last[l]  = deliver_last[l];
      elem_err[l]   = deliver_error[l];
      elem_wqe[l]   = context_word[15:0];
      elem_qp[l]    = context_word[23:16];
      elem_mtu[l]   = context_word[26:24] > 3'd4 ? 3'd0 : context_word[26:24];
    end
  end

  // table walk state
  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_POINTER,
    FETCH_POINTER_DATA,
    FETCH_LOAD,
    FETCH_WALK
  } fetch_state_t;

  fetch_state_t [WALKERS-1:0]        fetch_state;
  logic [WALKERS-1:0][SLOT_BITS-1:0] fetch_pointer;
  logic [WALKERS-1:0][59:0]          walk_address;
  logic [WALKERS-1:0][15:0]          walk_remaining;
  logic [WALKERS-1:0][1:0]           walk_level;
  logic [WALKERS-1:0][4:0]           walk_written;
  logic [WALKERS-1:0][4:0]           walk_reserved;
  logic [WALKERS-1:0]                walk_epoch;

  logic [WALKERS-1:0][5:0]           fetch_slot;
  logic [WALKERS-1:0][4:0]           walk_used;
  logic [WALKERS-1:0][2:0]           walk_chunk;
  logic [WALKERS-1:0]                issue_candidate;

  // landing buffer and request order
  logic [5:0]            outstanding;
  logic [4:0]            sequence_number;
  logic [31:0][6:0]      order_entry;
  logic [4:0]            order_write;
  logic [4:0]            order_read;

  logic                  issue;
  logic [WALKER_BITS-1:0] issue_walker;
  logic                   process_busy;
  logic [WALKER_BITS-1:0] process_walker;

  // walker w serves lane w mod NUM_LANES, and of that lane every WALKER_STEP-th slot
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      logic [2:0] to_boundary;
      int         lane;

      lane = w % NUM_LANES;
      fetch_slot[w] = 6'(lane * SLOTS) | 6'(fetch_pointer[w]);
      if (fetch_pointer[w] == deliver_pointer[lane])
        walk_used[w] = walk_written[w] - deliver_position[lane];
      else
        walk_used[w] = walk_written[w];

      // a request stops at the next 64-byte line
      to_boundary = 3'd4 - {1'b0, walk_address[w][1:0]};
      if (walk_remaining[w] < 16'(to_boundary))
        walk_chunk[w] = walk_remaining[w][2:0];
      else
        walk_chunk[w] = to_boundary;

      issue_candidate[w] = fetch_state[w] == FETCH_WALK
                        && walk_remaining[w] != 16'd0
                        && 6'(walk_used[w]) + 6'(walk_reserved[w]) + 6'(walk_chunk[w]) <= 6'd16
                        && !(process_busy && process_walker == WALKER_BITS'(w));

      fetch_request[w]   = fetch_state[w] == FETCH_IDLE && slot_received[fetch_slot[w]] && !slot_done[fetch_slot[w]];
      fetch_read_slot[w] = fetch_slot[w];
    end
  end

  // one pointer read a group a cycle, lowest walker first
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      fetch_read[w] = fetch_request[w];
      for (int v = 0; v < w; v++)
        if (fetch_request[v] && fetch_read_slot[v][5:4] == fetch_read_slot[w][5:4])
          fetch_read[w] = 1'b0;
    end
  end

  // a walker is picked round robin one cycle ahead of its request
  logic [WALKER_BITS-1:0] issue_last;
  logic                   pick;
  logic [WALKER_BITS-1:0] pick_walker;
  logic                 issue_pending;
  logic [2:0]           issue_chunk;
  logic                 issue_table_end;

  always_comb begin
    pick        = 1'b0;
    pick_walker = '0;
    for (int i = 1; i <= WALKERS; i++) begin
      logic [WALKER_BITS-1:0] w;
      w = WALKER_BITS'(int'(issue_last) + i);
      if (!pick && issue_candidate[w]) begin
        pick        = 1'b1;
        pick_walker = w;
      end
    end
    if (req_valid || issue_pending || outstanding[5])
      pick = 1'b0;
  end

  // a beat of the same walker that arrived meanwhile takes precedence
  assign issue = issue_pending && !(process_busy && process_walker == issue_walker);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_pending   <= 1'b0;
      issue_walker    <= '0;
      issue_chunk     <= '0;
      issue_table_end <= 1'b0;
    end else begin
      issue_pending <= pick;
      if (pick) begin
        issue_walker    <= pick_walker;
        issue_chunk     <= walk_chunk[pick_walker];
        issue_table_end <= walk_remaining[pick_walker] == 16'(walk_chunk[pick_walker]);
      end
    end
  end

  // beat processing
  logic [1:0]            landing_count;
  logic                  landing_write;
  logic                  landing_read;
  logic [1:0][511:0]     landing_data;
  logic [1:0]            landing_err;
  logic [1:0][2:0]       landing_stop;
  logic [1:0]            landing_stop_chain;
  logic [1:0]            landing_stop_empty;
  logic [1:0][75:0]      landing_stop_pointer;

  logic [511:0]          head_data;
  logic                  head_err;
  logic [2:0]            head_stop;
  logic                  head_stop_chain;
  logic                  head_stop_empty;
  logic [75:0]           head_stop_pointer;
  logic [6:0]            head_order;
  logic [WALKER_BITS-1:0] head_walker;
  logic                  head_epoch;
  logic [2:0]            head_count;
  logic                  head_table_end;

  assign head_data         = landing_data[landing_read];
  assign head_err          = landing_err[landing_read];
  assign head_stop         = landing_stop[landing_read];
  assign head_stop_chain   = landing_stop_chain[landing_read];
  assign head_stop_empty   = landing_stop_empty[landing_read];
  assign head_stop_pointer = landing_stop_pointer[landing_read];

  assign head_walker    = head_order[6:5];
  assign head_epoch     = head_order[4];
  assign head_count     = head_order[3:1];
  assign head_table_end = head_order[0];

  logic                  process_half;
  logic [2:0]            stop_index;
  logic                  stop_found;
  logic                  stop_chain;
  logic                  head_stale;
  logic                  write_free;
  logic                  process_step;
  logic                  process_final;
  logic [4:0]            half_written;
  logic [4:0]            half_base;

  assign process_busy = landing_count != 2'd0;
  assign process_walker = head_walker;
  assign head_stale     = head_epoch != walk_epoch[head_walker];

  // the head entry is read a cycle early, long before its beat can land
  always_ff @(posedge clk) begin
    if (process_final)
      head_order <= order_entry[order_read + 5'd1];
    else
      head_order <= order_entry[order_read];
  end

  // the first chain or empty entry of the request ends the writes
  assign stop_found = head_stop < head_count;
  assign stop_index = stop_found ? head_stop : head_count;
  assign stop_chain = head_stop_chain;

  // fetcher write stage
  logic         fetch_write_valid;
  logic [1:0]   fetch_write_group;
  logic         fetch_write_even;
  logic         fetch_write_odd;
  logic [6:0]   fetch_even_row;
  logic [6:0]   fetch_odd_row;
  logic [255:0] fetch_write_data;
  logic         fetch_write_taken;
  logic         intake_uses_group;

  assign intake_uses_group = intake_write_select[fetch_write_group];
  assign fetch_write_taken = fetch_write_valid
                          && (!(fetch_write_even || fetch_write_odd) || !intake_uses_group);
  assign write_free        = !fetch_write_valid || fetch_write_taken;

  assign fetch_update = fetch_write_taken;

  // entries 2h and 2h+1 of the beat go to ring positions written+2h and written+2h+1
  logic [4:0]   entry_position;
  logic [127:0] entry_low;
  logic [127:0] entry_high;
  logic         entry_low_valid;
  logic         entry_high_valid;
  logic         last_half;
  logic         walk_end;
  logic [1:0]   walk_end_error;
  logic         chain_follow;

  always_comb begin
    entry_position   = walk_written[head_walker] + {3'd0, process_half, 1'b0};
    entry_low        = process_half ? head_data[383:256] : head_data[127:0];
    entry_high       = process_half ? head_data[511:384] : head_data[255:128];
    entry_low_valid  = {process_half, 1'b0} < stop_index[1:0] || stop_index[2];
    entry_high_valid = {process_half, 1'b1} < stop_index[1:0] || stop_index[2];
    last_half        = process_half || stop_index <= 3'd2;
    half_base        = walk_written[head_walker];
    half_written     = half_base + (last_half ? {2'd0, stop_index} : 5'd2);

    chain_follow   = 1'b0;
    walk_end       = 1'b0;
    walk_end_error = ERROR_NONE;
    if (head_err) begin
      walk_end       = 1'b1;
      walk_end_error = ERROR_READ;
    end else if (stop_found) begin
      if (stop_chain && walk_level[head_walker] != LAST_LEVEL && !head_stop_empty) begin
        chain_follow = 1'b1;
      end else begin
        walk_end       = 1'b1;
        walk_end_error = ERROR_MALFORMED;
      end
    end else if (head_table_end) begin
      walk_end = 1'b1;
    end
  end

  assign process_step  = process_busy && write_free;
  assign process_final = process_step && (head_stale || head_err || last_half);
  logic [5:0] fetch_slot_head;

  assign fetch_slot_head = fetch_slot[head_walker];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_write_valid  <= 1'b0;
      fetch_write_group  <= '0;
      fetch_write_even   <= 1'b0;
      fetch_write_odd    <= 1'b0;
      fetch_even_row     <= '0;
      fetch_odd_row      <= '0;
      fetch_update_slot  <= '0;
      fetch_update_fill  <= '0;
      fetch_update_done  <= 1'b0;
      fetch_update_error <= ERROR_NONE;
      process_half       <= 1'b0;
    end else begin
      if (fetch_write_taken)
        fetch_write_valid <= 1'b0;
      if (process_step && !head_stale) begin
        logic even_low;
        logic write_low;
        logic write_high;
        logic [6:0] low_row;
        logic [6:0] high_row;

        write_low  = !head_err && entry_low_valid;
        write_high = !head_err && entry_high_valid;
        even_low   = !entry_position[0];
        low_row    = {fetch_slot_head[3:0], entry_position[3:1]};
        high_row   = {fetch_slot_head[3:0], 3'(entry_position[3:1] + {2'd0, entry_position[0]})};

        fetch_write_valid  <= write_low || (last_half && (walk_end || chain_follow)) || head_err;
        fetch_write_group  <= fetch_slot_head[5:4];
        fetch_write_even   <= even_low ? write_low : write_high;
        fetch_write_odd    <= even_low ? write_high : write_low;
        fetch_even_row     <= even_low ? low_row : high_row;
        fetch_odd_row      <= even_low ? high_row : low_row;
        fetch_update_slot  <= fetch_slot_head;
        fetch_update_fill  <= head_err ? half_base : half_written;
        fetch_update_done  <= (last_half || head_err) && walk_end;
        fetch_update_error <= walk_end_error;
      end

      if (process_final)
        process_half <= 1'b0;
      else if (process_step)
        process_half <= 1'b1;
    end
  end

  logic fetch_data_clock;

  sgl_icg u_fetch_write_gate (
    .clock       (clk),
    .enable      ((process_step && !head_stale) || rst),
    .test_enable (scan_en),
    .gated_clock (fetch_data_clock)
  );

  always_ff @(posedge fetch_data_clock) begin
    if (!entry_position[0])
      fetch_write_data <= {entry_high, entry_low};
    else
      fetch_write_data <= {entry_low, entry_high};
  end

  // walk registers
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_state    <= {WALKERS{FETCH_IDLE}};
      for (int w = 0; w < WALKERS; w++)
        fetch_pointer[w] <= SLOT_BITS'(w / NUM_LANES);
      walk_address   <= '0;
      walk_remaining <= '0;
      walk_level     <= '0;
      walk_written   <= '0;
      walk_reserved  <= '0;
      walk_epoch     <= '0;
    end else begin
      for (int w = 0; w < WALKERS; w++) begin
        case (fetch_state[w])
          FETCH_IDLE: begin
            if (slot_received[fetch_slot[w]] && slot_done[fetch_slot[w]])
              fetch_pointer[w] <= fetch_pointer[w] + SLOT_BITS'(WALKER_STEP);
            else if (fetch_read[w])
              fetch_state[w] <= FETCH_POINTER;
          end
          FETCH_POINTER:      fetch_state[w] <= FETCH_POINTER_DATA;
          FETCH_POINTER_DATA: fetch_state[w] <= FETCH_LOAD;
          FETCH_LOAD: begin
            fetch_state[w]    <= FETCH_WALK;
            walk_address[w]   <= pointer_hold[fetch_slot[w][5:4]][59:0];
            walk_remaining[w] <= pointer_hold[fetch_slot[w][5:4]][75:60];
            walk_level[w]     <= 2'd0;
            walk_written[w]   <= 5'd0;
            walk_reserved[w]  <= 5'd0;
          end
          default: ;
        endcase

        if (issue && issue_walker == WALKER_BITS'(w)) begin
          walk_address[w]   <= walk_address[w] + 60'(issue_chunk);
          walk_remaining[w] <= walk_remaining[w] - 16'(issue_chunk);
          walk_reserved[w]  <= walk_reserved[w] + 5'(issue_chunk);
        end

        if (process_final && !head_stale && head_walker == WALKER_BITS'(w)) begin
          if (!head_err)
            walk_written[w] <= half_written;
          if (walk_end) begin
            fetch_state[w]   <= FETCH_IDLE;
            fetch_pointer[w] <= fetch_pointer[w] + SLOT_BITS'(WALKER_STEP);
            walk_epoch[w]    <= !walk_epoch[w];
            walk_reserved[w] <= 5'd0;
          end else if (chain_follow) begin
            walk_address[w]   <= head_stop_pointer[59:0];
            walk_remaining[w] <= head_stop_pointer[75:60];
            walk_level[w]     <= walk_level[w] + 2'd1;
            walk_epoch[w]     <= !walk_epoch[w];
            walk_reserved[w]  <= 5'd0;
          end else begin
            walk_reserved[w] <= walk_reserved[w] - 5'(head_count);
          end
        end
      end
    end
  end

  // table read requests
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid       <= 1'b0;
      req_addr        <= '0;
      req_len         <= '0;
      req_seq         <= '0;
      sequence_number <= '0;
      issue_last      <= '0;
      order_write     <= '0;
    end else begin
      if (req_valid && req_ready)
        req_valid <= 1'b0;
      if (issue) begin
        req_valid                <= 1'b1;
        req_addr                 <= {walk_address[issue_walker], 4'b0000};
        req_len                  <= {6'd0, issue_chunk, 4'b0000};
        req_seq                  <= sequence_number;
        sequence_number          <= sequence_number + 5'd1;
        issue_last               <= issue_walker;
        order_write              <= order_write + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      order_entry[order_write] <= {issue_walker,
                                   walk_epoch[issue_walker],
                                   issue_chunk,
                                   issue_table_end};
  end

  // landing buffer of two beats, one credit each
  logic [1:0] credit_owed;
  logic       landing_write_pointer;

  assign landing_write = beat_valid;

  for (genvar i = 0; i < 2; i++) begin : g_landing
    logic landing_clock;

    sgl_icg u_landing_gate (
      .clock       (clk),
      .enable      ((landing_write && landing_write_pointer == i) || rst),
      .test_enable (scan_en),
      .gated_clock (landing_clock)
    );

    logic [511:0] data;
    logic         err;
    logic [2:0]   stop;
    logic         first_chain;
    logic         stop_empty;
    logic [75:0]  stop_pointer;
    logic [2:0]   first;

    // the first chain or empty entry is found on the way in, to shorten the processing path
    always_comb begin
      first = 3'd4;
      for (int e = 3; e >= 0; e--) begin
        if (beat_data[128 * e + 120] || beat_data[128 * e + 64 +: 32] == 32'd0)
          first = 3'(e);
      end
    end

    always_ff @(posedge landing_clock) begin
      data         <= beat_data;
      err          <= beat_err;
      stop         <= first;
      first_chain  <= beat_data[128 * first[1:0] + 120];
      stop_empty   <= beat_data[128 * first[1:0] + 64 +: 16] == 16'd0;
      stop_pointer <= beat_data[128 * first[1:0] + 4 +: 76];
    end

    assign landing_data[i]  = data;
    assign landing_err[i]   = err;
    assign landing_stop[i]         = stop;
    assign landing_stop_chain[i]   = first_chain;
    assign landing_stop_empty[i]   = stop_empty;
    assign landing_stop_pointer[i] = stop_pointer;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      landing_count         <= '0;
      landing_write_pointer <= 1'b0;
      landing_read          <= 1'b0;
      order_read            <= '0;
      outstanding           <= '0;
      credit_owed           <= 2'd2;
      beat_credit           <= 1'b0;
    end else begin
      landing_count         <= landing_count + {1'b0, landing_write} - {1'b0, process_final};
      landing_write_pointer <= landing_write_pointer ^ landing_write;
      landing_read          <= landing_read ^ process_final;
      order_read            <= order_read + {4'd0, process_final};
      outstanding           <= outstanding + {5'd0, issue} - {5'd0, process_final};
      beat_credit           <= credit_owed != 2'd0;
      credit_owed           <= credit_owed + {1'b0, process_final} - {1'b0, credit_owed != 2'd0};
    end
  end

  // memory write ports, the intake first
  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic intake_here;
      logic fetch_here;

      intake_here = intake_write_select[g];
      fetch_here  = fetch_write_taken && fetch_write_group == 2'(g);

      elem_write_even[g] = (intake_here && intake_write_even) || (fetch_here && fetch_write_even);
      elem_write_odd[g]  = (intake_here && intake_write_odd) || (fetch_here && fetch_write_odd);
      if (intake_here) begin
        elem_even_row[g]   = intake_even_row;
        elem_odd_row[g]    = intake_odd_row;
        elem_write_data[g] = intake_write_data;
      end else begin
        elem_even_row[g]   = fetch_even_row;
        elem_odd_row[g]    = fetch_odd_row;
        elem_write_data[g] = fetch_write_data;
      end

      context_write_enable[g]  = intake_context_write && intake_here;
      context_write_address[g] = intake_context_address;
      context_write_data[g]    = intake_context_data;
    end
  end

endmodule
