// Shared sizes and types
package fse_pkg;

  localparam int NUM_RINGS = 3;
  localparam int NUM_STREAMS = 6;
  localparam int NUM_BANKS = 18;
  localparam int NUM_TARGETS = 4;
  localparam int NUM_PORTS = 12;
  localparam int RUN_PIXELS = 16;
  localparam int WORD_BITS = 128;
  localparam int PIXEL_BITS = 30;
  localparam int QUAD_BITS = 120;
  localparam int FILL_WINDOW = 4;
  localparam int URGENT_ROWS = 2;

  // Committed configuration of one ring
  typedef struct packed {
    logic [11:0] origin_x;
    logic [11:0] origin_y;
    logic [10:0] width;
    logic [10:0] height;
    logic [27:0] base_addr;
    logic [27:0] coarse_addr;
    logic [7:0]  base_pitch;
    logic [7:0]  coarse_pitch;
    logic [24:0] band_start;
    logic [15:0] band_scale;
  } ring_cfg_t;

  // Committed configuration
  typedef struct packed {
    logic                  enable;
    logic [11:0]           frame_width;
    logic [11:0]           frame_height;
    logic [11:0]           gaze_x;
    logic [11:0]           gaze_y;
    logic [24:0]           fovea_radius_sq;
    logic [24:0]           middle_radius_sq;
    ring_cfg_t [NUM_RINGS-1:0] ring;
  } cfg_t;

  // Word read request on a lane's request bus
  typedef struct packed {
    logic       valid;
    logic [4:0] bank;
    logic [7:0] addr;
  } bank_req_t;

  // Word returned from a bank slice to one lane
  typedef struct packed {
    logic                 valid;
    logic [1:0]           lane;
    logic                 parity;
    logic [WORD_BITS-1:0] data;
  } bank_ret_t;

  // Fill write to a bank slice
  typedef struct packed {
    logic                 valid;
    logic [4:0]           bank;
    logic [7:0]           addr;
    logic                 last;
    logic [WORD_BITS-1:0] data;
  } fill_wr_t;

  // Texel positions of one level of a pixel
  typedef struct packed {
    logic [3:0] fu;
    logic [3:0] fv;
    logic [1:0] u0_texel;
    logic [1:0] u1_texel;
    logic       u0_slot;
    logic       u1_slot;
    logic       v0_parity;
    logic       v1_parity;
  } level_desc_t;

  // Pixel handed from the selector to a lane
  typedef struct packed {
    logic [1:0]        ring;
    logic [4:0]        blend;
    level_desc_t [1:0] level;
  } pixel_desc_t;

  // Return port of a bank: ring * 4 + level * 2 + row parity
  function automatic logic [3:0] bank_port(input logic [4:0] bank);
    logic [4:0] ring;
    logic [4:0] index;
    ring = bank / 6;
    index = bank % 6;
    if (index >= 4)
      return 4'(ring * 4 + 2 + (index - 4));
    return 4'(ring * 4 + index[0]);
  endfunction

endpackage
