module sgl_regs #(
  parameter int NUM_LANES    = 4,
  parameter bit AGE_REGISTER = 0
) (
  input  logic                 apb_clk,
  input  logic                 apb_rst,
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  output logic                 apb_irq,

  output logic                 intake_enable,
  output logic                 inval_keys,
  output logic                 inval_pages,
  input  logic [NUM_LANES-1:0] inval_done,
  input  logic [31:0]          wqe_done_count,
  input  logic [31:0]          wqe_error_count,
  input  logic                 wqe_error_event,
  output logic [11:0]          grant_age
);

  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_APB_STATUS = 10'h001;
  localparam logic [9:0] WORD_CTRL       = 10'h004;
  localparam logic [9:0] WORD_IRQ_STATUS = 10'h005;
  localparam logic [9:0] WORD_IRQ_ENABLE = 10'h006;
  localparam logic [9:0] WORD_INVALIDATE = 10'h008;
  localparam logic [9:0] WORD_GRANT_AGE  = 10'h009;
  localparam logic [9:0] WORD_WQE_DONE   = 10'h00c;
  localparam logic [9:0] WORD_WQE_ERRORS = 10'h00d;

  localparam logic [31:0] ID_VALUE = 32'h5347_4c01;

  // crossings
  logic request;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;
  logic core_in_reset;
  logic core_reset_seen;
  logic irq_level;
  logic irq_seen;

  sgl_sync u_request_sync (
    .clock    (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  sgl_sync u_acknowledge_sync (
    .clock    (apb_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sgl_sync u_reset_sync (
    .clock    (apb_clk),
    .data_in  (core_in_reset),
    .data_out (core_reset_seen)
  );

  sgl_sync u_irq_sync (
    .clock    (apb_clk),
    .data_in  (irq_level),
    .data_out (irq_seen)
  );

  // apb side
  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_WAIT,
    BRIDGE_DONE
  } bridge_state_t;

  bridge_state_t bridge_state;
  logic [9:0]    word;
  logic          access;
  logic          core_word;
  logic [31:0]   local_data;
  logic [31:0]   response_data;
  logic          response_error;
  logic          start;

  // held while the request is up, read by the core without a synchronizer
  logic [9:0]    hold_word;
  logic [31:0]   hold_data;
  logic          hold_write;
  logic [31:0]   core_read_data;

  assign word   = apb_paddr[11:2];
  assign access = apb_psel && apb_penable;

  always_comb begin
    core_word = 1'b0;
    case (word)
      WORD_CTRL, WORD_IRQ_STATUS, WORD_IRQ_ENABLE, WORD_INVALIDATE, WORD_WQE_DONE, WORD_WQE_ERRORS:
        core_word = 1'b1;
      WORD_GRANT_AGE:
        core_word = AGE_REGISTER;
      default: ;
    endcase
    case (word)
      WORD_ID:         local_data = ID_VALUE;
      WORD_APB_STATUS: local_data = {31'd0, core_reset_seen};
      default:         local_data = 32'd0;
    endcase
  end

  assign start = bridge_state == BRIDGE_IDLE && access && core_word && !core_reset_seen && !acknowledge_seen;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      bridge_state   <= BRIDGE_IDLE;
      request        <= 1'b0;
      response_data  <= '0;
      response_error <= 1'b0;
      apb_irq        <= 1'b0;
    end else begin
      apb_irq <= irq_seen;
      case (bridge_state)
        BRIDGE_IDLE: begin
          if (start) begin
            request      <= 1'b1;
            bridge_state <= BRIDGE_WAIT;
          end
        end
        BRIDGE_WAIT: begin
          if (acknowledge_seen) begin
            response_data  <= core_read_data;
            response_error <= 1'b0;
            request        <= 1'b0;
            bridge_state   <= BRIDGE_DONE;
          end else if (core_reset_seen) begin
            response_data  <= '0;
            response_error <= 1'b1;
            request        <= 1'b0;
            bridge_state   <= BRIDGE_DONE;
          end
        end
        default: bridge_state <= BRIDGE_IDLE;
      endcase
    end
  end

  always_ff @(posedge apb_clk) begin
    if (start) begin
      hold_word  <= word;
      hold_data  <= apb_pwdata;
      hold_write <= apb_pwrite;
    end
  end

  always_comb begin
    apb_pready  = 1'b0;
    apb_pslverr = 1'b0;
    apb_prdata  = '0;
    if (bridge_state == BRIDGE_DONE && !apb_rst) begin
      apb_pready  = 1'b1;
      apb_pslverr = response_error;
      apb_prdata  = response_data;
    end else if (bridge_state == BRIDGE_IDLE && access && !apb_rst) begin
      if (!core_word) begin
        apb_pready = 1'b1;
        apb_prdata = local_data;
      end else if (core_reset_seen) begin
        apb_pready  = 1'b1;
        apb_pslverr = 1'b1;
      end
    end
  end

  // core side
  logic       armed;
  logic       perform;
  logic [1:0] irq_status;
  logic [1:0] irq_enable;
  logic       busy;
  logic [1:0] settle;
  logic       inval_finished;
  logic [31:0] read_value;

  // a request that was already up when the reset ended is never served
  assign perform = armed && request_seen && !acknowledge;

  assign inval_finished = busy && settle == 2'd0 && &inval_done;

  always_comb begin
    case (hold_word)
      WORD_CTRL:       read_value = {31'd0, intake_enable};
      WORD_IRQ_STATUS: read_value = {30'd0, irq_status};
      WORD_IRQ_ENABLE: read_value = {30'd0, irq_enable};
      WORD_INVALIDATE: read_value = {busy, 31'd0};
      WORD_WQE_DONE:   read_value = wqe_done_count;
      WORD_WQE_ERRORS: read_value = wqe_error_count;
      WORD_GRANT_AGE:  read_value = AGE_REGISTER ? {20'd0, grant_age} : 32'd0;
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    core_in_reset <= rst;
    if (rst) begin
      armed          <= 1'b0;
      acknowledge    <= 1'b0;
      intake_enable  <= 1'b1;
      irq_status     <= '0;
      irq_enable     <= '0;
      irq_level      <= 1'b0;
      busy           <= 1'b0;
      settle         <= '0;
      inval_keys     <= 1'b0;
      inval_pages    <= 1'b0;
    end else begin
      logic [1:0] clear;

      clear       = '0;
      inval_keys  <= 1'b0;
      inval_pages <= 1'b0;

      if (!request_seen) begin
        armed       <= 1'b1;
        acknowledge <= 1'b0;
      end

      if (perform) begin
        acknowledge <= 1'b1;
        if (hold_write) begin
          case (hold_word)
            WORD_CTRL:       intake_enable <= hold_data[0];
            WORD_IRQ_STATUS: clear = hold_data[1:0];
            WORD_IRQ_ENABLE: irq_enable <= hold_data[1:0];
            WORD_INVALIDATE: begin
              if (!busy && hold_data[1:0] != 2'd0) begin
                inval_keys  <= hold_data[0];
                inval_pages <= hold_data[1];
                busy        <= 1'b1;
                settle      <= 2'd2;
              end
            end
            default: ;
          endcase
        end
      end

      // lanes drop inval_done a cycle after the pulse, so look two cycles later
      if (settle != 2'd0)
        settle <= settle - 2'd1;
      if (inval_finished)
        busy <= 1'b0;

      irq_status <= (irq_status & ~clear) | {inval_finished, wqe_error_event};
      irq_level  <= |((irq_status & ~clear | {inval_finished, wqe_error_event}) & irq_enable);
    end
  end

  // grant age copy period, or the constant 32 without the register
  if (AGE_REGISTER) begin : g_grant_age
    always_ff @(posedge clk) begin
      if (rst)
        grant_age <= 12'h020;
      else if (perform && hold_write && hold_word == WORD_GRANT_AGE)
        grant_age <= hold_data[11:0];
    end
  end else begin : g_grant_age_constant
    assign grant_age = 12'h020;
  end

  // read data is kept through a core reset, because an acknowledge raised just before
  // the reset can still reach the apb side after it and must find its value
  always_ff @(posedge clk) begin
    if (perform && !rst)
      core_read_data <= hold_write ? 32'd0 : read_value;
  end

endmodule
