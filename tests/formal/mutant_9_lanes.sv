// Lemma on the lanes and the packer's core side: every pixel that the lanes take leaves them in
// a quad that the packer pops, and once the packer has popped the frame's last quad the lanes
// hold nothing until the next frame start. Descriptors, returns and the quarter side are free.
module mutant_9_lanes
  import fse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_core_n,
  input  logic                        quad_early_enable,
  input  logic                        quad_load_enable,
  input  logic                        frame_start,
  input  cfg_t                        cfg,
  input  logic [2:0]                  desc_valid,
  input  pixel_desc_t [2:0]           desc,
  input  logic [2:0][23:0]            slot_clear,
  input  bank_ret_t [NUM_BANKS-1:0]   ret,
  input  logic                        pix_ready,
  output logic                        assume_ok,
  output logic                        assert_ok,
  output logic                        guarantee_ok
);

  logic [2:0]                 desc_ready;
  logic [2:0]                 consume;
  logic [2:0][23:0]           consume_slots;
  logic [2:0]                 quad_valid;
  logic [2:0][QUAD_BITS-1:0]  quad_data;
  logic [2:0]                 quad_ready;
  logic                       pix_valid;
  logic [QUAD_BITS-1:0]       pix_data;
  logic                       pix_sof;
  logic                       pix_eol;
  logic                       done_toggle;
  logic                       stream_valid;

  for (genvar i = 0; i < 3; i++) begin : g_lane
    fse_lane #(
      .LANE_ID(i)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .frame_start(frame_start),
      .desc_valid(desc_valid[i]),
      .desc(desc[i]),
      .desc_ready(desc_ready[i]),
      .slot_clear(slot_clear[i]),
      .ret(ret),
      .consume(consume[i]),
      .consume_slots(consume_slots[i]),
      .quad_valid(quad_valid[i]),
      .quad_data(quad_data[i]),
      .quad_ready(quad_ready[i])
    );
  end

  // The quarter side only gives room, which the proof script cuts.
  fse_packer #(
    .NUM_LANES(3)
  ) u_packer (
    .clk(clk),
    .clk_quarter(clk),
    .rst(rst),
    .rst_core_n(rst_core_n),
    .scan_mode(1'b0),
    .quad_early_enable(quad_early_enable),
    .quad_load_enable(quad_load_enable),
    .frame_start(frame_start),
    .cfg(cfg),
    .quad_valid(quad_valid),
    .quad_data(quad_data),
    .quad_ready(quad_ready),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .done_toggle(done_toggle),
    .stream_valid(stream_valid)
  );

  `include "mutant_9_frame.svh"

  // Pixels held by each lane
  logic [2:0][5:0] held;
  logic [7:0]      in_lanes;

  for (genvar l = 0; l < 3; l++) begin : g_count
    logic [2:0] pipe;
    logic       lane_ok;

    always_comb begin
      pipe = '0;
      for (int s = 0; s < 7; s++)
        pipe += 3'(g_lane[l].u_lane.pixel_valid[s]);
    end

    assign held[l] = 6'(g_lane[l].u_lane.desc_count) + 6'(g_lane[l].u_lane.head_valid)
                     + 6'(g_lane[l].u_lane.pixels_held);

    assign lane_ok = g_lane[l].u_lane.pixels_held == 5'(pipe) + 5'(g_lane[l].u_lane.pixel_position)
                                                     + {g_lane[l].u_lane.quad_count, 2'b00}
                     && g_lane[l].u_lane.pixels_held <= 5'd16
                     && g_lane[l].u_lane.quad_count <= 3'd4
                     && g_lane[l].u_lane.desc_count <= 5'd16
                     && (g_lane[l].u_lane.quad_valid == (g_lane[l].u_lane.quad_count != 3'd0));
  end

  assign in_lanes = 8'(held[0]) + 8'(held[1]) + 8'(held[2]);

  // Packer position
  // After the last pop of a frame the packer stands on row last_row + 1, quad 0.
  logic        active;
  logic [11:0] behind;
  logic [15:0] push_side;
  logic [15:0] pop_side;
  logic        packer_ok;

  assign active = u_packer.active;
  assign behind = frame_row - u_packer.row;
  assign push_side = 16'(frame_x) + 16'(behind) * 16'(frame_width);
  assign pop_side = {4'b0, u_packer.quad_x, 2'b00} + 16'(in_lanes);

  assign packer_ok = (frame_started
                      ? (frame_width == {u_packer.last_x + 10'd1, 2'b00}
                         && frame_height == u_packer.last_row + 12'd1
                         && u_packer.run_lane != 2'd3
                         && (active ? (u_packer.row <= u_packer.last_row && u_packer.quad_x <= u_packer.last_x)
                                    : (u_packer.row == frame_height && u_packer.quad_x == 10'd0))
                         && behind <= 12'd7
                         && push_side == pop_side)
                      : (!active && in_lanes == 8'd0));

  // Assumptions
  // frame_start comes only while the packer is idle (control lemma). Pushes stay inside the
  // frame (selector lemma).
  assign assume_ok = !reset_seen || frame_ok && (rst || !frame_start || !active) && push_ok;

  assign assert_ok = !reset_seen || packer_ok && frame_state_ok && g_count[0].lane_ok && g_count[1].lane_ok
                     && g_count[2].lane_ok;

  // Guarantees
  // An idle packer sees no quad offered, and the frame's pixels have all been pushed.
  assign guarantee_ok = !reset_seen
                        || ((rst || active || quad_valid == 3'b000)
                            && (!frame_started || active || frame_done));

endmodule
