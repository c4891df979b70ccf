// Filter lane
//
// Pixel descriptors wait in a FIFO, and the head pixel goes once every slot it
// references holds its word. Returned words land straight in the slot registers,
// two slots per return port, and set the slot's arrived bit. The head pixel's eight
// texels are selected in the cycle it goes, then the base and coarse bilinear
// filters and the level blend take six more cycles, and four pixels make a quad in
// the output FIFO. A pixel goes only while the FIFO has room for every pixel in flight.
module fse_lane
  import fse_pkg::*;
#(
  parameter int LANE_ID = 0
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  frame_start,
  input  logic                  desc_valid,
  input  pixel_desc_t           desc,
  output logic                  desc_ready,
  input  logic [23:0]           slot_clear,
  input  bank_ret_t [17:0]      ret,
  output logic                  consume,
  output logic [23:0]           consume_slots,
  output logic                  quad_valid,
  output logic [QUAD_BITS-1:0]  quad_data,
  input  logic                  quad_ready
);

  localparam int NUM_SLOTS = 2 * NUM_PORTS;
  localparam int TEXEL_BITS = PIXEL_BITS;
  localparam int SLOT_BITS = 4 * TEXEL_BITS;
  localparam int DESC_DEPTH = 16;
  localparam int QUAD_DEPTH = 4;
  localparam int PIXEL_CREDITS = 4 * QUAD_DEPTH;
  localparam int PIPE_DEPTH = 7;

  logic [NUM_SLOTS-1:0]                 slot_load;
  logic [NUM_SLOTS-1:0][SLOT_BITS-1:0]  slot_word;
  logic [NUM_SLOTS-1:0]                 arrived;

  pixel_desc_t [DESC_DEPTH-1:0]         desc_fifo;
  logic [3:0]                           desc_write;
  logic [3:0]                           desc_read;
  logic [4:0]                           desc_count;
  logic                                 desc_push;
  logic                                 desc_pop;

  logic                                 head_valid;
  pixel_desc_t                          head;
  logic [NUM_SLOTS-1:0]                 head_mask;
  logic                                 slots_ready;
  logic                                 room;
  logic                                 go;
  logic [4:0]                           pixels_held;

  logic [1:0][1:0][1:0][SLOT_BITS-1:0]  ring_word;
  logic [1:0][1:0][1:0][SLOT_BITS-1:0]  row_word;
  logic [1:0][3:0][TEXEL_BITS-1:0]      texel;
  logic [1:0][3:0][TEXEL_BITS-1:0]      texel_stage;
  logic [1:0][3:0]                      fu_stage;
  logic [1:0][3:0]                      fv_stage;
  logic [4:0][4:0]                      blend_delay;
  logic [PIPE_DEPTH-1:0]                pixel_valid;
  logic [1:0][PIXEL_BITS-1:0]           level_pixel;
  logic [PIXEL_BITS-1:0]                pixel;

  logic [QUAD_DEPTH-1:0][QUAD_BITS-1:0] quad_fifo;
  logic [1:0]                           quad_write;
  logic [1:0]                           quad_read;
  logic [2:0]                           quad_count;
  logic [1:0]                           pixel_position;
  logic                                 quad_done;
  logic                                 quad_pop;

  // Slots referenced by a pixel
  // Slot index is port * 2 + word parity, with port ring * 4 + level * 2 + row parity.
  function automatic logic [NUM_SLOTS-1:0] slot_mask(input logic [1:0] ring,
                                                     input level_desc_t [1:0] level_desc);
    logic [7:0] ring_mask;

    ring_mask = '0;
    for (int level = 0; level < 2; level++) begin
      ring_mask[{1'(level), level_desc[level].v0_parity, level_desc[level].u0_slot}] = 1'b1;
      ring_mask[{1'(level), level_desc[level].v0_parity, level_desc[level].u1_slot}] = 1'b1;
      ring_mask[{1'(level), level_desc[level].v1_parity, level_desc[level].u0_slot}] = 1'b1;
      ring_mask[{1'(level), level_desc[level].v1_parity, level_desc[level].u1_slot}] = 1'b1;
    end
    return {ring_mask & {8{ring == 2'd2}}, ring_mask & {8{ring == 2'd1}}, ring_mask & {8{ring == 2'd0}}};
  endfunction

  // Return ports and slot registers
  // A base port takes banks 6k+p and 6k+p+2, a coarse port bank 6k+4+p. Texel bits
  // 31:30 are not kept. The slot update is written as one AND-OR so that the
  // crossbar adds a single gate level in front of the slot register.
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port
    localparam int RING = port / 4;
    localparam int LEVEL = (port / 2) % 2;
    localparam int PARITY = port % 2;
    localparam int BANK_FIRST = LEVEL == 1 ? 6 * RING + 4 + PARITY : 6 * RING + PARITY;
    localparam int BANK_SECOND = LEVEL == 1 ? BANK_FIRST : BANK_FIRST + 2;

    logic                 first_hit;
    logic                 second_hit;
    logic [SLOT_BITS-1:0] first_word;
    logic [SLOT_BITS-1:0] second_word;

    assign first_hit = ret[BANK_FIRST].valid && ret[BANK_FIRST].lane == 2'(LANE_ID);
    for (genvar index = 0; index < 4; index++) begin : g_texel
      assign first_word[TEXEL_BITS*index+:TEXEL_BITS] = ret[BANK_FIRST].data[32*index+:TEXEL_BITS];
      assign second_word[TEXEL_BITS*index+:TEXEL_BITS] = ret[BANK_SECOND].data[32*index+:TEXEL_BITS];
    end

    if (LEVEL == 0) begin : g_base
      assign second_hit = ret[BANK_SECOND].valid && ret[BANK_SECOND].lane == 2'(LANE_ID);

      assert property (@(posedge clk) disable iff (rst) !(first_hit && second_hit))
        else $error("lane %0d: banks %0d and %0d returned on one port in one cycle",
                    LANE_ID, BANK_FIRST, BANK_SECOND);
    end else begin : g_coarse
      assign second_hit = 1'b0;
    end

    for (genvar word = 0; word < 2; word++) begin : g_slot
      logic take_first;
      logic take_second;

      assign take_first = first_hit && ret[BANK_FIRST].parity == 1'(word);
      assign take_second = second_hit && ret[BANK_SECOND].parity == 1'(word);
      assign slot_load[2*port+word] = take_first || take_second;

      always_ff @(posedge clk) begin
        slot_word[2*port+word] <= (first_word & {SLOT_BITS{take_first}})
                                  | (second_word & {SLOT_BITS{take_second}})
                                  | (slot_word[2*port+word] & {SLOT_BITS{!(take_first || take_second)}});
      end
    end
  end

  // Arrived bits
  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      arrived <= '0;
    end else begin
      arrived <= (arrived & ~slot_clear) | slot_load;
    end
  end

  // Descriptor FIFO
  assign desc_ready = desc_count != 5'(DESC_DEPTH);
  assign desc_push = desc_valid && desc_ready;
  assign desc_pop = desc_count != '0 && (!head_valid || go);

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_write <= '0;
      desc_read <= '0;
      desc_count <= '0;
    end else begin
      if (desc_push) begin
        desc_write <= desc_write + 1'b1;
      end
      if (desc_pop) begin
        desc_read <= desc_read + 1'b1;
      end
      desc_count <= desc_count + 5'(desc_push) - 5'(desc_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_fifo[desc_write] <= desc;
    end
  end

  // Head pixel
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_mask <= '0;
    end else if (desc_pop) begin
      head_valid <= 1'b1;
      head_mask <= slot_mask(desc_fifo[desc_read].ring, desc_fifo[desc_read].level);
    end else if (go) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_pop) begin
      head <= desc_fifo[desc_read];
    end
  end

  assign slots_ready = &(arrived | ~head_mask);
  assign room = pixels_held != 5'(PIXEL_CREDITS);
  assign go = head_valid && slots_ready && room;
  assign consume = go;
  assign consume_slots = head_mask;

  // Pixels in the pipeline and the output FIFO
  always_ff @(posedge clk) begin
    if (rst) begin
      pixels_held <= '0;
    end else begin
      pixels_held <= pixels_held + 5'(go) - (quad_pop ? 5'd4 : 5'd0);
    end
  end

  // Texel select
  // The ring is chosen first for both row parities of a level, then the row, then
  // the word and the texel.
  always_comb begin
    for (int level = 0; level < 2; level++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int word = 0; word < 2; word++) begin
          case (head.ring)
            2'd1: ring_word[level][parity][word] = slot_word[8 + 4 * level + 2 * parity + word];
            2'd2: ring_word[level][parity][word] = slot_word[16 + 4 * level + 2 * parity + word];
            default: ring_word[level][parity][word] = slot_word[4 * level + 2 * parity + word];
          endcase
        end
      end
      row_word[level][0] = ring_word[level][head.level[level].v0_parity];
      row_word[level][1] = ring_word[level][head.level[level].v1_parity];
      texel[level][0] = row_word[level][0][head.level[level].u0_slot][TEXEL_BITS*head.level[level].u0_texel+:TEXEL_BITS];
      texel[level][1] = row_word[level][0][head.level[level].u1_slot][TEXEL_BITS*head.level[level].u1_texel+:TEXEL_BITS];
      texel[level][2] = row_word[level][1][head.level[level].u0_slot][TEXEL_BITS*head.level[level].u0_texel+:TEXEL_BITS];
      texel[level][3] = row_word[level][1][head.level[level].u1_slot][TEXEL_BITS*head.level[level].u1_texel+:TEXEL_BITS];
    end
  end

  always_ff @(posedge clk) begin
    texel_stage <= texel;
    for (int level = 0; level < 2; level++) begin
      fu_stage[level] <= head.level[level].fu;
      fv_stage[level] <= head.level[level].fv;
    end
    blend_delay <= {blend_delay[3:0], head.blend};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_valid <= '0;
    end else begin
      pixel_valid <= {pixel_valid[PIPE_DEPTH-2:0], go};
    end
  end

  // Filters
  for (genvar level = 0; level < 2; level++) begin : g_level
    fse_bilinear u_bilinear (
      .clk (clk),
      .t00 (texel_stage[level][0]),
      .t10 (texel_stage[level][1]),
      .t01 (texel_stage[level][2]),
      .t11 (texel_stage[level][3]),
      .fu  (fu_stage[level]),
      .fv  (fv_stage[level]),
      .y   (level_pixel[level])
    );
  end

  fse_lerp u_blend (
    .clk (clk),
    .f   (blend_delay[4]),
    .a   (level_pixel[0]),
    .b   (level_pixel[1]),
    .y   (pixel)
  );

  // Quad assembly and output FIFO
  assign quad_done = pixel_valid[PIPE_DEPTH-1] && pixel_position == 2'd3;
  assign quad_pop = quad_valid && quad_ready;
  assign quad_valid = quad_count != '0;
  assign quad_data = quad_fifo[quad_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_position <= '0;
      quad_write <= '0;
      quad_read <= '0;
      quad_count <= '0;
    end else begin
      if (pixel_valid[PIPE_DEPTH-1]) begin
        pixel_position <= pixel_position + 1'b1;
      end
      if (quad_done) begin
        quad_write <= quad_write + 1'b1;
      end
      if (quad_pop) begin
        quad_read <= quad_read + 1'b1;
      end
      quad_count <= quad_count + 3'(quad_done) - 3'(quad_pop);
    end
  end

  // Quad assembly
  // Each position is written with a constant part-select: one tool misread the variable
  // part-select into the two-dimensional FIFO and kept only the first pixel.
  always_ff @(posedge clk) begin
    if (pixel_valid[PIPE_DEPTH-1]) begin
      case (pixel_position)
        2'd0: quad_fifo[quad_write][0*PIXEL_BITS+:PIXEL_BITS] <= pixel;
        2'd1: quad_fifo[quad_write][1*PIXEL_BITS+:PIXEL_BITS] <= pixel;
        2'd2: quad_fifo[quad_write][2*PIXEL_BITS+:PIXEL_BITS] <= pixel;
        default: quad_fifo[quad_write][3*PIXEL_BITS+:PIXEL_BITS] <= pixel;
      endcase
    end
  end

  // Checks
  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_check
    assert property (@(posedge clk) disable iff (rst) !(slot_load[slot] && arrived[slot]))
      else $error("lane %0d: returned word dropped on slot %0d, which still holds an arrived word",
                  LANE_ID, slot);
  end

  assert property (@(posedge clk) disable iff (rst) !(head_valid && head.ring == 2'd3))
    else $error("lane %0d: descriptor with ring 3", LANE_ID);

  assert property (@(posedge clk) disable iff (rst) !(quad_done && quad_count == 3'(QUAD_DEPTH) && !quad_pop))
    else $error("lane %0d: output FIFO overflowed", LANE_ID);

endmodule
