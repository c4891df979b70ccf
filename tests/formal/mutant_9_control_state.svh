// Helper invariants of the control lemmas: where the quad flagged last can be
// The output path holds, oldest first: the output FIFO entries below out_count, the two quads of
// a pending read, the ring words from read_pointer to write_pointer (lower quad first), the held
// quad, and the quad register entries below quad_count while this period's pops wait for the
// quarter edge (phases 2 and 3). While a frame runs none of them carries the last flag, after the
// last pop exactly the youngest one does, and after its transfer the path is empty.

  logic [1:0]   phase;
  logic [1:0]   state;
  logic [1:0]   quads_waiting;
  logic [7:0]   used;
  logic [127:0] in_ring;
  logic [6:0]   offset;
  logic         path_empty;
  logic         quarter_saw_reset = 1'b0;
  logic         quarter_in_reset;
  logic         control_ok;

  typedef struct packed {
    logic [1:0]   quad;
    logic         held;
    logic [127:0] ring_high;
    logic [127:0] ring_low;
    logic         read_high;
    logic         read_low;
    logic [3:0]   out;
  } path_bits_t;

  path_bits_t last_flags;
  path_bits_t youngest;

  assign phase = u_clock_ctrl.phase;
  assign state = u_clock_ctrl.state;
  assign used = u_packer.write_pointer - u_packer.read_pointer;
  assign quads_waiting = phase[1] ? u_packer.quad_count : 2'd0;

  // Last flags in the path
  always_comb begin
    for (int w = 0; w < 128; w++) begin
      offset = 7'(w) - u_packer.read_pointer[6:0];
      in_ring[w] = {1'b0, offset} < used;
    end

    last_flags = '0;
    for (int q = 0; q < 2; q++)
      last_flags.quad[q] = 2'(q) < quads_waiting && u_packer.quad_reg[q].last;
    last_flags.held = u_packer.held_valid && u_packer.held.last;
    for (int a = 0; a < 64; a++) begin
      last_flags.ring_low[2 * a] = in_ring[2 * a] && u_packer.u_buf0.u_macro.low_last[a];
      last_flags.ring_low[2 * a + 1] = in_ring[2 * a + 1] && u_packer.u_buf1.u_macro.low_last[a];
      last_flags.ring_high[2 * a] = in_ring[2 * a] && u_packer.u_buf0.u_macro.high_last[a];
      last_flags.ring_high[2 * a + 1] = in_ring[2 * a + 1] && u_packer.u_buf1.u_macro.high_last[a];
    end
    last_flags.read_low = u_packer.read_pending && u_packer.read_low.last;
    last_flags.read_high = u_packer.read_pending && u_packer.read_high.last;
    for (int i = 0; i < 4; i++)
      last_flags.out[i] = 3'(i) < u_packer.out_count && u_packer.out_entry[i].last;
  end

  // Youngest entry of the path
  always_comb begin
    youngest = '0;
    if (quads_waiting != 2'd0)
      youngest.quad[quads_waiting - 2'd1] = 1'b1;
    else if (u_packer.held_valid)
      youngest.held = 1'b1;
    else if (used != 8'd0)
      youngest.ring_high[7'(u_packer.write_pointer[6:0] - 7'd1)] = 1'b1;
    else if (u_packer.read_pending)
      youngest.read_high = 1'b1;
    else if (u_packer.out_count != 3'd0)
      youngest.out[u_packer.out_count - 3'd1] = 1'b1;
  end

  assign path_empty = u_packer.quad_count == 2'd0 && !u_packer.held_valid && used == 8'd0
                      && !u_packer.read_pending && u_packer.out_count == 3'd0;

  // Quarter side in reset
  always_ff @(posedge clk_quarter)
    quarter_saw_reset <= rst;

  assign quarter_in_reset = u_packer.write_pointer == '0 && u_packer.read_pointer == '0 && u_packer.room
                            && !u_packer.held_valid && !u_packer.tail_written && !u_packer.streaming
                            && !u_packer.read_pending && !u_packer.read_pending_macro
                            && u_packer.out_count == '0 && !u_packer.done_toggle;

  // Reset window
  // During a low pulse of rst_core_n the core reset is held, and both the core and the quarter
  // side are cleared before the reset ends.
  logic [3:0] reset_edges = 4'd0;
  logic       reset_ok;

  always_ff @(posedge clk_core)
    reset_edges <= (!rst || !(reset_pulse || reset_seen)) ? 4'd0
                   : (reset_edges == 4'd15) ? reset_edges : reset_edges + 4'd1;

  assign reset_ok =
      (!reset_pulse || rst_core_n || u_clock_ctrl.hold)
      && u_clock_ctrl.u_reset_sync.stage_n != 2'b10
      && (!reset_pulse || low_edges == 5'd0 || (rst && reset_edges >= 4'(low_edges < 5'd15 ? low_edges - 5'd1 : 5'd14)))
      && (!(reset_pulse && rst_core_n) || low_edges >= 5'd24)
      && (!(u_clock_ctrl.hold && !reset_pulse) || (rst_core_n && u_clock_ctrl.u_reset_sync.stage_n == 2'b01
                                                    && rst && reset_edges >= 4'd8))
      && (!(rst && reset_edges >= 4'd2) || (state == 2'd0 && !config_load && !frame_start
                                            && !u_clock_ctrl.done_seen && u_clock_ctrl.gate_core_en))
      && (!(rst && reset_edges >= 4'd3) || (!u_packer.active && u_packer.quad_count == 2'd0))
      && (!(reset_pulse && low_edges >= 5'd13) || sync_phase == phase + 2'd1)
      && (!(rst && reset_edges >= 4'd1) || u_clock_ctrl.gate_quarter_en == (phase == 2'd3))
      && (!((reset_pulse && low_edges >= 5'd20) || (!reset_pulse && rst)) || quarter_saw_reset)
      && (!rst || u_clock_ctrl.hold || reset_edges >= 4'd8);

  // Clock control
  logic clocks_ok;

  assign clocks_ok = core_edge_seen
                     && sync_phase == phase + 2'd1
                     && quad_early_enable == (phase == 2'd1)
                     && quad_load_enable == (phase == 2'd2)
                     && (rst || u_clock_ctrl.hold || u_clock_ctrl.locked)
                     && (!rst || u_clock_ctrl.gate_core_en)
                     && (!(state == 2'd2 || state == 2'd3) || rst
                         || (u_clock_ctrl.gate_core_en && u_clock_ctrl.gate_quarter_en == (phase == 2'd3)))
                     && (clk_core
                         || (u_clock_ctrl.u_gate_core.u_icg.enable_latch == u_clock_ctrl.gate_core_en
                             && u_clock_ctrl.u_gate_quarter.u_icg.enable_latch == u_clock_ctrl.gate_quarter_en));

  // Ring and output FIFO
  // Pops need room, which holds from one quarter edge to the next, so the quads of a period
  // never complete a word into a full ring. Quads taken at a quarter edge wait in the held
  // register or the ring until the count restarts in phase 1.
  logic ring_ok;

  assign ring_ok = used <= 8'd128
                   && u_packer.room == (used != 8'd128)
                   && u_packer.quad_count <= 2'd2
                   && u_packer.out_count <= 3'd4
                   && (!u_packer.read_pending || u_packer.out_count <= 3'd2)
                   && (rst
                       || ((phase != 2'd2 || u_packer.quad_count <= 2'd1)
                           && (!phase[1] || u_packer.quad_count == 2'd0 || u_packer.room)
                           && (phase[1] || u_packer.quad_count == 2'd0 || u_packer.held_valid || used != 8'd0)));

  // Reset window and clocks, proved first at full depth
  logic window_ok;

  assign window_ok = (!quarter_saw_reset || quarter_in_reset)
                     && (reset_pulse || reset_seen || reset_edges == '0)
                     && (!(reset_seen || reset_pulse) || reset_ok)
                     && (!reset_seen || clocks_ok);

  // Frame and output path, proved next with the window facts assumed
  assign control_ok =
      ring_ok && !(cfg_loaded && u_packer.active)
      && (rst
          || ((!config_load || state == 2'd1) && (!cfg_loaded || state != 2'd3)
              && (state == 2'd3 || (!u_packer.active && path_empty
                                 && u_packer.done_toggle == u_clock_ctrl.done_seen))
              && (!u_packer.active
                  || (state == 2'd3 && u_packer.done_toggle == u_clock_ctrl.done_seen && last_flags == '0))
              && (!frame_start
                  || (state == 2'd3 && !u_packer.active && path_empty
                      && u_packer.done_toggle == u_clock_ctrl.done_seen))
              && (state != 2'd3 || u_packer.active || frame_start
                  || (u_packer.done_toggle != u_clock_ctrl.done_seen ? path_empty
                                                                     : (!path_empty && last_flags == youngest)))));
