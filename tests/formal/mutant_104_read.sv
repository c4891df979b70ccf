// Lemma R1 of mutant 104: a read arrives at bank 1 only while slot 1 of stream 0 is VALID.
// We run the real selector and sequencer together and follow each ring-0 pixel from the
// sequencer's slot compare, through the readiness registers and the gate, to the lane queue, the
// issue register and the request register. At every step the base row that the pixel needs sits
// VALID in its slot, and the release row stays at or below it. The other units are free inputs.
module mutant_104_read
  import fse_pkg::*;
#(
  parameter int CHECK_LANE = 0,
  parameter int CHECK_ENTRY = 0
) (
  input  logic                        clk,
  input  logic                        rst,
  input  cfg_t                        cfg,
  input  logic                        frame_start,
  input  logic                        capture_enable,
  input  logic [NUM_BANKS-1:0][1:0]   pending,
  input  logic [NUM_BANKS-1:0]        row_done,
  input  logic [NUM_BANKS-1:0]        row_done_half,
  input  logic                        take_valid,
  input  logic [2:0]                  take_stream,
  input  logic [9:0]                  take_row,
  input  logic [2:1]                  other_ready_cur,
  input  logic [2:1]                  other_ready_next,
  input  logic [2:0]                  desc_ready,
  input  logic [2:0]                  consume,
  input  logic [2:0][23:0]            consume_slots,
  output logic                        frame_assume,
  output logic                        take_assume,
  output logic                        order_assume,
  output logic                        order_late_assume,
  output logic                        scene_assume,
  output logic                        walk_assert,
  output logic                        walk_assume,
  output logic                        pipe_assert,
  output logic                        coord_assert,
  output logic                        row_assert,
  output logic                        need_assert,
  output logic                        sent_assert,
  output logic                        one_entry_assert,
  output logic                        one_coord_current_assert,
  output logic                        queue_coord_assert,
  output logic                        entry_assert,
  output logic                        bank_assert,
  output logic                        monotone_assert,
  output logic                        compare_assert,
  output logic                        seq_now_assert,
  output logic                        seq_next_assert,
  output logic                        seq_ready_assert,
  output logic                        sel_now_assert,
  output logic                        sel_after_assert,
  output logic                        sel_ready_assert,
  output logic                        gate_assert,
  output logic                        one_queue_assert,
  output logic                        queue_assert,
  output logic                        one_current_assert,
  output logic                        current_assert,
  output logic                        one_request_assert,
  output logic                        request_assert,
  output logic                        no_bank_request,
  output logic                        guarantee_ok
);

  // Selector and sequencer
  logic [11:0]                 walk_y;
  logic [11:0]                 release_y;
  logic                        underflow_stall;
  logic                        walk_done;
  bank_req_t [2:0][3:0]        req;
  logic [2:0]                  desc_valid;
  pixel_desc_t [2:0]           desc;
  logic [2:0][23:0]            slot_clear;
  logic [11:0]                 ready_y;
  logic [NUM_RINGS-1:0]        ready_cur;
  logic [NUM_RINGS-1:0]        ready_next;
  logic [NUM_STREAMS-1:0]      urgent;
  logic [NUM_STREAMS-1:0]      fetch_valid;
  logic [NUM_STREAMS-1:0][9:0] fetch_row;
  logic [NUM_STREAMS-1:0][5:0] fetch_margin;
  logic                        rows_filling;
  logic [15:0]                 underflow_count;

  // Rings 1 and 2 are ready at will, which only lets more pixels through.
  fse_level_sel #(
    .NUM_LANES(3)
  ) u_level_sel (
    .clk(clk),
    .rst(rst),
    .cfg(cfg),
    .frame_start(frame_start),
    .ready_y(ready_y),
    .ready_cur({other_ready_cur, ready_cur[0]}),
    .ready_next({other_ready_next, ready_next[0]}),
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

  fse_frame_seq u_frame_seq (
    .clk(clk),
    .rst(rst),
    .cfg(cfg),
    .frame_start(frame_start),
    .capture_enable(capture_enable),
    .walk_y(walk_y),
    .release_y(release_y),
    .underflow_stall(underflow_stall),
    .walk_done(walk_done),
    .ready_y(ready_y),
    .ready_cur(ready_cur),
    .ready_next(ready_next),
    .pending(pending),
    .row_done(row_done),
    .row_done_half(row_done_half),
    .urgent(urgent),
    .fetch_valid(fetch_valid),
    .fetch_row(fetch_row),
    .fetch_margin(fetch_margin),
    .take_valid(take_valid),
    .take_stream(take_stream),
    .take_row(take_row),
    .rows_filling(rows_filling),
    .underflow_count(underflow_count)
  );

  // Frame bookkeeping
  // The frame position of the lemmas of mutant 9, with the whole configuration latched at
  // frame_start. cfg_steady says that cfg has held since then.
  logic        reset_seen = 1'b0;
  logic        frame_started;
  logic [11:0] frame_width;
  logic [11:0] frame_height;
  logic [11:0] frame_row;
  logic [11:0] frame_x;
  cfg_t        cfg_at_frame_start;
  logic [1:0]  pushes;
  logic [12:0] frame_x_sum;
  logic        frame_done;
  logic        frame_live;
  logic        last_rst;
  logic        cfg_steady;

  assign pushes = 2'(desc_valid[0] && desc_ready[0]) + 2'(desc_valid[1] && desc_ready[1])
                  + 2'(desc_valid[2] && desc_ready[2]);
  assign frame_x_sum = 13'(frame_x) + 13'(pushes);

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    last_rst <= rst;
    if (rst)
      cfg_steady <= 1'b0;
    else if (frame_start)
      cfg_steady <= 1'b1;
    else if (cfg != cfg_at_frame_start)
      cfg_steady <= 1'b0;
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
      cfg_at_frame_start <= cfg;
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
  assign frame_live = frame_started && !frame_done;

  // Release row delays, cleared like lemma RO's
  logic [11:0] release_d1;
  logic [11:0] release_d2;
  logic [11:0] release_d3;

  always_ff @(posedge clk) begin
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

  `include "mutant_104_read_pipe.svh"

  // Selector state
  logic        walking;
  logic [1:0]  start_count;
  logic [11:0] walk_row;
  logic [8:1]  stage_valid;
  logic [8:1]  stage_row_last;
  logic [11:0] stage_y [1:8];
  logic [1:0]  stage_ring [5:8];

  assign walking = u_level_sel.walking;
  assign start_count = u_level_sel.start_count;
  assign walk_row = u_level_sel.walk_row;
  assign stage_valid = u_level_sel.stage_valid;
  assign stage_row_last = u_level_sel.stage_row_last;
  for (genvar s = 1; s <= 8; s++) begin : g_stage
    assign stage_y[s] = u_level_sel.stage_y[s];
  end
  for (genvar s = 5; s <= 8; s++) begin : g_ring
    assign stage_ring[s] = u_level_sel.stage_ring[s];
  end

  // Slot 1 of stream 0 holding a needed row
  logic [1:0] slot_state;
  logic [9:0] slot_row;

  assign slot_state = u_frame_seq.slot[0][1].state;
  assign slot_row = u_frame_seq.slot[0][1].row;

  function automatic logic holds(input logic [1:0] state, input logic [9:0] row, input logic [9:0] needed);
    return needed[1:0] != 2'd1 || (state == 2'd2 && row == needed);
  endfunction

  // Issue stages
  logic [11:0] lane_min [3];
  logic        lanes_ok;

  for (genvar l = 0; l < 3; l++) begin : g_lane
    logic [2:0]       count;
    logic [2:0]       read_pointer;
    logic [2:0]       write_pointer;
    logic             current_valid;
    logic [11:0]      current_row;
    logic [1:0]       current_ring;
    logic [9:0]       current_v0;
    logic             current_step;
    logic [7:0]       current_needed;
    logic [5:0][11:0] entry_row;
    logic [5:0][1:0]  entry_ring;
    logic [5:0][9:0]  entry_v0;
    logic [5:0]       entry_step;
    logic [5:0][2:0]  entry_place;
    logic [5:0]       entry_valid;
    logic             walk_lane;
    logic             pointer_ok;

    assign count = u_level_sel.g_lane[l].u_issue.count;
    assign read_pointer = u_level_sel.g_lane[l].u_issue.read_pointer;
    assign write_pointer = u_level_sel.g_lane[l].u_issue.write_pointer;
    assign current_valid = u_level_sel.g_lane[l].u_issue.current_valid;
    assign current_row = u_level_sel.g_lane[l].u_issue.current.row;
    assign current_ring = u_level_sel.g_lane[l].u_issue.current.ring;
    assign current_v0 = u_level_sel.g_lane[l].u_issue.current.base.v0;
    assign current_step = u_level_sel.g_lane[l].u_issue.current.base.v_step;
    assign current_needed = u_level_sel.g_lane[l].u_issue.current_needed;
    for (genvar e = 0; e < 6; e++) begin : g_entry
      assign entry_row[e] = u_level_sel.g_lane[l].u_issue.queue[e].row;
      assign entry_ring[e] = u_level_sel.g_lane[l].u_issue.queue[e].ring;
      assign entry_v0[e] = u_level_sel.g_lane[l].u_issue.queue[e].base.v0;
      assign entry_step[e] = u_level_sel.g_lane[l].u_issue.queue[e].base.v_step;
      assign entry_place[e] = (3'(e) >= read_pointer) ? 3'(e) - read_pointer : 3'(e) + 3'd6 - read_pointer;
      assign entry_valid[e] = entry_place[e] < count;
    end

    // Request register source
    logic       sent_valid;
    logic [1:0] sent_ring;
    logic [9:0] sent_v0;

    always_ff @(posedge clk) begin
      if (rst || frame_start)
        sent_valid <= 1'b0;
      else
        sent_valid <= current_valid;
      sent_ring <= current_ring;
      sent_v0 <= current_v0;
    end

    always_comb begin
      lane_min[l] = 12'hfff;
      if (current_valid)
        lane_min[l] = current_row;
      for (int e = 0; e < 6; e++)
        if (entry_valid[e] && entry_row[e] < lane_min[l])
          lane_min[l] = entry_row[e];
    end

    // Release order of this lane's rows
    logic       order_lane;
    logic [3:0] held;

    always_comb begin
      order_lane = !current_valid || (release_y <= current_row && release_d3 <= current_row);
      for (int e = 0; e < 6; e++)
        if (entry_valid[e])
          order_lane &= release_y <= entry_row[e] && release_d3 <= entry_row[e];
    end

    logic order_late;

    always_comb begin
      order_late = !current_valid || (release_y <= current_row + 12'd1 && release_d3 <= current_row + 12'd1);
      for (int e = 0; e < 6; e++)
        if (entry_valid[e])
          order_late &= release_y <= entry_row[e] + 12'd1 && release_d3 <= entry_row[e] + 12'd1;
    end

    assign held = 4'(count) + 4'(current_valid) + 4'(desc_valid[l]);

    assign pointer_ok = count <= 3'd6 && read_pointer <= 3'd5 && write_pointer <= 3'd5
                        && u_level_sel.g_lane[l].u_issue.full == (count == 3'd6)
                        && write_pointer == 3'((4'(read_pointer) + 4'(count)) % 4'd6);

    // Base rows of ring-0 pixels held in the queue and the issue register
    logic [5:0] coord_entry;
    logic [5:0] queue_entry;
    logic       coord_current;
    logic       current_lane;
    logic       need_lane;
    logic       sent_lane;
    logic       bank_lane;
    logic       request_lane;

    always_comb begin
      coord_current = !current_valid || current_ring != 2'd0
                      || (current_v0 == base_row(13'(current_row), ring0) && !current_step);
      current_lane = !current_valid || current_ring != 2'd0 || holds(slot_state, slot_row, current_v0);
      for (int e = 0; e < 6; e++) begin
        queue_entry[e] = !entry_valid[e] || entry_ring[e] != 2'd0
                         || holds(slot_state, slot_row, entry_v0[e]);
        coord_entry[e] = !entry_valid[e] || entry_ring[e] != 2'd0
                         || (entry_v0[e] == base_row(13'(entry_row[e]), ring0) && !entry_step[e]);
      end
    end

    // A request to bank 1 comes from a ring-0 pixel of base row 1 mod 4.
    assign need_lane = current_needed[3:2] == 2'b00 || current_v0[0] || current_step;

    always_comb begin
      sent_lane = 1'b1;
      for (int k = 0; k < 4; k++)
        sent_lane &= !req[l][k].valid || sent_valid;
      bank_lane = 1'b1;
      for (int k = 0; k < 2; k++)
        bank_lane &= !(req[l][k].valid && req[l][k].bank == 5'd1)
                     || (sent_ring == 2'd0 && sent_v0[1:0] == 2'd1);
    end

    assign request_lane = !(sent_valid && sent_ring == 2'd0) || holds(slot_state, slot_row, sent_v0);
    assign walk_lane = pointer_ok;
  end

  // Oldest live row
  // These are the rows that lemma RO bounds the release row by, so no release reaches a base
  // row at or above base_row(live_min). Within a frame live_min never goes down.
  logic [11:0] live_min;

  always_comb begin
    live_min = u_level_sel.walk_y;
    if (walking && walk_row < live_min)
      live_min = walk_row;
    for (int s = 1; s <= 8; s++)
      if (stage_valid[s] && stage_y[s] < live_min)
        live_min = stage_y[s];
    for (int l = 0; l < 3; l++)
      if (lane_min[l] < live_min)
        live_min = lane_min[l];
  end

  // live_min one cycle earlier
  logic [11:0] live_min_last;
  logic        live_min_steady;

  always_ff @(posedge clk) begin
    live_min_last <= live_min;
    live_min_steady <= !rst && !frame_start && frame_live;
  end

  // Release order, the guarantee of lemma RO
  logic order_ok;

  always_comb begin
    order_ok = release_y <= walk_y && release_d3 <= walk_y
               && g_lane[0].order_lane && g_lane[1].order_lane && g_lane[2].order_lane;
    if (walking)
      order_ok &= release_y <= walk_row && release_d3 <= walk_row;
    for (int s = 1; s <= 8; s++)
      if (stage_valid[s])
        order_ok &= release_y <= stage_y[s] && release_d3 <= stage_y[s];
  end

  // Bad input: the release row one row later than lemma RO allows
  logic order_late_ok;

  always_comb begin
    order_late_ok = release_y <= walk_y + 12'd1 && release_d3 <= walk_y + 12'd1
                    && g_lane[0].order_late && g_lane[1].order_late && g_lane[2].order_late;
    if (walking)
      order_late_ok &= release_y <= walk_row + 12'd1 && release_d3 <= walk_row + 12'd1;
    for (int s = 1; s <= 8; s++)
      if (stage_valid[s])
        order_late_ok &= release_y <= stage_y[s] + 12'd1 && release_d3 <= stage_y[s] + 12'd1;
  end

  // Pixels inside the selector
  logic [3:0] in_pipe;
  logic [5:0] in_selector;

  always_comb begin
    in_pipe = '0;
    for (int s = 1; s <= 8; s++)
      in_pipe += 4'(stage_valid[s]);
    in_selector = 6'(in_pipe) + 6'(g_lane[0].held) + 6'(g_lane[1].held) + 6'(g_lane[2].held);
  end

  // Walker against the frame position, as in the selector lemma of mutant 9
  logic [11:0] ahead;
  logic [15:0] walk_side;
  logic [15:0] push_side;
  logic        walker_ok;
  logic        frame_state_ok;

  assign ahead = walk_row - frame_row;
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
                             ? (!walking && u_level_sel.walk_x == '0 && walk_row == '0
                                && in_selector == '0 && frame_row == '0 && frame_x == '0)
                             : (walking ? (walk_row < frame_height && u_level_sel.walk_x < frame_width)
                                        : (walk_row == frame_height && u_level_sel.walk_x == '0)))
                         && (frame_done || (u_level_sel.last_x == frame_width - 12'd1
                                            && u_level_sel.last_y == frame_height - 12'd1))
                         && ahead <= 12'd3
                         && walk_side == push_side)
                      : (!walking && start_count == 2'd0 && in_selector == '0));

  assign frame_state_ok = !frame_started
                          || (frame_width[3:0] == 4'd0 && frame_width >= 12'd16 && frame_width <= 12'd3680
                              && frame_height >= 12'd1 && frame_height <= 12'd3680
                              && frame_x < frame_width && frame_row <= frame_height
                              && (frame_row != frame_height || frame_x == '0));

  // Rows along the walker and the pipeline
  logic rows_ok;

  always_comb begin
    rows_ok = walk_y <= walk_row && walk_row <= 12'd3680
              && (in_selector == '0 || frame_live);
    for (int s = 1; s <= 8; s++)
      if (stage_valid[s])
        rows_ok &= stage_row_last[s] ? stage_y[s] < walk_row : stage_y[s] <= walk_row;
  end

  // Sequencer stages against the walker
  // Both restart at frame_start, and the sequencer's stages fill two cycles ahead of the walker.
  logic [4:0] seq_valid;
  logic       timing_ok;

  assign seq_valid = u_frame_seq.stage_valid;

  always_comb begin
    timing_ok = (!seq_valid[1] || seq_valid[0]) && (!seq_valid[2] || seq_valid[1])
                && (!seq_valid[3] || seq_valid[2]) && (!seq_valid[4] || seq_valid[3])
                && (start_count != 2'd1 || seq_valid[0])
                && (!walking || seq_valid[1])
                && (!stage_valid[1] || seq_valid[2])
                && (!stage_valid[2] || seq_valid[3]);
    for (int s = 3; s <= 8; s++)
      timing_ok &= !stage_valid[s] || seq_valid[4];
  end

  logic ready_row_ok;

  assign ready_row_ok = u_level_sel.ready_row <= 12'd3680
                        && (last_rst || u_level_sel.ready_row_next == u_level_sel.ready_row + 12'd1);

  // Readiness of slot 1 of stream 0, from the compare to the gate
  // Each step promises its row only while no live row lies above it, because only then is a
  // release of that row ruled out.
  logic [9:0] floor_row;
  logic [9:0] ready_row0;
  logic [9:0] ready_row1;
  logic [9:0] after_row0;
  logic [9:0] after_row1;
  logic [9:0] gate_row;
  logic       compare_ok;
  logic       seq_ready_ok;
  logic       seq_now_ok;
  logic       seq_next_ok;
  logic       sel_now_ok;
  logic       sel_after_ok;
  logic       sel_ready_ok;
  logic       gate_ok;

  assign floor_row = base_row(13'(live_min), ring0);
  assign ready_row0 = base_row(13'(ready_y), ring0);
  assign ready_row1 = base_row(13'(ready_y) + 13'd1, ring0);
  assign after_row0 = base_row(13'(u_level_sel.ready_row), ring0);
  assign after_row1 = base_row(13'(u_level_sel.ready_row_next), ring0);
  assign gate_row = base_row(13'(stage_y[8]), ring0);

  assign compare_ok =
      !frame_live || !seq_valid[4] || !u_frame_seq.slot_valid[0][1] || target5 < floor_row
      || (slot_state == 2'd2 && slot_row == target5);

  assign seq_ready_ok = seq_now_ok && seq_next_ok;
  assign seq_now_ok = !frame_live || !ready_cur[0] || live_min > ready_y
                      || holds(slot_state, slot_row, ready_row0);
  assign seq_next_ok = !frame_live || !ready_next[0] || live_min > ready_y + 12'd1
                       || holds(slot_state, slot_row, ready_row1);

  assign sel_ready_ok = sel_now_ok && sel_after_ok;
  assign sel_now_ok = !frame_live || !seq_valid[4] || !u_level_sel.ready_now[0]
                      || live_min > u_level_sel.ready_row || holds(slot_state, slot_row, after_row0);
  assign sel_after_ok = !frame_live || !seq_valid[4] || !u_level_sel.ready_after[0]
                        || live_min > u_level_sel.ready_row_next || holds(slot_state, slot_row, after_row1);

  assign gate_ok =
      !frame_live || !stage_valid[8] || !u_level_sel.gate_ready || stage_ring[8] != 2'd0
      || holds(slot_state, slot_row, gate_row);

  // Base v coordinate of ring-0 pixels in stages 6 to 8
  logic [12:0] offset6;
  logic [12:0] offset7;
  logic [9:0]  last0;
  logic        coord_ok;

  assign offset6 = {1'b0, stage_y[6]} - {1'b0, ring0.origin_y};
  assign offset7 = {1'b0, stage_y[7]} - {1'b0, ring0.origin_y};
  assign last0 = 10'(ring0.height - 11'd1);

  assign coord_ok =
      (!frame_live || !stage_valid[6] || stage_ring[6] != 2'd0
       || (u_level_sel.u_base_v.offset == offset6 && u_level_sel.u_base_v.shift_q == 2'd3
           && u_level_sel.u_base_v.limit_q == {last0, 4'b0}))
      && (!frame_live || !stage_valid[7] || stage_ring[7] != 2'd0
          || (u_level_sel.u_base_v.sample == {offset7, 4'b0}
              && u_level_sel.u_base_v.limit_qq == {last0, 4'b0}))
      && (!frame_live || !stage_valid[8] || stage_ring[8] != 2'd0
          || (u_level_sel.base_pos.v0 == gate_row && !u_level_sel.base_pos.v_step));

  // Assumptions
  // FRAME_SIZE width a multiple of 16 from 16 to 3680 and height 1 to 3680 (interface
  // specification, Global registers). The configuration holds while a frame runs (lemma CFG).
  // frame_start comes only once the frame's pixels were handed over (lemma W with the control
  // lemma of mutant 9). A take goes only into a FREE slot (lemma G1). The release order is
  // lemma RO's guarantee.
  logic frame_ok;
  logic take_ok;
  logic walk_ok;
  logic walk_light;

  assign frame_ok = rst || !frame_start
                    || (cfg.frame_width[3:0] == 4'd0 && cfg.frame_width >= 12'd16
                        && cfg.frame_width <= 12'd3680 && cfg.frame_height >= 12'd1
                        && cfg.frame_height <= 12'd3680);
  assign take_ok = !(capture_enable && take_valid)
                   || u_frame_seq.slot[take_stream][take_row[1:0]].state == 2'd0;

  assign frame_assume = !reset_seen
                        || (frame_ok
                            && (rst || !frame_started || frame_done || cfg == cfg_at_frame_start)
                            && (rst || !frame_start || !frame_started || frame_done));
  assign take_assume = !reset_seen || rst || take_ok;
  assign order_assume = !reset_seen || rst || order_ok;
  assign order_late_assume = !reset_seen || rst || order_late_ok;

  assign walk_light = lanes_ok && frame_state_ok && rows_ok && timing_ok
                      && (!frame_done || in_selector == '0) && (!frame_live || cfg_steady)
                      && g_lane[0].walk_lane && g_lane[1].walk_lane && g_lane[2].walk_lane;
  assign walk_ok = walker_ok && walk_light;

  // Lemmas, each proved in its own task of mutant_104_read.sby
  logic [2:0] lane_coord;
  logic [2:0] lane_coord_current;
  logic [2:0] lane_need;
  logic [2:0] lane_sent;
  logic [2:0] lane_bank;
  logic [2:0] lane_queue;
  logic [2:0] lane_current;
  logic [2:0] lane_request;

  for (genvar l = 0; l < 3; l++) begin : g_collect
    assign lane_coord[l] = !frame_live || g_lane[l].coord_entry == '1;
    assign lane_coord_current[l] = !frame_live || g_lane[l].coord_current;
    assign lane_need[l] = g_lane[l].need_lane;
    assign lane_sent[l] = g_lane[l].sent_lane;
    assign lane_bank[l] = g_lane[l].bank_lane;
    assign lane_queue[l] = !frame_live || g_lane[l].queue_entry == '1;
    assign lane_current[l] = !frame_live || g_lane[l].current_lane;
    assign lane_request[l] = g_lane[l].request_lane;
  end

  assign walk_assert = !reset_seen || rst || walk_ok;
  assign walk_assume = !reset_seen || rst || walk_light;
  assign pipe_assert = !reset_seen || rst || pipe_ok;
  assign coord_assert = !reset_seen || rst || coord_ok;
  assign row_assert = !reset_seen || rst || ready_row_ok;
  assign entry_assert = !reset_seen || rst || (lane_coord == '1 && lane_coord_current == '1);
  assign queue_coord_assert = !reset_seen || rst || lane_coord == '1;
  assign one_entry_assert = !reset_seen || rst || !frame_live
                            || g_lane[CHECK_LANE].coord_entry[CHECK_ENTRY];
  assign one_queue_assert = !reset_seen || rst || !frame_live
                            || g_lane[CHECK_LANE].queue_entry[CHECK_ENTRY];
  assign one_coord_current_assert = !reset_seen || rst || lane_coord_current[CHECK_LANE];
  assign one_current_assert = !reset_seen || rst || lane_current[CHECK_LANE];
  assign one_request_assert = !reset_seen || rst || lane_request[CHECK_LANE];
  assign need_assert = !reset_seen || rst || lane_need == '1;
  assign sent_assert = !reset_seen || rst || lane_sent == '1;
  assign bank_assert = !reset_seen || rst || lane_bank == '1;
  assign compare_assert = !reset_seen || rst || compare_ok;
  assign monotone_assert = !reset_seen || rst || !frame_live || !live_min_steady
                           || live_min >= live_min_last;
  assign seq_now_assert = !reset_seen || rst || seq_now_ok;
  assign seq_next_assert = !reset_seen || rst || seq_next_ok;
  assign sel_now_assert = !reset_seen || rst || sel_now_ok;
  assign sel_after_assert = !reset_seen || rst || sel_after_ok;
  assign seq_ready_assert = !reset_seen || rst || seq_ready_ok;
  assign sel_ready_assert = !reset_seen || rst || sel_ready_ok;
  assign gate_assert = !reset_seen || rst || gate_ok;
  assign queue_assert = !reset_seen || rst || lane_queue == '1;
  assign current_assert = !reset_seen || rst || lane_current == '1;
  assign request_assert = !reset_seen || rst || lane_request == '1;

  // R1
  logic arrival_ok;
  logic bank_request;

  always_comb begin
    arrival_ok = 1'b1;
    for (int l = 0; l < 3; l++)
      for (int k = 0; k < 2; k++)
        arrival_ok &= !(req[l][k].valid && req[l][k].bank == 5'd1) || slot_state == 2'd2;
  end

  assign guarantee_ok = !reset_seen || rst || arrival_ok;

  always_comb begin
    bank_request = 1'b0;
    if (reset_seen && !rst)
      for (int l = 0; l < 3; l++)
        for (int k = 0; k < 2; k++)
          bank_request |= req[l][k].valid && req[l][k].bank == 5'd1;
  end

  assign no_bank_request = !bank_request;

  // Short frame for the reach and bad runs only
  // Reset in the first cycle and frame_start in the second. The frame is 16 x 2 and ring 0 has
  // three rows, so the second panel row reads base row 1 from bank 1.
  logic [5:0] cycle = 6'd0;

  always_ff @(posedge clk)
    if (cycle != 6'd63)
      cycle <= cycle + 6'd1;

  assign scene_assume = rst == (cycle == 6'd0) && frame_start == (cycle == 6'd1)
                        && cfg.frame_width == 12'd16 && cfg.frame_height == 12'd2
                        && cfg.ring[0].origin_y == 12'd0 && cfg.ring[0].height == 11'd3
                        && cfg.ring[1].height == 11'd1 && cfg.ring[2].height == 11'd1
                        && desc_ready == 3'b111;

endmodule

// Sequencer alone, for the stream-0 pipeline lemmas of R1
// The walk and release rows and the configuration are free, except that the walk row stays
// within the frame (lemma walk of the selector harness).
module mutant_104_read_seq
  import fse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  cfg_t                        cfg,
  input  logic                        frame_start,
  input  logic                        capture_enable,
  input  logic [11:0]                 walk_y,
  input  logic [11:0]                 release_y,
  input  logic                        underflow_stall,
  input  logic                        walk_done,
  input  logic [NUM_BANKS-1:0][1:0]   pending,
  input  logic [NUM_BANKS-1:0]        row_done,
  input  logic [NUM_BANKS-1:0]        row_done_half,
  input  logic                        take_valid,
  input  logic [2:0]                  take_stream,
  input  logic [9:0]                  take_row,
  output logic                        walk_assume,
  output logic                        frame_assert,
  output logic                        one_assert,
  output logic                        two_assert,
  output logic                        three_assert,
  output logic                        five_assert
);

  logic [11:0]                 ready_y;
  logic [NUM_RINGS-1:0]        ready_cur;
  logic [NUM_RINGS-1:0]        ready_next;
  logic [NUM_STREAMS-1:0]      urgent;
  logic [NUM_STREAMS-1:0]      fetch_valid;
  logic [NUM_STREAMS-1:0][9:0] fetch_row;
  logic [NUM_STREAMS-1:0][5:0] fetch_margin;
  logic                        rows_filling;
  logic [15:0]                 underflow_count;

  fse_frame_seq u_frame_seq (
    .clk(clk),
    .rst(rst),
    .cfg(cfg),
    .frame_start(frame_start),
    .capture_enable(capture_enable),
    .walk_y(walk_y),
    .release_y(release_y),
    .underflow_stall(underflow_stall),
    .walk_done(walk_done),
    .ready_y(ready_y),
    .ready_cur(ready_cur),
    .ready_next(ready_next),
    .pending(pending),
    .row_done(row_done),
    .row_done_half(row_done_half),
    .urgent(urgent),
    .fetch_valid(fetch_valid),
    .fetch_row(fetch_row),
    .fetch_margin(fetch_margin),
    .take_valid(take_valid),
    .take_stream(take_stream),
    .take_row(take_row),
    .rows_filling(rows_filling),
    .underflow_count(underflow_count)
  );

  // Ghost registers, as in mutant_104_read
  logic        reset_seen = 1'b0;
  logic        cfg_steady;
  cfg_t        cfg_at_frame_start;
  logic [11:0] release_d1;
  logic [11:0] release_d2;
  logic [11:0] release_d3;

  always_ff @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    if (rst)
      cfg_steady <= 1'b0;
    else if (frame_start)
      cfg_steady <= 1'b1;
    else if (cfg != cfg_at_frame_start)
      cfg_steady <= 1'b0;
    if (!rst && frame_start)
      cfg_at_frame_start <= cfg;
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

  `include "mutant_104_read_pipe.svh"

  assign walk_assume = !reset_seen || rst || walk_y <= 12'd3680;
  assign frame_assert = !reset_seen || rst || pipe_frame_ok;
  assign one_assert = !reset_seen || rst || pipe_one_ok;
  assign two_assert = !reset_seen || rst || pipe_two_ok;
  assign three_assert = !reset_seen || rst || pipe_three_ok;
  assign five_assert = !reset_seen || rst || pipe_five_ok;

endmodule
