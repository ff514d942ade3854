module prefetch_ready_mask #(
  parameter int NUM_LANES = 2,
  parameter int MASK = 0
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

  logic [NUM_LANES-1:0] ready_seen;

  // 1 masks each lane's ready with its own valid, 2 with the next lane's
  always_comb begin
    case (MASK)
      1:       ready_seen = elem_ready & elem_valid;
      2:       ready_seen = elem_ready & {elem_valid[0], elem_valid[NUM_LANES-1:1]};
      default: ready_seen = elem_ready;
    endcase
  end

  sgl_prefetch #(.NUM_LANES(NUM_LANES)) u_prefetch (
    .elem_ready (ready_seen),
    .*
  );

endmodule
