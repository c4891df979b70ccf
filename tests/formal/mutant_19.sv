// Miter of the level selector against mutant 19
// The checks are outputs, because the frontend drops assertions. mutant_19_pairs.py
// asserts every output, assumes those named assumed_*, and pairs the registers.
module mutant_19
  import fse_pkg::*;
#(
  parameter int NUM_LANES = 3
) (
  input  logic                             clk,
  input  logic                             rst,
  input  cfg_t                             cfg,
  input  logic                             frame_start,
  input  logic [11:0]                      ready_y,
  input  logic [2:0]                       ready_cur,
  input  logic [2:0]                       ready_next,
  input  logic [NUM_LANES-1:0]             desc_ready,
  input  logic [NUM_LANES-1:0]             consume,
  input  logic [NUM_LANES-1:0][23:0]       consume_slots,
  output logic                             assumed_reset,
  output logic [7:0]                       outputs_equal,
  output logic [3:0]                       stages_equal,
  output logic [1:0]                       lanes_in_range,
  output logic [1:0]                       covered_stale
);

  // Reset in the first cycle
  // Block specification, Resets: "Each reset must be held low for at least 80 ns
  // (8 clk_apb cycles, which is 108 clk_core cycles) with both clocks and div_sync
  // running." The selector's rst is the core domain's reset, so we hold it high in the
  // first cycle only and leave it free after that.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign assumed_reset = started || rst;

  // Outputs of both copies
  logic [11:0]                    walk_y [2];
  logic [11:0]                    release_y [2];
  logic                           underflow_stall [2];
  logic                           walk_done [2];
  bank_req_t [NUM_LANES-1:0][3:0] req [2];
  logic [NUM_LANES-1:0]           desc_valid [2];
  pixel_desc_t [NUM_LANES-1:0]    desc [2];
  logic [NUM_LANES-1:0][23:0]     slot_clear [2];

  fse_level_sel #(
    .NUM_LANES (NUM_LANES)
  ) u_design (
    .clk             (clk),
    .rst             (rst),
    .cfg             (cfg),
    .frame_start     (frame_start),
    .ready_y         (ready_y),
    .ready_cur       (ready_cur),
    .ready_next      (ready_next),
    .walk_y          (walk_y[0]),
    .release_y       (release_y[0]),
    .underflow_stall (underflow_stall[0]),
    .walk_done       (walk_done[0]),
    .req             (req[0]),
    .desc_valid      (desc_valid[0]),
    .desc            (desc[0]),
    .desc_ready      (desc_ready),
    .slot_clear      (slot_clear[0]),
    .consume         (consume),
    .consume_slots   (consume_slots)
  );

  fse_level_sel_mutant #(
    .NUM_LANES (NUM_LANES)
  ) u_mutant (
    .clk             (clk),
    .rst             (rst),
    .cfg             (cfg),
    .frame_start     (frame_start),
    .ready_y         (ready_y),
    .ready_cur       (ready_cur),
    .ready_next      (ready_next),
    .walk_y          (walk_y[1]),
    .release_y       (release_y[1]),
    .underflow_stall (underflow_stall[1]),
    .walk_done       (walk_done[1]),
    .req             (req[1]),
    .desc_valid      (desc_valid[1]),
    .desc            (desc[1]),
    .desc_ready      (desc_ready),
    .slot_clear      (slot_clear[1]),
    .consume         (consume),
    .consume_slots   (consume_slots)
  );

  // Every output, in every cycle after the reset
  assign outputs_equal[0] = !started || walk_y[0] == walk_y[1];
  assign outputs_equal[1] = !started || release_y[0] == release_y[1];
  assign outputs_equal[2] = !started || underflow_stall[0] == underflow_stall[1];
  assign outputs_equal[3] = !started || walk_done[0] == walk_done[1];
  assign outputs_equal[4] = !started || req[0] == req[1];
  assign outputs_equal[5] = !started || desc_valid[0] == desc_valid[1];
  assign outputs_equal[6] = !started || desc[0] == desc[1];
  assign outputs_equal[7] = !started || slot_clear[0] == slot_clear[1];

  // Lane numbers below NUM_LANES
  // The gate reads lane_full[stage_lane[8]], which is undefined for lane 3, and the
  // solver may then pick a different value in each copy. No lane 3 exists after a reset.
  logic [1:0] lane_ok;

  always_comb begin
    lane_ok[0] = !started || u_design.walk_lane < 2'(NUM_LANES);
    lane_ok[1] = 1'b1;
    for (int s = 1; s <= 8; s++) begin
      if (started && u_design.stage_lane[s] >= 2'(NUM_LANES)) begin
        lane_ok[1] = 1'b0;
      end
    end
  end

  assign lanes_in_range = lane_ok[1:0];

  // Horizontal position of a valid pixel, stages 5 to 8
  // Only these registers may differ between the copies, and only while their stage
  // holds no pixel. Every other register is compared by the pairs the script adds.
  logic [8:5] valid;

  assign valid = u_design.stage_valid[8:5];

  assign stages_equal[0] = !valid[5] || u_design.stage_x[5] == u_mutant.stage_x[5];
  assign stages_equal[1] = !valid[6]
      || (u_design.u_base_u.offset == u_mutant.u_base_u.offset
          && u_design.u_coarse_u.offset == u_mutant.u_coarse_u.offset);
  assign stages_equal[2] = !valid[7]
      || (u_design.u_base_u.sample == u_mutant.u_base_u.sample
          && u_design.u_coarse_u.sample == u_mutant.u_coarse_u.sample);
  assign stages_equal[3] = !valid[8]
      || (u_design.u_base_u.texel == u_mutant.u_base_u.texel
          && u_design.u_base_u.frac == u_mutant.u_base_u.frac
          && u_design.u_base_u.step == u_mutant.u_base_u.step
          && u_design.u_coarse_u.texel == u_mutant.u_coarse_u.texel
          && u_design.u_coarse_u.frac == u_mutant.u_coarse_u.frac
          && u_design.u_coarse_u.step == u_mutant.u_coarse_u.step);

  // The copies do differ, in an empty stage 5 and then in an empty stage 8
  assign covered_stale[0] = started && !valid[5] && u_design.stage_x[5] != u_mutant.stage_x[5];
  assign covered_stale[1] = started && !valid[8] && u_design.u_base_u.texel != u_mutant.u_base_u.texel;

endmodule
