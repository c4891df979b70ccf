// Helper invariants of the control lemma: where the quad flagged last can be
// An entry of the output path is valid in the quad register while a write to a macro is due
// (phase 3), in a macro between the read and write positions, in the read data of a pending
// read, and in the skid and output registers. While a frame runs none of them carries the last
// flag, after the last pop exactly the youngest one does, and after its transfer the path is empty.

  logic [1:0]  phase;
  logic [1:0]  state;
  logic        write_due;
  logic [1:0][63:0] in_region;
  logic [1:0][63:0] last_in_region;
  logic        region_last;
  logic        read_last;
  logic        skid_last;
  logic        out_last;
  logic        path_empty;
  logic        youngest_buffer;
  logic [5:0]  youngest_address;
  logic        youngest_in_macro;
  logic        others_clear;
  logic        last_youngest;
  logic        quarter_saw_reset = 1'b0;
  logic        quarter_in_reset;
  logic        control_ok;

  assign phase = u_clock_ctrl.phase;
  assign state = u_clock_ctrl.state;
  assign write_due = u_packer.quad_reg_valid && phase == 2'd3;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int a = 0; a < 64; a++) begin
        in_region[b][a] = u_packer.full[b]
                          ? (7'(a) < u_packer.count[b] && (u_packer.read_buffer != 1'(b) || 6'(a) >= u_packer.read_address))
                          : (u_packer.write_buffer == 1'(b) && 6'(a) < u_packer.write_address);
      end
    end
    last_in_region[0] = in_region[0] & u_packer.u_buf0.u_macro.last_bit;
    last_in_region[1] = in_region[1] & u_packer.u_buf1.u_macro.last_bit;
  end

  assign region_last = last_in_region != '0;
  assign read_last = u_packer.read_pending && u_packer.macro_rdata[u_packer.read_pending_buffer][122];
  assign skid_last = u_packer.skid_valid && u_packer.skid_entry.last;
  assign out_last = u_packer.out_valid && u_packer.out_entry.last;
  assign path_empty = !u_packer.quad_reg_valid && u_packer.full == 2'b00 && u_packer.write_address == '0
                      && !u_packer.read_pending && !u_packer.skid_valid && !u_packer.out_valid;

  // Youngest entry of the path
  assign youngest_buffer = !u_packer.write_buffer;
  assign youngest_address = 6'(u_packer.count[youngest_buffer] - 7'd1);
  assign youngest_in_macro = u_packer.full[youngest_buffer] && u_packer.write_address == '0
                             && (youngest_buffer ? u_packer.u_buf1.u_macro.last_bit[youngest_address]
                                                 : u_packer.u_buf0.u_macro.last_bit[youngest_address]);

  always_comb begin
    logic [1:0][63:0] others;
    others = last_in_region;
    others[youngest_buffer][youngest_address] = 1'b0;
    others_clear = others == '0;
  end

  assign last_youngest =
      (write_due && u_packer.quad_reg.last && !region_last && !read_last && !skid_last && !out_last)
      || (!write_due && youngest_in_macro && others_clear && !read_last && !skid_last && !out_last)
      || (!u_packer.quad_reg_valid && u_packer.full == 2'b00 && u_packer.write_address == '0
          && ((read_last && !skid_last && !out_last)
              || (!u_packer.read_pending && skid_last && !out_last)
              || (!u_packer.read_pending && !u_packer.skid_valid && out_last)));

  // Quarter side in reset
  always_ff @(posedge clk_quarter)
    quarter_saw_reset <= rst;

  assign quarter_in_reset = u_packer.full == 2'b00 && u_packer.write_address == '0 && !u_packer.read_pending
                            && !u_packer.skid_valid && !u_packer.out_valid && !u_packer.done_toggle
                            && u_packer.write_buffer == u_packer.read_buffer && u_packer.read_address == '0;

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
      && (!(rst && reset_edges >= 4'd3) || (!u_packer.active && !u_packer.quad_reg_valid))
      && (!(reset_pulse && low_edges >= 5'd13) || sync_phase == phase + 2'd1)
      && (!(rst && reset_edges >= 4'd1) || u_clock_ctrl.gate_quarter_en == (phase == 2'd3))
      && (!((reset_pulse && low_edges >= 5'd20) || (!reset_pulse && rst)) || quarter_saw_reset)
      && (!rst || u_clock_ctrl.hold || reset_edges >= 4'd8);

  // Clock control
  logic clocks_ok;

  assign clocks_ok = core_edge_seen
                     && sync_phase == phase + 2'd1
                     && quad_load_enable == (phase == 2'd2)
                     && (rst || u_clock_ctrl.hold || u_clock_ctrl.locked)
                     && (!rst || u_clock_ctrl.gate_core_en)
                     && !(cfg_loaded && u_packer.active)
                     && (!(state == 2'd2 || state == 2'd3) || rst
                         || (u_clock_ctrl.gate_core_en && u_clock_ctrl.gate_quarter_en == (phase == 2'd3)))
                     && (clk_core
                         || (u_clock_ctrl.u_gate_core.u_icg.enable_latch == u_clock_ctrl.gate_core_en
                             && u_clock_ctrl.u_gate_quarter.u_icg.enable_latch == u_clock_ctrl.gate_quarter_en));

  // Ping-pong buffers
  logic buffers_ok;

  always_comb begin
    buffers_ok = 1'b1;
    for (int b = 0; b < 2; b++)
      buffers_ok &= !u_packer.full[b] || (u_packer.count[b] >= 7'd1 && u_packer.count[b] <= 7'd64);
    buffers_ok &= u_packer.full[u_packer.read_buffer] ? 7'(u_packer.read_address) < u_packer.count[u_packer.read_buffer]
                                                      : u_packer.read_address == '0;
    buffers_ok &= !u_packer.full[u_packer.write_buffer] || u_packer.write_address == '0;
    case (u_packer.full)
      2'b00, 2'b11: buffers_ok &= u_packer.read_buffer == u_packer.write_buffer;
      2'b01: buffers_ok &= !u_packer.read_buffer && u_packer.write_buffer;
      default: buffers_ok &= u_packer.read_buffer && !u_packer.write_buffer;
    endcase
  end

  assign control_ok =
      clocks_ok && buffers_ok
      && (!u_packer.skid_valid || u_packer.out_valid)
      && (rst
          || ((state == 2'd3 || (!u_packer.active && path_empty
                                 && u_packer.done_toggle == u_clock_ctrl.done_seen))
              && (!u_packer.active
                  || (state == 2'd3 && u_packer.done_toggle == u_clock_ctrl.done_seen
                      && !(u_packer.quad_reg_valid && u_packer.quad_reg.last)
                      && !region_last && !read_last && !skid_last && !out_last))
              && (!frame_start
                  || (state == 2'd3 && !u_packer.active && path_empty
                      && u_packer.done_toggle == u_clock_ctrl.done_seen))
              && (state != 2'd3 || u_packer.active || frame_start
                  || (u_packer.done_toggle != u_clock_ctrl.done_seen ? path_empty : last_youngest))));
