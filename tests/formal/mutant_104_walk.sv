// Lemma on the level selector: it hands the lanes at most the frame's pixels, none before the
// first frame start and none in a frame_start cycle, walk_done follows the frame's last pixel,
// and the frame height holds while the walker or the pipeline is busy. Row readiness, the lanes
// and the configuration outside the frame size are free.
module mutant_104_walk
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
  output logic                     guarantee_ok,
  output logic                     height_guarantee_ok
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

  // Frame position
  // The same bookkeeping as mutant_9_frame.svh: pixels handed to the lanes are counted as a
  // position in raster order against the frame size latched at frame_start.
  logic        reset_seen = 1'b0;
  logic        frame_started;
  logic [11:0] frame_width;
  logic [11:0] frame_height;
  logic [11:0] frame_row;
  logic [11:0] frame_x;
  logic [1:0]  pushes;
  logic [12:0] frame_x_sum;
  logic        frame_done;
  logic        frame_ok;
  logic        push_ok;
  logic        frame_state_ok;

  assign pushes = 2'(desc_valid[0] && desc_ready[0]) + 2'(desc_valid[1] && desc_ready[1])
                  + 2'(desc_valid[2] && desc_ready[2]);
  assign frame_x_sum = 13'(frame_x) + 13'(pushes);

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    if (rst) begin
      frame_started <= 1'b0;
      frame_width <= '0;
      frame_height <= '0;
      frame_row <= '0;
      frame_x <= '0;
    end else if (frame_start) begin
      frame_started <= 1'b1;
      frame_width <= cfg.frame_width;
      frame_height <= cfg.frame_height;
      frame_row <= '0;
      frame_x <= '0;
    end else if (frame_started && frame_x_sum >= 13'(frame_width)) begin
      frame_row <= frame_row + 12'd1;
      frame_x <= 12'(frame_x_sum - 13'(frame_width));
    end else begin
      frame_x <= 12'(frame_x_sum);
    end
  end

  assign frame_done = frame_started && frame_row == frame_height && frame_x == '0;

  // FRAME_SIZE width is a multiple of 16 from 16 to 3680 and height is 1 to 3680 (interface
  // specification, Global registers).
  assign frame_ok = rst || !frame_start
                    || (cfg.frame_width[3:0] == 4'd0 && cfg.frame_width >= 12'd16
                        && cfg.frame_width <= 12'd3680 && cfg.frame_height >= 12'd1
                        && cfg.frame_height <= 12'd3680);

  // No pixel outside a started frame, none in a frame_start cycle, none past the frame's end
  assign push_ok = rst || pushes == 2'd0
                   || (frame_started && !frame_start && frame_row < frame_height
                       && (frame_row + 12'd1 < frame_height || frame_x_sum <= 13'(frame_width)));

  assign frame_state_ok = !frame_started
                          || (frame_width[3:0] == 4'd0 && frame_width >= 12'd16 && frame_width <= 12'd3680
                              && frame_height >= 12'd1 && frame_height <= 12'd3680
                              && frame_x < frame_width && frame_row <= frame_height
                              && (frame_row != frame_height || frame_x == '0));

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


  // Walk end
  // done_age counts the cycles since walk_done rose, up to 3, and after_start marks the cycle
  // after frame_start. The frame's last pixel passes the gate with walk_done, and it needs a
  // cycle in the queue, one as the current entry and one as the descriptor before a lane takes it.
  logic [1:0] done_age;
  logic       after_start;
  logic [1:0] last_lane;

  always_ff @(posedge clk) begin
    after_start <= frame_start;
    if (rst || frame_start)
      done_age <= '0;
    else if (walk_done)
      done_age <= (done_age == 2'd3) ? done_age : done_age + 2'd1;
    else
      done_age <= '0;
    if (u_level_sel.gate_pass)
      last_lane <= 2'(u_level_sel.stage_lane[8]);
  end

  logic [8:1] stage_live;
  logic       tail_ok;
  logic       done_ok;
  logic [2:0] last_count;
  logic       last_current;
  logic       last_desc;

  assign stage_live = u_level_sel.stage_valid;

  always_comb begin
    tail_ok = 1'b1;
    for (int s = 1; s <= 8; s++) begin
      if (stage_live[s] && u_level_sel.stage_frame_last[s]) begin
        tail_ok &= !walking;
        for (int r = 1; r < s; r++)
          tail_ok &= !stage_live[r];
      end
      // The youngest pixel after the walker stopped is the frame's last one.
      if (stage_live[s] && !u_level_sel.stage_frame_last[s]) begin
        logic younger;
        younger = walking;
        for (int r = 1; r < s; r++)
          younger |= stage_live[r];
        tail_ok &= younger || !frame_started || start_count != 2'd0;
      end
    end
  end

  always_comb begin
    case (last_lane)
      2'd0: {last_count, last_current, last_desc} = {u_level_sel.g_lane[0].u_issue.count,
                                                      u_level_sel.g_lane[0].u_issue.current_valid,
                                                      u_level_sel.g_lane[0].u_issue.desc_valid};
      2'd1: {last_count, last_current, last_desc} = {u_level_sel.g_lane[1].u_issue.count,
                                                      u_level_sel.g_lane[1].u_issue.current_valid,
                                                      u_level_sel.g_lane[1].u_issue.desc_valid};
      default: {last_count, last_current, last_desc} = {u_level_sel.g_lane[2].u_issue.count,
                                                        u_level_sel.g_lane[2].u_issue.current_valid,
                                                        u_level_sel.g_lane[2].u_issue.desc_valid};
    endcase
  end

  assign done_ok = (walk_done == (frame_started && start_count == 2'd0 && !walking && stage_live == '0))
                   && (!walk_done || last_lane != 2'd3)
                   && (!(walk_done && done_age == 2'd0) || last_count != '0)
                   && (!(walk_done && done_age == 2'd1) || last_count != '0 || last_current)
                   && (!(walk_done && done_age == 2'd2) || last_count != '0 || last_current || last_desc)
                   && (!walk_done || after_start == 1'b0);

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
                         && g_issue[1].issue_ok && g_issue[2].issue_ok && tail_ok && done_ok);

  assign guarantee_ok = !reset_seen
                        || (push_ok
                            && (rst || !frame_started || !frame_done || (walk_done && done_age == 2'd3))
                            && (rst || !(walk_done && after_start)));

  // Frame height for the release order lemma
  // The same expressions as the assumptions of mutant_104_order.sv. The lemma there takes the
  // height in range at frame_start and unchanged after a cycle with frame_start or with the
  // walker or the pipeline busy.
  logic        last_rst;
  logic        last_busy;
  logic [11:0] last_height;
  logic        height_ok;
  logic        height_steady;

  always_ff @(posedge clk) begin
    last_rst <= rst;
    last_busy <= frame_start || start_count != 2'd0 || walking || u_level_sel.stage_valid != '0;
    last_height <= cfg.frame_height;
  end

  assign height_ok = rst || !frame_start
                     || (cfg.frame_height >= 12'd1 && cfg.frame_height <= 12'd3680);
  assign height_steady = rst || last_rst || !last_busy || cfg.frame_height == last_height;
  assign height_guarantee_ok = !reset_seen || (height_ok && height_steady);

endmodule
