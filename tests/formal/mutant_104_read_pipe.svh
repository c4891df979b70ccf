// Stream-0 pipeline of the sequencer against the base-row function, for both R1 harnesses

  // Base row of ring 0 for a panel row, clamped to the image, under the frame's configuration
  function automatic logic [9:0] base_row(input logic [12:0] y, input ring_cfg_t ring);
    logic signed [13:0] offset;
    logic [9:0]         last;
    offset = $signed({1'b0, y}) - $signed({2'b0, ring.origin_y});
    last = 10'(ring.height - 11'd1);
    if (offset < 0)
      return '0;
    if (offset > $signed({4'b0, last}))
      return last;
    return offset[9:0];
  endfunction

  ring_cfg_t  ring0;
  logic [9:0] row5;
  logic [9:0] row5_next;
  logic [9:0] target5;
  logic       pipe_ok;

  assign ring0 = cfg_at_frame_start.ring[0];
  assign row5 = base_row(13'(u_frame_seq.y5), ring0);
  assign row5_next = base_row(13'(u_frame_seq.y5) + 13'd1, ring0);
  assign target5 = {(2'd1 < u_frame_seq.row0_low[0]) ? u_frame_seq.row0_upper_next[0]
                                                     : u_frame_seq.row0_upper[0], 2'd1};

  // While cfg has held since frame_start, each stage holds the base row of its own walk row and
  // the release stages that of the delayed release row.
  logic pipe_frame_ok;
  logic pipe_one_ok;
  logic pipe_two_ok;
  logic pipe_three_ok;
  logic pipe_five_ok;

  assign pipe_frame_ok =
      (!u_frame_seq.started || u_frame_seq.stage_valid[4])
      && (!u_frame_seq.stage_valid[4] || u_frame_seq.stage_valid[3])
      && (!u_frame_seq.stage_valid[3] || u_frame_seq.stage_valid[2])
      && (!u_frame_seq.stage_valid[2] || u_frame_seq.stage_valid[1])
      && (!u_frame_seq.stage_valid[1] || u_frame_seq.stage_valid[0])
      && u_frame_seq.y1 <= 12'd3680 && u_frame_seq.y3 <= 12'd3680 && u_frame_seq.y4 <= 12'd3680
      && u_frame_seq.y5 <= 12'd3680 && u_frame_seq.ready_y <= 12'd3680;

  assign pipe_one_ok =
      !cfg_steady || !u_frame_seq.stage_valid[0]
      || (u_frame_seq.last_row[0] == 10'(ring0.height - 11'd1)
          && u_frame_seq.offset_cur[0] == {1'b0, u_frame_seq.y1} - {1'b0, ring0.origin_y});

  assign pipe_two_ok =
      !cfg_steady || !u_frame_seq.stage_valid[1]
      || (u_frame_seq.v0_cur[0] == base_row(13'(u_frame_seq.y3), ring0)
          && u_frame_seq.v0_step[0] == (u_frame_seq.y3 >= ring0.origin_y)
          && u_frame_seq.offset_release[0] == {1'b0, release_d1} - {1'b0, ring0.origin_y});

  assign pipe_three_ok =
      !cfg_steady || !u_frame_seq.stage_valid[2]
      || (u_frame_seq.row0_cur[0] == base_row(13'(u_frame_seq.y4), ring0)
          && u_frame_seq.row0_cur[0] + 10'(u_frame_seq.next0_offset[0])
             == base_row(13'(u_frame_seq.y4) + 13'd1, ring0)
          && u_frame_seq.row0_upper_plus1[0] == u_frame_seq.row0_cur[0][9:2] + 8'd1
          && u_frame_seq.v0_release[0] == base_row(13'(release_d2), ring0));

  assign pipe_five_ok =
      !cfg_steady || !u_frame_seq.stage_valid[3]
      || ({u_frame_seq.row0_upper[0], u_frame_seq.row0_low[0]} == row5
          && u_frame_seq.row0_upper_next[0] == row5[9:2] + 8'd1
          && row5 + 10'(u_frame_seq.next0_offset5[0]) == row5_next
          && u_frame_seq.row_release[0] == base_row(13'(release_d3), ring0));

  assign pipe_ok = pipe_frame_ok && pipe_one_ok && pipe_two_ok && pipe_three_ok && pipe_five_ok;
