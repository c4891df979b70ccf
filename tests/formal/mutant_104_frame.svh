// Frame bookkeeping of the control lemma, as in the lemmas of mutant 9 with the whole configuration
// latched at frame_start
// We follow the pixels handed to the lanes (desc_valid and desc_ready both high) as a position in
// raster order, and the frame size as latched at frame_start. The lemmas then compare their units'
// positions with this one, so no lemma multiplies a row by the width.

  logic        frame_reset_seen = 1'b0;
  logic        frame_started;
  logic [11:0] frame_width;
  logic [11:0] frame_height;
  cfg_t        cfg_at_frame_start;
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
      frame_reset_seen <= 1'b1;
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
