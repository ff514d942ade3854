`timescale 1ns / 1ps

module sgl_xlt_agent
  import sgl_tb_pkg::*;
  import sgl_model_pkg::*;
(
  input  logic        clk,
  input  logic        xlt_req_valid,
  output logic        xlt_req_ready,
  input  logic        xlt_req_kind,
  input  logic [1:0]  xlt_req_lane,
  input  logic [63:0] xlt_req_addr,
  output logic        xlt_fill_valid,
  input  logic        xlt_fill_ready,
  output logic        xlt_fill_kind,
  output logic [1:0]  xlt_fill_lane,
  output logic [63:0] xlt_fill_data,
  output logic        xlt_fill_err,
  output logic        xlt_fill_last,
  input  logic        xlt_flush
);

  typedef struct {
    int lane;
    bit kind;
    int unsigned due;
    int unsigned epoch;
    bit err;
    bit [63:0] data[2];
  } fill_t;

  int unsigned latency_min = 10;
  int unsigned latency_max = 40;
  int unsigned ready_pct = 100;
  int unsigned lane_delay[4] = '{0, 0, 0, 0};
  int unsigned page_delay = 0;
  bit ready_waits_for_valid = 0;
  bit armed = 0;

  // core resets seen, and the page fills that they dropped
  int unsigned epoch = 0;
  bit in_flush = 0;
  int unsigned dropped_page_fills[4] = '{0, 0, 0, 0};
  bit [63:0] last_page_miss[4];

  fill_t fills[$];
  bit sending = 0;
  int sending_index = 0;
  int unsigned sending_beat = 0;
  bit outstanding[4] = '{0, 0, 0, 0};
  int unsigned key_misses[4] = '{0, 0, 0, 0};
  int unsigned page_misses[4] = '{0, 0, 0, 0};
  bit held = 0;
  bit [66:0] held_request = '0;

  initial begin
    xlt_req_ready = 0;
    xlt_fill_valid = 0;
    xlt_fill_kind = 0;
    xlt_fill_lane = 0;
    xlt_fill_data = '0;
    xlt_fill_err = 0;
    xlt_fill_last = 0;
  end

  function automatic int misses();
    int total;
    total = 0;
    for (int lane = 0; lane < 4; lane++)
      total += key_misses[lane] + page_misses[lane];
    return total;
  endfunction

  task automatic take_request();
    fill_t fill;
    int lane;
    lane = xlt_req_lane;
    if (lane >= NUM_LANES)
      fail($sformatf("miss request from absent lane %0d", lane));
    if (outstanding[lane])
      fail($sformatf("lane %0d sends a second miss while one is outstanding", lane));
    outstanding[lane] = 1;
    fill.lane = lane;
    fill.kind = xlt_req_kind;
    fill.due = cycle + random_range(latency_min, latency_max) + lane_delay[lane] +
               (xlt_req_kind ? page_delay : 0);
    fill.epoch = epoch;
    fill.err = 0;
    fill.data[0] = '0;
    fill.data[1] = '0;
    if (xlt_req_kind == 0 && !model.lane_key.exists({2'(lane), xlt_req_addr[23:0]}))
      fail($sformatf("lane %0d misses on key %h, which none of its wqes uses", lane, xlt_req_addr[23:0]));
    if (xlt_req_kind == 1 && !model.lane_page.exists({2'(lane), xlt_req_addr[63:12]}))
      fail($sformatf("lane %0d misses on page %h, which none of its wqes touches", lane, xlt_req_addr));
    if (xlt_req_kind == 0) begin
      key_misses[lane]++;
      if (model.key_base.exists(xlt_req_addr[23:0])) begin
        fill.data[0][47:0] = model.key_base[xlt_req_addr[23:0]];
        fill.data[1][39:0] = model.key_length[xlt_req_addr[23:0]];
      end else
        fill.err = 1;
    end else begin
      page_misses[lane]++;
      last_page_miss[lane] = xlt_req_addr;
      if (xlt_req_addr[11:0] != 0)
        fail($sformatf("page miss address %h has offset bits set", xlt_req_addr));
      if (model.page_map.exists(xlt_req_addr[63:12]))
        fill.data[0][47:12] = model.page_map[xlt_req_addr[63:12]];
      else
        fill.err = 1;
    end
    if (fill.err)
      fill.data[0] = {random32(), random32()};
    fills.push_back(fill);
  endtask

  function automatic bit holds_fill(int lane, bit kind);
    foreach (fills[i])
      if (fills[i].lane == lane && fills[i].kind == kind)
        return 1;
    return 0;
  endfunction

  task automatic present(int index, int unsigned beat);
    if (fills[index].epoch != epoch)
      fail($sformatf("fill for a lane %0d miss from before the core reset offered", fills[index].lane));
    xlt_fill_valid <= 1;
    xlt_fill_kind <= fills[index].kind;
    xlt_fill_lane <= 2'(fills[index].lane);
    xlt_fill_data <= fills[index].data[beat];
    xlt_fill_err <= fills[index].err;
    xlt_fill_last <= fills[index].err || fills[index].kind == 1 || beat == 1;
  endtask

  always @(posedge clk) begin
    if (!armed) begin
      xlt_req_ready <= 0;
      xlt_fill_valid <= 0;
    end else if (xlt_flush) begin
      if (xlt_fill_ready !== 1'b0)
        fail("xlt_fill_ready high while xlt_flush is high");
      if (!in_flush) begin
        epoch++;
        foreach (fills[i])
          if (fills[i].kind)
            dropped_page_fills[fills[i].lane]++;
      end
      in_flush = 1;
      fills.delete();
      sending = 0;
      held = 0;
      for (int lane = 0; lane < 4; lane++)
        outstanding[lane] = 0;
      xlt_fill_valid <= 0;
      xlt_req_ready <= chance(ready_pct);
    end else begin
      in_flush = 0;

      // fill beat taken
      if (xlt_fill_valid) begin
        if (xlt_fill_ready !== 1'b1)
          fail("xlt_fill_ready low while the engine is out of reset");
        else if (xlt_fill_last) begin
          outstanding[fills[sending_index].lane] = 0;
          fills.delete(sending_index);
          sending = 0;
        end else
          sending_beat++;
      end

      // requests
      if (held && !(xlt_req_valid === 1'b1 &&
                    {xlt_req_kind, xlt_req_lane, xlt_req_addr} == held_request))
        fail("xlt_req_ changed or dropped before xlt_req_ready");
      held = 0;
      if (xlt_req_valid === 1'b1 && xlt_req_ready)
        take_request();
      else if (xlt_req_valid === 1'b1) begin
        held = 1;
        held_request = {xlt_req_kind, xlt_req_lane, xlt_req_addr};
      end
      // a receiver may wait for valid before it raises ready
      if (ready_waits_for_valid)
        xlt_req_ready <= xlt_req_valid === 1'b1 && !xlt_req_ready && chance(ready_pct);
      else
        xlt_req_ready <= chance(ready_pct);

      // next fill beat
      if (!sending)
        foreach (fills[i])
          if (fills[i].due <= cycle) begin
            sending = 1;
            sending_index = i;
            sending_beat = 0;
            break;
          end
      if (sending)
        present(sending_index, sending_beat);
      else
        xlt_fill_valid <= 0;
    end
  end

endmodule
