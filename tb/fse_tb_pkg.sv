// Bench constants, DRAM image and random numbers
`timescale 1ns/1ps

package fse_tb_pkg;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_COMMIT = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h018;
  localparam logic [11:0] REG_UNDERFLOW_COUNT = 12'h01C;
  localparam logic [11:0] REG_FRAME_SIZE = 12'h020;
  localparam logic [11:0] REG_GAZE = 12'h024;
  localparam logic [11:0] REG_FOVEA_RADIUS_SQ = 12'h028;
  localparam logic [11:0] REG_MIDDLE_RADIUS_SQ = 12'h02C;
  localparam logic [11:0] RING_BASE = 12'h040;

  localparam logic [31:0] ID_VALUE = 32'h46534501;

  // Status and interrupt bits
  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_PHASE_LOCKED = 1;
  localparam int STATUS_ACTIVE_ENABLE = 2;
  localparam int STATUS_FRAME_BUSY = 3;
  localparam int IRQ_FRAME_DONE = 0;
  localparam int IRQ_AXI_ERROR = 1;
  localparam int IRQ_UNDERFLOW = 2;
  localparam int IRQ_PHASE_MISMATCH = 3;
  localparam int IRQ_COMMIT_TAKEN = 4;
  localparam int IRQ_FRAME_OVERRUN = 5;

  // Word kinds of the case files
  localparam logic [3:0] CFG_WRITE = 4'h1;
  localparam logic [3:0] CFG_FRAME = 4'h2;
  localparam logic [3:0] CFG_END = 4'hF;
  localparam logic [1:0] EXP_QUAD = 2'd0;
  localparam logic [1:0] EXP_FRAME = 2'd2;
  localparam logic [1:0] EXP_END = 2'd3;

  localparam int MAX_EXP_WORDS = 65536;
  localparam int MAX_CFG_WORDS = 1024;
  localparam int MAX_GROUPS = 8;
  localparam int MAX_FRAMES = 32;
  localparam int NUM_STREAMS = 6;

  // Sink ready patterns
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_TOGGLE} ready_mode_t;

  // Fetch layout of one stream, for checking the read port
  typedef struct {
    logic [39:0] address;
    longint      pitch_bytes;
    int          rows;
    int          beats;
  } stream_t;

  function automatic logic [31:0] lowbias32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // DRAM word at a 4-byte aligned address; bits 31:30 are noise the engine drops
  function automatic logic [31:0] dram_word(input logic [39:0] address, input logic [31:0] seed);
    logic [39:0] index;
    index = (address >> 2) ^ (address >> 34);
    return lowbias32(index[31:0] ^ seed);
  endfunction

  function automatic logic [127:0] dram_beat(input logic [39:0] address, input logic [31:0] seed);
    logic [127:0] beat;
    for (int i = 0; i < 4; i++)
      beat[32*i +: 32] = dram_word(address + 40'(4 * i), seed);
    return beat;
  endfunction

  // xorshift32, one state per component so runs repeat for a seed
  function automatic int unsigned next_random(inout int unsigned state);
    if (state == 0)
      state = 32'h9e3779b9;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned random_range(inout int unsigned state, input int unsigned low,
                                               input int unsigned high);
    return low + next_random(state) % (high - low + 1);
  endfunction

  // Fetch layout of the six streams from a register image
  function automatic void decode_streams(input logic [31:0] regs[0:63], output stream_t streams[NUM_STREAMS]);
    for (int k = 0; k < 3; k++) begin
      logic [31:0] size;
      logic [31:0] pitch;
      int width;
      int height;
      size = regs[(16 * (k + 1)) + 1];
      pitch = regs[(16 * (k + 1)) + 6];
      width = int'(size[10:0]);
      height = int'(size[26:16]);
      streams[2*k].address = {regs[16 * (k + 1) + 3][7:0], regs[16 * (k + 1) + 2][31:12], 12'h000};
      streams[2*k].pitch_bytes = longint'(pitch[7:0]) * 4096;
      streams[2*k].rows = height;
      streams[2*k].beats = (width + 3) / 4;
      streams[2*k+1].address = {regs[16 * (k + 1) + 5][7:0], regs[16 * (k + 1) + 4][31:12], 12'h000};
      streams[2*k+1].pitch_bytes = longint'(pitch[23:16]) * 4096;
      streams[2*k+1].rows = (height + 1) >> 1;
      streams[2*k+1].beats = (((width + 1) >> 1) + 3) / 4;
    end
  endfunction

endpackage
