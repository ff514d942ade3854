`timescale 1ns / 1ps

package sgl_tb_pkg;

`ifdef SGL_NUM_LANES
  localparam int NUM_LANES = `SGL_NUM_LANES;
`else
  localparam int NUM_LANES = 2;
`endif

  // sizes of the deep read window derivative, release 1.0's where the design leaves them out
`ifdef SGL_TAG_WIDTH
  localparam int TAG_WIDTH = `SGL_TAG_WIDTH;
`else
  localparam int TAG_WIDTH = 8;
`endif
`ifdef SGL_READ_WINDOW
  localparam int READ_WINDOW = `SGL_READ_WINDOW;
`else
  localparam int READ_WINDOW = 32;
`endif
`ifdef SGL_BEAT_ALLOWANCE
  localparam int LANE_ALLOWANCE = `SGL_BEAT_ALLOWANCE;
`else
  localparam int LANE_ALLOWANCE = 256;
`endif
`ifdef SGL_AGE_REGISTER
  localparam bit AGE_REGISTER = `SGL_AGE_REGISTER;
`else
  localparam bit AGE_REGISTER = 0;
`endif
`ifdef SGL_RESET_QUIET
  localparam int RESET_QUIET = `SGL_RESET_QUIET;
`else
  localparam int RESET_QUIET = 0;
`endif

  localparam int LANE_SLOTS = 64 / NUM_LANES;
  localparam int PREFETCHER = 4;
  localparam int PREFETCH_WINDOW = 32;
  localparam int PREFETCH_ALLOWANCE = 32;
  localparam int SEQUENCE_BITS = TAG_WIDTH - 3;
  // the released grant age: four copies of the completed-packet count, one every 32 cycles
  localparam int RELEASED_AGE_PERIOD = 32;
  localparam int LANE_CREDITS = 4;
  localparam int PREFETCH_CREDITS = 2;
  localparam int MAX_ERRORS = 20;

  // apb register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_APB_STATUS = 12'h004;
  localparam bit [11:0] REG_CTRL = 12'h010;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h014;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h018;
  localparam bit [11:0] REG_INVALIDATE = 12'h020;
  localparam bit [11:0] REG_GRANT_AGE = 12'h024;
  localparam bit [11:0] REG_WQE_DONE = 12'h030;
  localparam bit [11:0] REG_WQE_ERRORS = 12'h034;
  localparam bit [31:0] ID_VALUE = 32'h5347_4c01;

  localparam bit [2:0] CODE_OK = 3'd0;
  localparam bit [2:0] CODE_KEY = 3'd1;
  localparam bit [2:0] CODE_XLATE = 3'd2;
  localparam bit [2:0] CODE_READ = 3'd3;
  localparam bit [2:0] CODE_MALFORMED = 3'd4;

  // core clock edges seen so far, advanced by the top with a nonblocking assignment
  int unsigned cycle = 0;
  int unsigned error_count = 0;
  bit [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("note cycle %0d: %s", cycle, text);
  endfunction

  // own generator, seeded from +seed in either simulator
  function automatic void seed_random(int unsigned seed);
    random_state = {32'h9e37_79b9 ^ seed, seed ^ 32'h7f4a_7c15};
    if (random_state == 0)
      random_state = 64'h1;
    repeat (8)
      void'(random32());
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    if (high <= low)
      return low;
    return low + random32() % (high - low + 1);
  endfunction

  function automatic bit chance(int unsigned percent);
    return (random32() % 100) < percent;
  endfunction

  // host memory outside the element tables
  function automatic bit [7:0] host_byte(bit [63:0] address);
    return address[7:0] ^ address[15:8] ^ address[23:16] ^ address[31:24] ^ address[39:32] ^ 8'h5a;
  endfunction

  function automatic int unsigned beats_of(int unsigned length);
    return (length + 63) / 64;
  endfunction

  // The earliest aged point, 3P + 1 cycles after a packet's last read, must be at least the host
  // latency plus 20 cycles, and the period never goes below the released 32. A host slower than
  // 100 cycles takes the next power of two, as the plan does for 1 us (512).
  function automatic int unsigned age_period(int unsigned latency);
    int unsigned period;
    int unsigned rounded;
    period = (latency + 19 + 2) / 3;
    if (period < RELEASED_AGE_PERIOD)
      period = RELEASED_AGE_PERIOD;
    if (latency <= 100)
      return period;
    rounded = RELEASED_AGE_PERIOD;
    while (rounded < period)
      rounded *= 2;
    return rounded;
  endfunction

  typedef struct {
    bit [63:0] va;
    bit [31:0] len;
    bit [23:0] key;
  } element_t;

  // one expected read request and the message bytes that it carries
  typedef struct {
    int unsigned offset;
    bit [63:0] host;
    int unsigned len;
    bit first;
  } segment_t;

  function automatic bit [127:0] pack_element(element_t element);
    bit [127:0] bits;
    bits = '0;
    bits[63:0] = element.va;
    bits[95:64] = element.len;
    bits[119:96] = element.key;
    return bits;
  endfunction

  function automatic bit [127:0] pack_pointer(bit [63:0] address, bit [15:0] count, bit chain);
    bit [127:0] bits;
    bits = '0;
    bits[63:0] = address;
    bits[79:64] = count;
    bits[120] = chain;
    return bits;
  endfunction

endpackage
