module sgl_xlate (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        clear_pages,
  output logic        idle,

  // element queue, read at its own pointer
  input  logic [2:0]  element_write_pointer,
  output logic [2:0]  element_pointer,
  input  logic [35:0] element_first_page,
  input  logic [35:0] element_last_page,
  input  logic        element_last,
  input  logic [2:0]  element_code,

  output logic        miss_request,
  output logic [35:0] miss_page,
  input  logic        miss_accept,
  input  logic        fill_valid,
  input  logic [63:0] fill_data,
  input  logic        fill_err,

  output logic        page_valid,
  output logic [35:0] page_address,
  output logic        page_fault,
  input  logic        page_pop,

  output logic        dropping
);

  typedef enum logic [1:0] {
    RUN,
    MISS,
    FILL
  } state_t;

  state_t state;

  // element walk
  logic walking;
  logic [35:0] page;
  logic [35:0] last_page;
  logic walk_last;
  logic load;
  logic issue;
  logic element_end;

  // lookups in flight
  logic lookup_valid;
  logic [35:0] lookup_page;
  logic [35:0] lookup_last_page;
  logic lookup_walk_last;
  logic [2:0] lookup_pointer;
  logic lookup_entry_valid;
  logic result_valid;
  logic [35:0] result_page;
  logic [35:0] result_last_page;
  logic result_walk_last;
  logic [2:0] result_pointer;
  logic result_entry_valid;
  logic [63:0] result_entry;
  logic result_hit;
  logic result_miss;

  // page cache
  logic [255:0] page_valid_bits;
  logic [63:0] read_data;
  logic ram_write;

  // page queue
  logic [36:0] queue [4];
  logic [2:0] queue_count;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic queue_push;
  logic [36:0] queue_data;
  logic [2:0] reserved;

  assign element_end = element_last || element_code != 3'd0;
  assign load = state == RUN && !walking && element_pointer != element_write_pointer;

  assign reserved = queue_count + {2'd0, lookup_valid} + {2'd0, result_valid};
  // a lookup issued beside a miss is dropped in the next cycle, which keeps the tag compare off the macro enable
  assign issue = state == RUN && walking && reserved < 3'd4;

  assign result_hit = result_entry_valid && result_entry[63:36] == result_page[35:8];
  assign result_miss = result_valid && !result_hit;

  assign ram_write = state == FILL && fill_valid && !fill_err;

  sgl_mem_page u_mem (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (issue || ram_write),
    .gate         (issue || ram_write),
    .write_enable (ram_write),
    .address      (page[7:0]),
    .write_data   ({page[35:8], fill_data[47:12]}),
    .read_data    (read_data)
  );

  // walk and replay
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= RUN;
      element_pointer <= 3'd0;
      walking <= 1'b0;
      dropping <= 1'b0;
    end else begin
      if (load) begin
        element_pointer <= element_pointer + 3'd1;
        if (dropping && element_end)
          dropping <= 1'b0;
        if (!dropping && element_code == 3'd0)
          walking <= 1'b1;
      end

      if (issue && page == last_page)
        walking <= 1'b0;

      // a miss rewinds the walk to the missed page
      if (result_miss) begin
        state <= MISS;
        walking <= 1'b0;
        element_pointer <= result_pointer;
      end

      if (state == MISS && miss_accept)
        state <= FILL;

      if (state == FILL && fill_valid) begin
        state <= RUN;
        if (fill_err)
          dropping <= !walk_last;
        else
          walking <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      page <= element_first_page;
      last_page <= element_last_page;
      walk_last <= element_last;
    end else if (issue) begin
      page <= page + 36'd1;
    end

    if (result_miss) begin
      page <= result_page;
      last_page <= result_last_page;
      walk_last <= result_walk_last;
    end
  end

  // lookup pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      lookup_valid <= issue && !result_miss;
      result_valid <= lookup_valid && !result_miss;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      lookup_page <= page;
      lookup_last_page <= last_page;
      lookup_walk_last <= walk_last;
      lookup_pointer <= element_pointer;
      lookup_entry_valid <= page_valid_bits[page[7:0]];
    end

    if (lookup_valid) begin
      result_page <= lookup_page;
      result_last_page <= lookup_last_page;
      result_walk_last <= lookup_walk_last;
      result_pointer <= lookup_pointer;
      result_entry_valid <= lookup_entry_valid;
      result_entry <= read_data;
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (rst || clear_pages)
      page_valid_bits <= '0;
    else if (ram_write)
      page_valid_bits[page[7:0]] <= 1'b1;
  end

  // miss request
  assign miss_request = state == MISS;
  assign miss_page = page;

  // page queue
  assign queue_push = (result_valid && result_hit) || (state == FILL && fill_valid && fill_err);
  assign queue_data = result_valid ? {1'b0, result_entry[35:0]} : {1'b1, 36'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 2'd1;
      if (page_pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, page_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      queue[queue_write] <= queue_data;
  end

  assign page_valid = queue_count != 3'd0;
  assign page_fault = queue[queue_read][36];
  assign page_address = queue[queue_read][35:0];

  assign idle = state == RUN && !walking && !lookup_valid && !result_valid;

endmodule
