// Row slot bookkeeping of the six source streams.
// Each stream has four row slots (slot = row mod 4). From the selector's walk row we compute the
// rows v0 and v1 that the current and the next output row need, tell the selector which rings are
// ready, and offer the fill unit the next missing target row of every stream together with its
// margin. A slot goes free once the release row has passed it and its bank has no queued read.
module fse_frame_seq
  import fse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                        cfg,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        frame_start,
  input  logic                        capture_enable,

  input  logic [11:0]                 walk_y,
  input  logic [11:0]                 release_y,
  input  logic                        underflow_stall,
  input  logic                        walk_done,
  output logic [11:0]                 ready_y,
  output logic [NUM_RINGS-1:0]        ready_cur,
  output logic [NUM_RINGS-1:0]        ready_next,

  input  logic [NUM_BANKS-1:0][1:0]   pending,
  input  logic [NUM_BANKS-1:0]        row_done,
  input  logic [NUM_BANKS-1:0]        row_done_half,
  output logic [NUM_STREAMS-1:0]      urgent,

  output logic [NUM_STREAMS-1:0]      fetch_valid,
  output logic [NUM_STREAMS-1:0][9:0] fetch_row,
  output logic [NUM_STREAMS-1:0][5:0] fetch_margin,
  input  logic                        take_valid,
  input  logic [2:0]                  take_stream,
  input  logic [9:0]                  take_row,

  output logic                        rows_filling,
  output logic [15:0]                 underflow_count
);

  localparam int STAGES = 5;
  localparam logic [5:0] MARGIN_FULL = 6'd63;

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_FILLING,
    SLOT_VALID
  } slot_state_t;

  typedef struct packed {
    slot_state_t state;
    logic [9:0]  row;
  } slot_t;

  logic [STAGES-1:0]                  stage_valid;
  logic                               running;
  logic                               started;
  logic [11:0]                        y1;
  logic [NUM_RINGS-1:0][12:0]         offset_cur;
  logic [NUM_RINGS-1:0][12:0]         offset_release;
  logic [11:0]                        y3;
  logic [11:0]                        y4;
  logic [NUM_STREAMS-1:0][9:0]        last_row;
  logic [NUM_STREAMS-1:0][9:0]        v0_cur;
  logic [NUM_STREAMS-1:0]             v0_step;
  logic [NUM_STREAMS-1:0][9:0]        v0_release;
  logic [NUM_STREAMS-1:0][9:0]        row0_cur;
  logic [NUM_STREAMS-1:0]             next0_offset;
  logic [NUM_STREAMS-1:0][1:0]        next1_offset;
  logic [NUM_STREAMS-1:0][3:0]        compare_in_range;
  logic [NUM_STREAMS-1:0][3:0]        compare_valid;
  logic [NUM_STREAMS-1:0][3:0]        compare_present;
  logic [NUM_STREAMS-1:0][3:0]        compare_free;
  logic [11:0]                        y5;
  logic [NUM_STREAMS-1:0][3:0]        slot_in_range;
  logic [NUM_STREAMS-1:0][3:0]        slot_valid;
  logic [NUM_STREAMS-1:0][3:0]        slot_present;
  logic [NUM_STREAMS-1:0][3:0]        slot_free;
  logic [NUM_STREAMS-1:0][1:0]        row0_low;
  logic [NUM_STREAMS-1:0][7:0]        row0_upper;
  logic [NUM_STREAMS-1:0][7:0]        row0_upper_next;
  logic [NUM_STREAMS-1:0]             row1_step5;
  logic [NUM_STREAMS-1:0]             next0_offset5;
  logic [NUM_STREAMS-1:0][1:0]        next1_offset5;
  logic [NUM_STREAMS-1:0][9:0]        row_release;
  logic [NUM_STREAMS-1:0][7:0]        row0_upper_plus1;
  logic [NUM_STREAMS-1:0]             row1_step;
  slot_t [NUM_STREAMS-1:0][3:0]       slot;
  logic [NUM_STREAMS-1:0][3:0]        release_slot;
  logic [NUM_STREAMS-1:0]             stream_ready_cur;
  logic [NUM_STREAMS-1:0]             stream_ready_next;
  logic [NUM_STREAMS-1:0]             want_fetch;
  logic [NUM_STREAMS-1:0][9:0]        want_row;
  logic [NUM_STREAMS-1:0][5:0]        want_margin;
  logic                               take;
  logic [NUM_STREAMS-1:0][3:0]        take_slot;
  logic [NUM_STREAMS-1:0][3:0]        done_slot;

  // Row of a stream for a panel row position in sixteenths of a texel, clamped to the image
  function automatic logic [9:0] clamp_row(input logic signed [17:0] position, input logic [9:0] last);
    logic [13:0] top;
    top = {last, 4'b0};
    if (position < 0)
      return '0;
    if (position > $signed({4'b0, top}))
      return last;
    return position[13:4];
  endfunction

  function automatic int stream_level(input int stream);
    return stream / 2 + stream % 2;
  endfunction

  // V = ((2 * (y - oy) + 1) << (3 - L)) - 8, in sixteenths of a texel
  function automatic logic signed [17:0] row_position(input logic signed [12:0] offset, input int level);
    logic signed [17:0] wide;
    wide = 18'(offset);
    return (((wide <<< 1) + 18'sd1) <<< (3 - level)) - 18'sd8;
  endfunction

  // Frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      running <= 1'b0;
      underflow_count <= '0;
    end else begin
      stage_valid <= frame_start ? '0 : {stage_valid[STAGES-2:0], 1'b1};
      if (frame_start)
        running <= 1'b1;
      else if (walk_done && stage_valid[0])
        running <= 1'b0;
      if (frame_start)
        underflow_count <= '0;
      else if (underflow_stall && underflow_count != '1)
        underflow_count <= underflow_count + 16'd1;
    end
  end

  // Stage 1: row offsets from each ring's window and image sizes
  always_ff @(posedge clk) begin
    if (rst) begin
      y1 <= '0;
      offset_cur <= '0;
      offset_release <= '0;
      last_row <= '0;
    end else begin
      y1 <= walk_y;
      for (int k = 0; k < NUM_RINGS; k++) begin
        offset_cur[k] <= signed'({1'b0, walk_y}) - signed'({1'b0, cfg.ring[k].origin_y});
        offset_release[k] <= signed'({1'b0, release_y}) - signed'({1'b0, cfg.ring[k].origin_y});
      end
      for (int s = 0; s < NUM_STREAMS; s++) begin
        if (s % 2 == 0)
          last_row[s] <= 10'(cfg.ring[s / 2].height - 11'd1);
        else
          last_row[s] <= 10'((cfg.ring[s / 2].height - 11'd1) >> 1);
      end
    end
  end

  // Stage 2: clamped v0 for this row and the release row
  // The next output row moves V by 16 >> L, so its v0 is this v0 or the one after.
  always_ff @(posedge clk) begin
    if (rst) begin
      y3 <= '0;
      v0_cur <= '0;
      v0_step <= '0;
      v0_release <= '0;
    end else begin
      y3 <= y1;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        logic [17:0] position_cur;
        logic [17:0] position_release;
        position_cur = row_position(offset_cur[s / 2], stream_level(s));
        position_release = row_position(offset_release[s / 2], stream_level(s));
        v0_cur[s] <= clamp_row(position_cur, last_row[s]);
        v0_step[s] <= !position_cur[17] && ({1'b0, position_cur[3:0]} + 5'(16 >> stream_level(s)) >= 5'd16);
        v0_release[s] <= clamp_row(position_release, last_row[s]);
      end
    end
  end

  // Stage 3: v1 = min(v0 + 1, last row), for this row and the next, as offsets from v0
  always_ff @(posedge clk) begin
    if (rst) begin
      y4 <= '0;
      row0_cur <= '0;
      row1_step <= '0;
      next0_offset <= '0;
      next1_offset <= '0;
      row_release <= '0;
      row0_upper_plus1 <= '0;
    end else begin
      y4 <= y3;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        logic at_last;
        logic near_last;
        logic advance;
        at_last = (v0_cur[s] == last_row[s]);
        near_last = (v0_cur[s] + 10'd1 == last_row[s]);
        advance = v0_step[s] && !at_last;
        row0_cur[s] <= v0_cur[s];
        row1_step[s] <= !at_last;
        next0_offset[s] <= advance;
        if (advance)
          next1_offset[s] <= near_last ? 2'd1 : 2'd2;
        else
          next1_offset[s] <= at_last ? 2'd0 : 2'd1;
        row_release[s] <= v0_release[s];
        row0_upper_plus1[s] <= v0_cur[s][9:2] + 8'd1;
      end
    end
  end

  // Stage 4: slot compare
  // Target row v0 + i lives in slot (v0 + i) mod 4, so every slot is compared once with its own
  // target. The release test runs on the same slot state and acts on it directly.
  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      for (int j = 0; j < 4; j++) begin
        logic       wraps;
        logic [9:0] target;
        logic       match;
        wraps = 2'(j) < row0_cur[s][1:0];
        target = wraps ? {row0_upper_plus1[s], 2'(j)} : {row0_cur[s][9:2], 2'(j)};
        match = (slot[s][j].row == target);
        compare_in_range[s][j] = (target <= last_row[s]) && !(wraps && row0_upper_plus1[s] == '0);
        compare_valid[s][j] = compare_in_range[s][j] && match && (slot[s][j].state == SLOT_VALID);
        compare_present[s][j] = compare_in_range[s][j] && match && (slot[s][j].state != SLOT_FREE);
        compare_free[s][j] = (slot[s][j].state == SLOT_FREE);
      end

      // Release: row below v0 of the release row and no read of the slot queued in its bank
      for (int j = 0; j < 4; j++) begin
        logic busy;
        if (s % 2 == 0)
          busy = pending[6 * (s / 2) + j][0];
        else
          busy = pending[6 * (s / 2) + 4 + (j % 2)][j / 2];
        release_slot[s][j] = (slot[s][j].state == SLOT_VALID) && (slot[s][j].row < row_release[s]) && !busy;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      y5 <= '0;
      slot_in_range <= '0;
      slot_valid <= '0;
      slot_present <= '0;
      slot_free <= '0;
      row0_low <= '0;
      row0_upper <= '0;
      row0_upper_next <= '0;
      row1_step5 <= '0;
      next0_offset5 <= '0;
      next1_offset5 <= '0;
    end else begin
      y5 <= y4;
      slot_in_range <= compare_in_range;
      slot_valid <= compare_valid;
      slot_present <= compare_present;
      slot_free <= compare_free;
      for (int s = 0; s < NUM_STREAMS; s++) begin
        row0_low[s] <= row0_cur[s][1:0];
        row0_upper[s] <= row0_cur[s][9:2];
        row0_upper_next[s] <= row0_upper_plus1[s];
      end
      row1_step5 <= row1_step;
      next0_offset5 <= next0_offset;
      next1_offset5 <= next1_offset;
    end
  end

  // Stage 5: rows in order from v0, readiness, next fetch and margin
  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      logic [3:0][9:0] row_target;
      logic [3:0] valid;
      logic [3:0] missing;
      logic [3:0] absent;
      logic [3:0] free;
      logic       found_fetch;
      logic       found_margin;
      logic [1:0] first_missing;

      // Until the selector starts, only rows v0 and v1 are fetched, so the prefetch of every
      // stream finishes before any stream takes bandwidth for its later rows.
      for (int i = 0; i < 4; i++) begin
        logic [1:0] index;
        index = row0_low[s] + 2'(i);
        row_target[i] = {(index < row0_low[s]) ? row0_upper_next[s] : row0_upper[s], index};
        valid[i] = slot_valid[s][index];
        missing[i] = slot_in_range[s][index] && !slot_valid[s][index];
        absent[i] = slot_in_range[s][index] && !slot_present[s][index] && (started || i <= int'(row1_step5[s]));
        free[i] = slot_free[s][index];
      end

      stream_ready_cur[s] = valid[0] && valid[2'(row1_step5[s])];
      stream_ready_next[s] = valid[2'(next0_offset5[s])] && valid[next1_offset5[s]];

      want_fetch[s] = 1'b0;
      want_row[s] = '0;
      found_fetch = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (absent[i] && !found_fetch) begin
          found_fetch = 1'b1;
          want_fetch[s] = free[i];
          want_row[s] = row_target[i];
        end
      end

      // Margin of the first missing row m: max(0, ((m - v1) << L) - 1), with m - v1 = i - (v1 - v0)
      found_margin = 1'b0;
      first_missing = '0;
      for (int i = 0; i < 4; i++) begin
        if (missing[i] && !found_margin) begin
          found_margin = 1'b1;
          first_missing = 2'(i);
        end
      end
      if (!found_margin)
        want_margin[s] = MARGIN_FULL;
      else if (first_missing <= 2'(row1_step5[s]))
        want_margin[s] = '0;
      else
        want_margin[s] = ((6'(first_missing) - 6'(row1_step5[s])) << stream_level(s)) - 6'd1;
    end
  end

  // The selector is held until rows v0 and v1 of every stream are valid for the first output
  // row, so the prefetch completes before the first pixel and row 0 never stalls on it.
  always_ff @(posedge clk) begin
    if (rst || frame_start)
      started <= 1'b0;
    else if (stage_valid[STAGES-1] && stream_ready_cur == '1)
      started <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      ready_y <= '0;
      ready_cur <= '0;
      ready_next <= '0;
      fetch_valid <= '0;
      fetch_row <= '0;
      fetch_margin <= '0;
      urgent <= '0;
    end else begin
      ready_y <= y5;
      for (int k = 0; k < NUM_RINGS; k++) begin
        ready_cur[k] <= started && stream_ready_cur[2 * k] && stream_ready_cur[2 * k + 1];
        ready_next[k] <= started && stream_ready_next[2 * k] && stream_ready_next[2 * k + 1];
      end
      for (int s = 0; s < NUM_STREAMS; s++) begin
        fetch_valid[s] <= stage_valid[STAGES-1] && running && want_fetch[s];
        fetch_row[s] <= want_row[s];
        fetch_margin[s] <= want_margin[s];
        urgent[s] <= stage_valid[STAGES-1] && (want_margin[s] < 6'(URGENT_ROWS));
      end
    end
  end

  // Slot updates
  // The fill's take is held for a whole clk_half cycle, so it is counted only in the core
  // cycle after a clk_half edge.
  assign take = capture_enable && take_valid;

  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++) begin
      for (int j = 0; j < 4; j++) begin
        take_slot[s][j] = take && (take_stream == 3'(s)) && (take_row[1:0] == 2'(j));
        if (s % 2 == 0)
          done_slot[s][j] = row_done[6 * (s / 2) + j];
        else
          done_slot[s][j] = row_done[6 * (s / 2) + 4 + (j % 2)] && (row_done_half[6 * (s / 2) + 4 + (j % 2)] == 1'(j / 2));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        for (int j = 0; j < 4; j++) begin
          slot[s][j].state <= SLOT_FREE;
          slot[s][j].row <= '0;
        end
      end
    end else begin
      for (int s = 0; s < NUM_STREAMS; s++) begin
        for (int j = 0; j < 4; j++) begin
          if (take_slot[s][j]) begin
            slot[s][j].state <= SLOT_FILLING;
            slot[s][j].row <= take_row;
          end else if (done_slot[s][j] && slot[s][j].state == SLOT_FILLING) begin
            slot[s][j].state <= SLOT_VALID;
          end else if (stage_valid[STAGES-1] && release_slot[s][j]) begin
            slot[s][j].state <= SLOT_FREE;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_filling <= 1'b0;
    end else begin
      rows_filling <= 1'b0;
      for (int s = 0; s < NUM_STREAMS; s++)
        for (int j = 0; j < 4; j++)
          if (slot[s][j].state == SLOT_FILLING)
            rows_filling <= 1'b1;
    end
  end

  // Checks
  take_into_free_slot: assert property (@(posedge clk) disable iff (rst)
      take |-> slot[take_stream][take_row[1:0]].state == SLOT_FREE)
    else $error("fill took a row for a slot that is not free");

endmodule
