// Lemma on the level selector: it hands the lanes at most the frame's pixels, none before the
// first frame start and none in a frame_start cycle. Row readiness, the lanes and the
// configuration outside the frame size are free.
module mutant_9_select
  import fse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  cfg_t                     cfg,
  input  logic                     frame_start,
  input  logic [11:0]              ready_y,
  input  logic [2:0]               ready_cur,
  input  logic [2:0]               ready_next,
  input  logic [2:0]               desc_ready,
  input  logic [2:0]               consume,
  input  logic [2:0][23:0]         consume_slots,
  output logic                     assume_ok,
  output logic                     assert_ok,
  output logic                     guarantee_ok
);

  logic [11:0]             walk_y;
  logic [11:0]             release_y;
  logic                    underflow_stall;
  logic                    walk_done;
  bank_req_t [2:0][3:0]    req;
  logic [2:0]              desc_valid;
  pixel_desc_t [2:0]       desc;
  logic [2:0][23:0]        slot_clear;

  fse_level_sel #(
    .NUM_LANES(3)
  ) u_level_sel (
    .clk(clk),
    .rst(rst),
    .cfg(cfg),
    .frame_start(frame_start),
    .ready_y(ready_y),
    .ready_cur(ready_cur),
    .ready_next(ready_next),
    .walk_y(walk_y),
    .release_y(release_y),
    .underflow_stall(underflow_stall),
    .walk_done(walk_done),
    .req(req),
    .desc_valid(desc_valid),
    .desc(desc),
    .desc_ready(desc_ready),
    .slot_clear(slot_clear),
    .consume(consume),
    .consume_slots(consume_slots)
  );

  `include "mutant_9_frame.svh"

  // Pixels inside the selector
  logic [3:0] in_pipe;
  logic [5:0] in_issue;
  logic [5:0] in_selector;

  always_comb begin
    in_pipe = '0;
    for (int s = 1; s <= 8; s++)
      in_pipe += 4'(u_level_sel.stage_valid[s]);
  end

  for (genvar l = 0; l < 3; l++) begin : g_issue
    logic [3:0] held;
    logic       issue_ok;

    assign held = 4'(u_level_sel.g_lane[l].u_issue.count) + 4'(u_level_sel.g_lane[l].u_issue.current_valid)
                  + 4'(u_level_sel.g_lane[l].u_issue.desc_valid);
    assign issue_ok = u_level_sel.g_lane[l].u_issue.count <= 3'd6
                      && u_level_sel.g_lane[l].u_issue.full == (u_level_sel.g_lane[l].u_issue.count == 3'd6);
  end

  assign in_issue = 6'(g_issue[0].held) + 6'(g_issue[1].held) + 6'(g_issue[2].held);
  assign in_selector = 6'(in_pipe) + in_issue;

  // Walker against the frame position
  logic        walking;
  logic [1:0]  start_count;
  logic [11:0] ahead;
  logic [15:0] walk_side;
  logic [15:0] push_side;
  logic        lanes_ok;
  logic        walker_ok;

  assign walking = u_level_sel.walking;
  assign start_count = u_level_sel.start_count;
  assign ahead = u_level_sel.walk_row - frame_row;
  assign walk_side = 16'(u_level_sel.walk_x) + 16'(ahead) * 16'(frame_width);
  assign push_side = 16'(frame_x) + 16'(in_selector);

  always_comb begin
    lanes_ok = u_level_sel.walk_lane != 2'd3;
    for (int s = 1; s <= 8; s++)
      lanes_ok &= u_level_sel.stage_lane[s] != 2'd3;
  end

  assign walker_ok = (frame_started
                      ? (start_count != 2'd3
                         && (start_count != 2'd0
                             ? (!walking && u_level_sel.walk_x == '0 && u_level_sel.walk_row == '0
                                && in_selector == '0 && frame_row == '0 && frame_x == '0)
                             : (walking ? (u_level_sel.walk_row < frame_height && u_level_sel.walk_x < frame_width)
                                        : (u_level_sel.walk_row == frame_height && u_level_sel.walk_x == '0)))
                         && (frame_done || (u_level_sel.last_x == frame_width - 12'd1
                                            && u_level_sel.last_y == frame_height - 12'd1))
                         && ahead <= 12'd3
                         && walk_side == push_side)
                      : (!walking && start_count == 2'd0 && in_selector == '0));

  // Assumptions
  // The frame size holds from frame_start until the frame's pixels have all been handed over,
  // and frame_start comes only when they have (control lemma with the lanes lemma).
  assign assume_ok = !reset_seen
                     || (frame_ok
                         && (rst || !frame_started || frame_done
                             || (cfg.frame_width == frame_width && cfg.frame_height == frame_height))
                         && (rst || !frame_start || !frame_started || frame_done));

  assign assert_ok = !reset_seen
                     || (walker_ok && lanes_ok && frame_state_ok && g_issue[0].issue_ok
                         && g_issue[1].issue_ok && g_issue[2].issue_ok);

  assign guarantee_ok = !reset_seen || push_ok;

endmodule
