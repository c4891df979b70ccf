// Lemma on the level selector: release_y and its delays never pass a row the selector still holds
module mutant_104_order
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

  function automatic logic [11:0] min2(input logic [11:0] a, input logic [11:0] b);
    return (a < b) ? a : b;
  endfunction

  // Selector state
  logic        walking;
  logic [1:0]  start_count;
  logic [11:0] walk_row;
  logic [11:0] last_y;
  logic [8:1]  stage_valid;
  logic [8:1]  stage_row_last;
  logic [11:0] stage_y [1:8];
  logic        selector_busy;

  assign walking = u_level_sel.walking;
  assign start_count = u_level_sel.start_count;
  assign walk_row = u_level_sel.walk_row;
  assign last_y = u_level_sel.last_y;
  assign stage_valid = u_level_sel.stage_valid;
  assign stage_row_last = u_level_sel.stage_row_last;
  for (genvar s = 1; s <= 8; s++) begin : g_stage
    assign stage_y[s] = u_level_sel.stage_y[s];
  end
  assign selector_busy = start_count != 2'd0 || walking || stage_valid != '0;

  // Ghost registers
  logic        reset_seen = 1'b0;
  logic        last_rst;
  logic        last_busy;
  logic [11:0] last_height;
  logic [11:0] release_d1;
  logic [11:0] release_d2;
  logic [11:0] release_d3;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    last_rst <= rst;
    last_busy <= frame_start || selector_busy;
    last_height <= cfg.frame_height;
    if (rst || frame_start) begin
      release_d1 <= '0;
      release_d2 <= '0;
      release_d3 <= '0;
    end else begin
      release_d1 <= release_y;
      release_d2 <= release_d1;
      release_d3 <= release_d2;
    end
  end

  // Frame height
  // FRAME_SIZE height is 1 to 3680 (interface specification, Global registers). We take it as
  // unchanged after a cycle with frame_start or with the walker or the pipeline busy.
  // mutant_104_walk.sv proves that from the walk lemma's rule that the frame size holds until
  // the frame's pixels have all been handed over.
  logic height_ok;
  logic height_steady;

  assign height_ok = rst || !frame_start
                     || (cfg.frame_height >= 12'd1 && cfg.frame_height <= 12'd3680);
  assign height_steady = rst || last_rst || !last_busy || cfg.frame_height == last_height;

  assign assume_ok = !reset_seen || (height_ok && height_steady);

  // Walker and pipeline
  logic walker_ok;

  always_comb begin
    walker_ok = start_count != 2'd3
                && (last_rst ? last_y == '0 : last_y == last_height - 12'd1)
                && (!selector_busy
                    || (last_busy && !last_rst && last_height >= 12'd1 && last_height <= 12'd3680))
                && (start_count == 2'd0
                    || (!walking && walk_row == '0 && walk_y == '0 && stage_valid == '0))
                && (!walking || (walk_row <= last_y && walk_y <= walk_row))
                && (walking || start_count != 2'd0 || stage_valid == '0 || walk_row == last_y + 12'd1);
    for (int s = 1; s <= 8; s++) begin
      if (stage_valid[s]) begin
        walker_ok &= stage_y[s] >= walk_y && stage_y[s] <= last_y
                     && (stage_row_last[s] ? stage_y[s] < walk_row : stage_y[s] <= walk_row);
        for (int r = 1; r < s; r++)
          if (stage_valid[r])
            walker_ok &= stage_row_last[s] ? stage_y[s] < stage_y[r] : stage_y[s] <= stage_y[r];
      end
    end
  end

  // Release samples
  // sample_all is the smallest row sampled this cycle. It becomes sample_q in the next cycle
  // and release_y in the one after, and it never falls within a frame, so release_y is at most
  // sample_q and sample_q at most sample_all.
  logic [11:0] sample_all;
  logic [11:0] sample_q;

  assign sample_all = min2(min2(u_level_sel.oldest_lane[0], u_level_sel.oldest_lane[1]),
                           min2(u_level_sel.oldest_lane[2], u_level_sel.walk_sample));
  assign sample_q = min2(min2(u_level_sel.oldest_low_q, u_level_sel.oldest_high_q),
                         u_level_sel.walk_sample_q);

  logic [2:0][11:0] lane_sample;

  // Issue queues
  // An entry's place is its distance from read_pointer, and entries at places below count hold
  // pixels. A row pushed after the lane was sampled was walk_y at the time, so every row a lane
  // holds is at least the smaller of its own sample and walk_sample.
  for (genvar l = 0; l < 3; l++) begin : g_lane
    logic [2:0]       count;
    logic [2:0]       read_pointer;
    logic [2:0]       write_pointer;
    logic [3:0]       tail;
    logic             current_valid;
    logic [11:0]      current_row;
    logic [5:0][11:0] entry_row;
    logic [5:0][2:0]  entry_place;
    logic [5:0]       entry_valid;
    logic [11:0]      sample_lane;
    logic             lane_ok;
    logic             held_ok;

    assign count = u_level_sel.g_lane[l].u_issue.count;
    assign read_pointer = u_level_sel.g_lane[l].u_issue.read_pointer;
    assign write_pointer = u_level_sel.g_lane[l].u_issue.write_pointer;
    assign current_valid = u_level_sel.g_lane[l].u_issue.current_valid;
    assign current_row = u_level_sel.g_lane[l].u_issue.current.row;
    assign tail = 4'(read_pointer) + 4'(count);
    for (genvar e = 0; e < 6; e++) begin : g_entry
      assign entry_row[e] = u_level_sel.g_lane[l].u_issue.queue[e].row;
      assign entry_place[e] = (3'(e) >= read_pointer) ? 3'(e) - read_pointer : 3'(e) + 3'd6 - read_pointer;
      assign entry_valid[e] = entry_place[e] < count;
    end
    assign sample_lane = min2(u_level_sel.oldest_lane[l], u_level_sel.walk_sample);
    assign lane_sample[l] = sample_lane;

    always_comb begin
      lane_ok = count <= 3'd6 && read_pointer <= 3'd5 && write_pointer <= 3'd5
                && u_level_sel.g_lane[l].u_issue.full == (count == 3'd6)
                && write_pointer == ((tail >= 4'd6) ? 3'(tail - 4'd6) : 3'(tail));
      if (current_valid)
        lane_ok &= current_row <= walk_y && current_row >= sample_lane;
      for (int e = 0; e < 6; e++) begin
        if (entry_valid[e]) begin
          lane_ok &= entry_row[e] <= walk_y && entry_row[e] >= sample_lane
                     && (!current_valid || current_row <= entry_row[e]);
        end
      end
      for (int r = 0; r < 6; r++)
        for (int i = 0; i < 5; i++)
          for (int j = i + 1; j < 6; j++)
            if (read_pointer == 3'(r) && 3'(j) < count)
              lane_ok &= entry_row[(r + i) % 6] <= entry_row[(r + j) % 6];
    end

    always_comb begin
      held_ok = !current_valid || (release_y <= current_row && release_d3 <= current_row);
      for (int e = 0; e < 6; e++)
        if (entry_valid[e])
          held_ok &= release_y <= entry_row[e] && release_d3 <= entry_row[e];
    end
  end

  logic release_ok;

  always_comb begin
    release_ok = u_level_sel.walk_sample <= walk_y
                 && sample_q <= sample_all && release_y <= sample_q
                 && release_d1 <= release_y && release_d2 <= release_y && release_d3 <= release_y;
    for (int l = 0; l < 3; l++)
      release_ok &= release_y <= lane_sample[l];
  end

  // Release order
  logic walk_order_ok;

  always_comb begin
    walk_order_ok = release_y <= walk_y && release_d3 <= walk_y;
    if (walking)
      walk_order_ok &= release_y <= walk_row && release_d3 <= walk_row;
    for (int s = 1; s <= 8; s++)
      if (stage_valid[s])
        walk_order_ok &= release_y <= stage_y[s] && release_d3 <= stage_y[s];
  end

  assign guarantee_ok = !reset_seen || rst
                        || (walk_order_ok && g_lane[0].held_ok && g_lane[1].held_ok && g_lane[2].held_ok);

  // Proof steps
  // Each step is proved in a task of its own, with the steps before it assumed. The solver
  // takes seconds for each step but did not finish within five minutes on all of them at once.
  logic walker_checked;
  logic lane0_checked;
  logic lane1_checked;
  logic lane2_checked;
  logic release_checked;
  (* keep *) logic walk_order_checked;
  (* keep *) logic held0_checked;
  (* keep *) logic held1_checked;
  (* keep *) logic held2_checked;

  assign walker_checked = !reset_seen || walker_ok;
  assign lane0_checked = !reset_seen || g_lane[0].lane_ok;
  assign lane1_checked = !reset_seen || g_lane[1].lane_ok;
  assign lane2_checked = !reset_seen || g_lane[2].lane_ok;
  assign release_checked = !reset_seen || release_ok;
  assign assert_ok = walker_checked && lane0_checked && lane1_checked && lane2_checked
                     && release_checked;
  assign walk_order_checked = !reset_seen || rst || walk_order_ok;
  assign held0_checked = !reset_seen || rst || g_lane[0].held_ok;
  assign held1_checked = !reset_seen || rst || g_lane[1].held_ok;
  assign held2_checked = !reset_seen || rst || g_lane[2].held_ok;

  // Reach
  // A released row above 0 with a pixel still queued shows that the assumptions leave the
  // release moving.
  (* keep *) logic release_moved;

  assign release_moved = reset_seen && !rst && release_d3 != '0 && g_lane[0].count != '0;

endmodule
