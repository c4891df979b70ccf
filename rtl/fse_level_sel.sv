// Level selector
// We walk the frame in raster order, one pixel a cycle, and run each pixel through an
// eight-stage pipeline that finds its ring, blend factor and texel coordinates on both
// levels. The last stage is the gate: a pixel passes when its ring's rows are ready and
// its lane's descriptor queue has room, and every earlier stage holds while it waits.
// Each lane's issue stage then merges the pixel's words against the lane's slots, sends
// the word requests and hands the descriptor to the lane.
module fse_level_sel
  import fse_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  cfg_t                             cfg,
  input  logic                             frame_start,
  input  logic [11:0]                      ready_y,
  input  logic [2:0]                       ready_cur,
  input  logic [2:0]                       ready_next,
  output logic [11:0]                      walk_y,
  output logic [11:0]                      release_y,
  output logic                             underflow_stall,
  output logic                             walk_done,
  output bank_req_t [NUM_LANES-1:0][3:0]   req,
  output logic [NUM_LANES-1:0]             desc_valid,
  output pixel_desc_t [NUM_LANES-1:0]      desc,
  input  logic [NUM_LANES-1:0]             desc_ready,
  output logic [NUM_LANES-1:0][23:0]       slot_clear,
  input  logic [NUM_LANES-1:0]             consume,
  input  logic [NUM_LANES-1:0][23:0]       consume_slots
);

  localparam int LANE_BITS = (NUM_LANES > 2) ? 2 : 1;
  localparam int STAGES = 8;
  localparam int QUEUE_DEPTH = 6;

  typedef struct packed {
    logic [9:0] u0;
    logic [3:0] fu;
    logic       u_step;
    logic [9:0] v0;
    logic [3:0] fv;
    logic       v_step;
  } base_pos_t;

  typedef struct packed {
    logic [8:0] u0;
    logic [3:0] fu;
    logic       u_step;
    logic [8:0] v0;
    logic [3:0] fv;
    logic       v_step;
  } coarse_pos_t;

  // Queue entry of a lane's issue stage, which unpacks the same layout
  typedef struct packed {
    logic [11:0] row;
    logic [1:0]  ring;
    logic [4:0]  blend;
    base_pos_t   base;
    coarse_pos_t coarse;
  } pixel_entry_t;

  // Frame limits
  logic [11:0] last_x;
  logic [11:0] last_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_x <= '0;
      last_y <= '0;
    end else begin
      last_x <= cfg.frame_width - 12'd1;
      last_y <= cfg.frame_height - 12'd1;
    end
  end

  // Pipeline control
  logic                 enable;
  logic                 gate_pass;
  logic [STAGES:1]      stage_valid;
  logic [NUM_LANES-1:0] lane_full;

  // Walker
  logic [1:0]           start_count;
  logic                 walking;
  logic [11:0]          walk_x;
  logic [11:0]          walk_row;
  logic [LANE_BITS-1:0] walk_lane;
  logic                 walk_row_last;
  logic                 walk_frame_last;

  assign walk_row_last = (walk_x == last_x);
  assign walk_frame_last = walk_row_last && (walk_row == last_y);

  // The walker waits two cycles after frame_start so that the frame limits and
  // anything else taken from cfg have settled.
  always_ff @(posedge clk) begin
    if (rst) begin
      start_count <= '0;
      walking <= 1'b0;
      walk_x <= '0;
      walk_row <= '0;
      walk_lane <= '0;
    end else if (frame_start) begin
      start_count <= 2'd2;
      walking <= 1'b0;
      walk_x <= '0;
      walk_row <= '0;
      walk_lane <= '0;
    end else if (start_count != 2'd0) begin
      start_count <= start_count - 2'd1;
      walking <= (start_count == 2'd1);
    end else if (walking && enable) begin
      if (walk_frame_last) begin
        walking <= 1'b0;
      end
      if (walk_row_last) begin
        walk_x <= '0;
        walk_row <= walk_row + 12'd1;
      end else begin
        walk_x <= walk_x + 12'd1;
      end
      if (walk_x[3:0] == 4'd15) begin
        walk_lane <= (walk_lane == LANE_BITS'(NUM_LANES - 1)) ? '0 : walk_lane + 1'b1;
      end
    end
  end

  // Pixel position along the pipeline
  logic [11:0]          stage_x    [1:5];
  logic [11:0]          stage_y    [1:STAGES];
  logic [LANE_BITS-1:0] stage_lane [1:STAGES];
  logic [STAGES:1]      stage_row_last;
  logic [STAGES:1]      stage_frame_last;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      stage_valid <= '0;
      stage_row_last <= '0;
      stage_frame_last <= '0;
      for (int s = 1; s <= 5; s++) begin
        stage_x[s] <= '0;
      end
      for (int s = 1; s <= STAGES; s++) begin
        stage_y[s] <= '0;
        stage_lane[s] <= '0;
      end
    end else if (enable) begin
      stage_valid <= {stage_valid[STAGES-1:1], walking};
      stage_row_last <= {stage_row_last[STAGES-1:1], walk_row_last};
      stage_frame_last <= {stage_frame_last[STAGES-1:1], walk_frame_last};
      stage_x[1] <= walk_x;
      for (int s = 2; s <= 5; s++) begin
        stage_x[s] <= stage_x[s-1];
      end
      stage_y[1] <= walk_row;
      stage_lane[1] <= walk_lane;
      for (int s = 2; s <= STAGES; s++) begin
        stage_y[s] <= stage_y[s-1];
        stage_lane[s] <= stage_lane[s-1];
      end
    end
  end

  // Squared radius, stages 1 to 4
  logic [23:0] square_x;
  logic [23:0] square_y;
  logic [24:0] radius_sq;

  fse_level_sel_square u_square_x (
    .clk    (clk),
    .rst    (rst),
    .en     (enable),
    .pos    (walk_x),
    .center (cfg.gaze_x),
    .square (square_x)
  );

  fse_level_sel_square u_square_y (
    .clk    (clk),
    .rst    (rst),
    .en     (enable),
    .pos    (walk_row),
    .center (cfg.gaze_y),
    .square (square_y)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      radius_sq <= '0;
    end else if (enable) begin
      radius_sq <= {1'b0, square_x} + {1'b0, square_y};
    end
  end

  // Ring, stage 5
  logic [1:0]  stage_ring [5:STAGES];
  logic [24:0] ring_radius_sq;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      ring_radius_sq <= '0;
      for (int s = 5; s <= STAGES; s++) begin
        stage_ring[s] <= '0;
      end
    end else if (enable) begin
      ring_radius_sq <= radius_sq;
      if (radius_sq < cfg.fovea_radius_sq) begin
        stage_ring[5] <= 2'd0;
      end else if (radius_sq < cfg.middle_radius_sq) begin
        stage_ring[5] <= 2'd1;
      end else begin
        stage_ring[5] <= 2'd2;
      end
      for (int s = 6; s <= STAGES; s++) begin
        stage_ring[s] <= stage_ring[s-1];
      end
    end
  end

  // Ring settings of the pixel in stage 5
  ring_cfg_t ring_cfg;
  logic [9:0]  width_less;
  logic [9:0]  height_less;
  logic [1:0]  base_shift;
  logic [1:0]  coarse_shift;

  always_comb begin
    case (stage_ring[5])
      2'd0: ring_cfg = cfg.ring[0];
      2'd1: ring_cfg = cfg.ring[1];
      default: ring_cfg = cfg.ring[2];
    endcase
  end

  assign width_less = 10'(ring_cfg.width - 11'd1);
  assign height_less = 10'(ring_cfg.height - 11'd1);
  assign base_shift = 2'd3 - stage_ring[5];
  assign coarse_shift = 2'd2 - stage_ring[5];

  // Blend factor, stages 6 to 8
  // A difference of 2**20 or more saturates the blend for any nonzero scale, so we
  // clamp it there and keep the multiplier at 21 x 16 bits.
  logic [25:0] band_offset;
  logic [20:0] band_distance;
  logic [15:0] band_scale;
  logic [20:0] product_low;
  logic [28:0] product_high;
  logic [20:0] product_top;
  logic [4:0]  blend;

  assign band_offset = {1'b0, ring_radius_sq} - {1'b0, ring_cfg.band_start};
  assign product_top = 21'(({8'b0, product_low} + product_high) >> 8);

  always_ff @(posedge clk) begin
    if (rst) begin
      band_distance <= '0;
      band_scale <= '0;
      product_low <= '0;
      product_high <= '0;
      blend <= '0;
    end else if (enable) begin
      if (band_offset[25] || band_offset[24:0] == 25'd0) begin
        band_distance <= '0;
      end else if (band_offset[24:20] != 5'd0) begin
        band_distance <= 21'h100000;
      end else begin
        band_distance <= {1'b0, band_offset[19:0]};
      end
      band_scale <= ring_cfg.band_scale;

      product_low <= 21'((29'(band_distance) * 29'(band_scale[7:0])) >> 8);
      product_high <= band_distance * band_scale[15:8];

      blend <= (product_top[20:4] != 17'd0) ? 5'd16 : {1'b0, product_top[3:0]};
    end
  end

  // Texel coordinates, stages 6 to 8
  base_pos_t   base_pos;
  coarse_pos_t coarse_pos;

  fse_level_sel_coord #(
    .TEXEL_BITS (10)
  ) u_base_u (
    .clk    (clk),
    .rst    (rst),
    .en     (enable),
    .pos    (stage_x[5]),
    .origin (ring_cfg.origin_x),
    .shift  (base_shift),
    .limit  ({width_less, 4'b0}),
    .texel  (base_pos.u0),
    .frac   (base_pos.fu),
    .step   (base_pos.u_step)
  );

  fse_level_sel_coord #(
    .TEXEL_BITS (10)
  ) u_base_v (
    .clk    (clk),
    .rst    (rst),
    .en     (enable),
    .pos    (stage_y[5]),
    .origin (ring_cfg.origin_y),
    .shift  (base_shift),
    .limit  ({height_less, 4'b0}),
    .texel  (base_pos.v0),
    .frac   (base_pos.fv),
    .step   (base_pos.v_step)
  );

  fse_level_sel_coord #(
    .TEXEL_BITS (9)
  ) u_coarse_u (
    .clk    (clk),
    .rst    (rst),
    .en     (enable),
    .pos    (stage_x[5]),
    .origin (ring_cfg.origin_x),
    .shift  (coarse_shift),
    .limit  ({width_less[9:1], 4'b0}),
    .texel  (coarse_pos.u0),
    .frac   (coarse_pos.fu),
    .step   (coarse_pos.u_step)
  );

  fse_level_sel_coord #(
    .TEXEL_BITS (9)
  ) u_coarse_v (
    .clk    (clk),
    .rst    (rst),
    .en     (enable),
    .pos    (stage_y[5]),
    .origin (ring_cfg.origin_y),
    .shift  (coarse_shift),
    .limit  ({height_less[9:1], 4'b0}),
    .texel  (coarse_pos.v0),
    .frac   (coarse_pos.fv),
    .step   (coarse_pos.v_step)
  );

  // Row readiness
  // Readiness is sampled a cycle late and the gate decision is registered. That is
  // safe because a row the walker has not released never becomes invalid again.
  logic [11:0] ready_row;
  logic [11:0] ready_row_next;
  logic [2:0]  ready_now;
  logic [2:0]  ready_after;
  logic        gate_ready;
  logic        arriving_ready;
  logic        waiting_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_row <= '0;
      ready_row_next <= '0;
      ready_now <= '0;
      ready_after <= '0;
    end else begin
      ready_row <= ready_y;
      ready_row_next <= ready_y + 12'd1;
      ready_now <= ready_cur;
      ready_after <= ready_next;
    end
  end

  function automatic logic ring_ready(input logic [1:0] ring, input logic [11:0] row,
                                      input logic [11:0] now_row, input logic [11:0] next_row,
                                      input logic [2:0] now_ready, input logic [2:0] next_ready);
    logic [2:0] ring_hot;
    ring_hot = 3'b001 << ring;
    return ((row == now_row) && ((ring_hot & now_ready) != 3'b000))
        || ((row == next_row) && ((ring_hot & next_ready) != 3'b000));
  endfunction

  assign arriving_ready = ring_ready(stage_ring[STAGES-1], stage_y[STAGES-1], ready_row,
                                     ready_row_next, ready_now, ready_after);
  assign waiting_ready = ring_ready(stage_ring[STAGES], stage_y[STAGES], ready_row,
                                    ready_row_next, ready_now, ready_after);

  // Gate
  assign gate_pass = stage_valid[STAGES] && gate_ready && !lane_full[stage_lane[STAGES]];
  assign enable = !stage_valid[STAGES] || gate_pass;

  logic first_passed;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      gate_ready <= 1'b0;
      first_passed <= 1'b0;
      underflow_stall <= 1'b0;
      walk_y <= '0;
      walk_done <= 1'b0;
    end else begin
      gate_ready <= enable ? arriving_ready : waiting_ready;
      underflow_stall <= stage_valid[STAGES] && !gate_ready && first_passed;
      if (gate_pass) begin
        first_passed <= 1'b1;
        walk_y <= stage_y[STAGES] + 12'(stage_row_last[STAGES]);
        walk_done <= stage_frame_last[STAGES];
      end
    end
  end

  // Lanes
  pixel_entry_t               entry;
  logic [NUM_LANES-1:0]       lane_pending;
  logic [NUM_LANES-1:0][11:0] lane_row;

  assign entry.row = stage_y[STAGES];
  assign entry.ring = stage_ring[STAGES];
  assign entry.blend = blend;
  assign entry.base = base_pos;
  assign entry.coarse = coarse_pos;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    fse_level_sel_issue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_issue (
      .clk           (clk),
      .rst           (rst),
      .frame_start   (frame_start),
      .push          (gate_pass && (stage_lane[STAGES] == LANE_BITS'(lane))),
      .push_entry    (entry),
      .full          (lane_full[lane]),
      .pending       (lane_pending[lane]),
      .pending_row   (lane_row[lane]),
      .req           (req[lane]),
      .desc_valid    (desc_valid[lane]),
      .desc          (desc[lane]),
      .desc_ready    (desc_ready[lane]),
      .slot_clear    (slot_clear[lane]),
      .consume       (consume[lane]),
      .consume_slots (consume_slots[lane])
    );
  end

  // Release row
  // The oldest row still to be requested is the smallest of the walker's gate row and
  // each busy lane's oldest row. We take it over three stages from one sample, which
  // only makes it later, never early.
  localparam int LOW_LANES = (NUM_LANES + 1) / 2;

  logic [NUM_LANES-1:0][11:0] oldest_lane;
  logic [11:0]                walk_sample;
  logic [11:0]                walk_sample_q;
  logic [11:0]                oldest_low;
  logic [11:0]                oldest_high;
  logic [11:0]                oldest_low_q;
  logic [11:0]                oldest_high_q;
  logic                       walk_below_low;
  logic                       walk_below_high;
  logic                       low_below_high;

  always_comb begin
    oldest_low = oldest_lane[0];
    for (int l = 1; l < LOW_LANES; l++) begin
      if (oldest_lane[l] < oldest_low) begin
        oldest_low = oldest_lane[l];
      end
    end
    oldest_high = oldest_lane[NUM_LANES-1];
    for (int l = LOW_LANES; l < NUM_LANES - 1; l++) begin
      if (oldest_lane[l] < oldest_high) begin
        oldest_high = oldest_lane[l];
      end
    end
  end

  assign walk_below_low = walk_sample_q <= oldest_low_q;
  assign walk_below_high = walk_sample_q <= oldest_high_q;
  assign low_below_high = oldest_low_q <= oldest_high_q;

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      oldest_lane <= '0;
      walk_sample <= '0;
      oldest_low_q <= '0;
      oldest_high_q <= '0;
      walk_sample_q <= '0;
      release_y <= '0;
    end else begin
      for (int l = 0; l < NUM_LANES; l++) begin
        oldest_lane[l] <= lane_pending[l] ? lane_row[l] : 12'hfff;
      end
      walk_sample <= walk_y;

      oldest_low_q <= oldest_low;
      oldest_high_q <= oldest_high;
      walk_sample_q <= walk_sample;

      if (walk_below_low && walk_below_high) begin
        release_y <= walk_sample_q;
      end else if (low_below_high) begin
        release_y <= oldest_low_q;
      end else begin
        release_y <= oldest_high_q;
      end
    end
  end

  // Walk order
  assert property (@(posedge clk) disable iff (rst || frame_start)
                   walking && enable && !walk_row_last |=> walk_x == $past(walk_x) + 12'd1)
    else $error("walker skipped a pixel within a row");
  assert property (@(posedge clk) disable iff (rst || frame_start)
                   walking && enable && walk_row_last |=> walk_x == 12'd0
                                                          && walk_row == $past(walk_row) + 12'd1)
    else $error("walker left a row out of raster order");
  assert property (@(posedge clk) disable iff (rst || frame_start)
                   gate_pass |-> stage_y[STAGES] == walk_y)
    else $error("gate passed a pixel out of row order");

endmodule
