// Selector lemma: a word request to bank 1 has an address of at most ((width - 1) >> 2) of
// ring 0 at the frame start, because the u coordinate unit clamps u0 and u0 + u_step to
// width - 1. The width is sampled at stage 5, which holds no pixel once the frame's pixels
// have all been handed over (walk-end lemma W), so the frame's width is the one used.
module mutant_104_power_select
  import fse_pkg::*;
#(
  parameter bit CFG_RULE = 1'b1
) (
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
  output logic                     cover_ok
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

  // Walk end, as in lemma W
  // done_age counts the cycles since walk_done rose, up to 3.
  logic [1:0] done_age;

  always_ff @(posedge clk) begin
    if (rst || frame_start)
      done_age <= '0;
    else if (u_level_sel.walk_done)
      done_age <= (done_age == 2'd3) ? done_age : done_age + 2'd1;
    else
      done_age <= '0;
  end

  // The frame's last pixel is the youngest one once the walker has stopped, and after it
  // passes the gate the pipeline stays empty until the next frame_start.
  logic [8:1] stage_live;
  logic       tail_ok;

  assign stage_live = u_level_sel.stage_valid;

  always_comb begin
    tail_ok = (!(u_level_sel.walking || u_level_sel.start_count != 2'd0 || stage_live != '0) || frame_started)
              && (stage_live == '0 || u_level_sel.start_count == 2'd0)
              && (!u_level_sel.walk_done
                  || (!u_level_sel.walking && u_level_sel.start_count == 2'd0 && stage_live == '0))
              && (!u_level_sel.walking || u_level_sel.start_count == 2'd0);
    for (int s = 1; s <= 8; s++) begin
      if (stage_live[s] && u_level_sel.stage_frame_last[s]) begin
        tail_ok &= !u_level_sel.walking;
        for (int r = 1; r < s; r++)
          tail_ok &= !stage_live[r];
      end
    end
  end

  // Configuration at the frame start
  cfg_t       cfg_at_frame_start;
  logic [9:0] width_less;
  logic [7:0] word_bound;

  always_ff @(posedge clk) begin
    if (rst)
      cfg_at_frame_start <= '0;
    else if (frame_start)
      cfg_at_frame_start <= cfg;
  end

  assign width_less = 10'(cfg_at_frame_start.ring[0].width - 11'd1);
  assign word_bound = 8'((cfg_at_frame_start.ring[0].width - 11'd1) >> 2);

  // Base u coordinates of ring 0 along the pipeline
  logic [13:0] limit_full;
  logic        coord_ok;

  assign limit_full = {width_less, 4'b0};

  function automatic logic u_ok(input logic [9:0] u0, input logic u_step, input logic [9:0] limit);
    return {1'b0, u0} + 11'(u_step) <= {1'b0, limit};
  endfunction

  assign coord_ok = (!(u_level_sel.stage_valid[6] && u_level_sel.stage_ring[6] == 2'd0)
                     || u_level_sel.u_base_u.limit_q == limit_full)
                    && (!(u_level_sel.stage_valid[7] && u_level_sel.stage_ring[7] == 2'd0)
                        || u_level_sel.u_base_u.limit_qq == limit_full)
                    && (!(u_level_sel.stage_valid[8] && u_level_sel.stage_ring[8] == 2'd0)
                        || u_ok(u_level_sel.base_pos.u0, u_level_sel.base_pos.u_step, width_less));

  // Issue queues, issue registers and requests
  // A base word q of the current pixel is needed only as views_needed says, which the
  // address bound relies on.
  for (genvar l = 0; l < 3; l++) begin : g_bound
    logic [2:0] depth;
    logic       queue_ok;
    logic       current_ok;
    logic       request_ok;
    logic [9:0] current_u0;
    logic       straddle;

    assign depth = u_level_sel.g_lane[l].u_issue.count;
    assign current_u0 = u_level_sel.g_lane[l].u_issue.current.base.u0;
    assign straddle = u_level_sel.g_lane[l].u_issue.current.base.u_step && current_u0[1:0] == 2'b11;

    always_comb begin
      queue_ok = 1'b1;
      for (int e = 0; e < 6; e++) begin
        logic [2:0] age;
        age = (3'(e) >= u_level_sel.g_lane[l].u_issue.read_pointer)
              ? 3'(e) - u_level_sel.g_lane[l].u_issue.read_pointer
              : 3'(e) + 3'd6 - u_level_sel.g_lane[l].u_issue.read_pointer;
        if (age < depth && u_level_sel.g_lane[l].u_issue.queue[e].ring == 2'd0)
          queue_ok &= u_ok(u_level_sel.g_lane[l].u_issue.queue[e].base.u0,
                           u_level_sel.g_lane[l].u_issue.queue[e].base.u_step, width_less);
      end
      queue_ok &= depth <= 3'd6 && u_level_sel.g_lane[l].u_issue.full == (depth == 3'd6)
                  && u_level_sel.g_lane[l].u_issue.read_pointer < 3'd6
                  && u_level_sel.g_lane[l].u_issue.write_pointer < 3'd6
                  && 4'(u_level_sel.g_lane[l].u_issue.write_pointer)
                     == ((4'(u_level_sel.g_lane[l].u_issue.read_pointer) + 4'(depth) >= 4'd6)
                         ? 4'(u_level_sel.g_lane[l].u_issue.read_pointer) + 4'(depth) - 4'd6
                         : 4'(u_level_sel.g_lane[l].u_issue.read_pointer) + 4'(depth));
    end

    assign current_ok = !(u_level_sel.g_lane[l].u_issue.current_valid
                          && u_level_sel.g_lane[l].u_issue.current.ring == 2'd0)
                        || (u_ok(current_u0, u_level_sel.g_lane[l].u_issue.current.base.u_step, width_less)
                            && (!(u_level_sel.g_lane[l].u_issue.current_needed[0]
                                  || u_level_sel.g_lane[l].u_issue.current_needed[2])
                                || !current_u0[2] || straddle)
                            && (!(u_level_sel.g_lane[l].u_issue.current_needed[1]
                                  || u_level_sel.g_lane[l].u_issue.current_needed[3])
                                || current_u0[2] || straddle));

    always_comb begin
      request_ok = 1'b1;
      for (int k = 0; k < 2; k++)
        if (req[l][k].valid && req[l][k].bank == 5'd1)
          request_ok &= req[l][k].addr <= word_bound;
    end
  end

  // Assumptions
  // Ring 0's width holds from frame_start until the frame's pixels have all been handed over
  // (part of the configuration lemma CFG), and by then the walk has ended (guarantee of lemma
  // W). The bad task drops the first, which must fail.
  assign assume_ok = !reset_seen
                     || ((!CFG_RULE || rst || !frame_started || frame_done
                          || cfg.ring[0].width == cfg_at_frame_start.ring[0].width)
                         && (rst || !frame_started || !frame_done || (u_level_sel.walk_done && done_age == 2'd3)));

  // The bad task checks the guarantee alone.
  assign assert_ok = !CFG_RULE || !reset_seen
                     || (tail_ok
                         && (rst || (coord_ok && g_bound[0].queue_ok && g_bound[1].queue_ok
                                     && g_bound[2].queue_ok && g_bound[0].current_ok
                                     && g_bound[1].current_ok && g_bound[2].current_ok)));

  // Reach: a request to bank 1 at exactly a nonzero bound
  assign cover_ok = reset_seen && !rst && req[0][1].valid && req[0][1].bank == 5'd1
                    && req[0][1].addr == word_bound && word_bound != '0;

  assign guarantee_ok = !reset_seen || rst
                        || (g_bound[0].request_ok && g_bound[1].request_ok && g_bound[2].request_ok);

endmodule
