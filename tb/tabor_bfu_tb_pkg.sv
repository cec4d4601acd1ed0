// Tabor-BFU testbench package
`timescale 1ns/1ps

package tabor_bfu_tb_pkg;

  // Block constants
  localparam int HOSTS = 4;
  localparam int CELLS = 256;
  localparam int L_MAX = 1536;
  localparam int CUTOFF = 248;
  localparam int QUEUE_DEPTH = 16;
  localparam int CREDIT_MAX = 4095;
  localparam int MAX_FUNCTIONS = 32;

  // Register map
  localparam logic [15:0] ADDR_CONFIG = 16'h0000;
  localparam logic [15:0] ADDR_ENABLE = 16'h0004;
  localparam logic [15:0] ADDR_BAD_FRAMES = 16'h0008;
  localparam logic [15:0] ADDR_CLEAR = 16'h000C;

  function automatic logic [15:0] addr_threshold(int host);
    return 16'h0010 + 16'(4 * host);
  endfunction

  function automatic logic [15:0] addr_cutoffs(int host);
    return 16'h0020 + 16'(4 * host);
  endfunction

  function automatic logic [15:0] addr_credit(int host, int function_number);
    return 16'h1000 + 16'(256 * host) + 16'(4 * function_number);
  endfunction

  function automatic logic [15:0] addr_drops(int host, int function_number);
    return 16'h2000 + 16'(256 * host) + 16'(4 * function_number);
  endfunction

  // Enable state of a host when a frame's metadata beat was taken
  typedef enum logic [1:0] {
    HOST_OFF,
    HOST_ON,
    HOST_EITHER
  } enable_state_t;

  // One ingress frame and what each host did with it
  typedef struct {
    int id;
    int length;
    int last_beat;
    int gap;
    int delivered;
    int span;
    int filled;
    bit bad;
    logic [HOSTS-1:0][MAX_FUNCTIONS-1:0] mask;
    logic [HOSTS-1:0][MAX_FUNCTIONS-1:0] taken;
    logic [HOSTS-1:0][MAX_FUNCTIONS-1:0] complete;
    logic [HOSTS-1:0][31:0] first_header;
    enable_state_t [HOSTS-1:0] enable;
    bit [HOSTS-1:0] must;
    bit accepted;
    bit ended;
    bit abandoned;
    longint accept_cycle;
    longint end_cycle;
  } frame_t;

  // Payload bytes are a hash of the frame and the byte, so that a copy
  // names its own frame. The helpers below stay out of line because the
  // simulator otherwise copies them into every caller and its build grows
  // to many minutes.
  function automatic logic [7:0] payload_byte(int id, int index);
    /* verilator no_inline_task */
    int unsigned x;
    x = id * 1103515245 + index * 12345 + 32'h9E3779B9;
    x ^= x >> 15;
    x *= 32'h2C1B3C6D;
    x ^= x >> 12;
    x += id >> 8;
    return x[7:0];
  endfunction

  function automatic logic [31:0] junk_word(int id, int index);
    /* verilator no_inline_task */
    logic [31:0] word;
    for (int i = 0; i < 4; i++) word[8*i +: 8] = payload_byte(id ^ 32'h5A5A_0000, 4096 + 4 * index + i);
    return word;
  endfunction

  function automatic logic [255:0] byte_mask(int bytes);
    /* verilator no_inline_task */
    logic [255:0] mask;
    mask = '0;
    for (int i = 0; i < 32; i++) if (i < bytes) mask[8*i +: 8] = 8'hFF;
    return mask;
  endfunction

  function automatic int ceil_div(int value, int divisor);
    return (value + divisor - 1) / divisor;
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Hash a generator state into a value below `range`. Neighbouring xorshift
  // states share their low bits, so they are mixed before the modulo.
  function automatic int below(int unsigned state, int range);
    /* verilator no_inline_task */
    int unsigned x;
    x = state ^ (state >> 16);
    x *= 32'h7FEB_352D;
    x ^= x >> 15;
    x *= 32'h846C_A68B;
    x ^= x >> 16;
    return (range <= 1) ? 0 : int'(x % range);
  endfunction

  // Step a xorshift generator and return its new state
  function automatic int unsigned xorshift(int unsigned state);
    /* verilator no_inline_task */
    int unsigned x;
    x = (state == 0) ? 32'h1234_5678 : state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

endpackage
