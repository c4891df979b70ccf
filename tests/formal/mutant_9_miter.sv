// Packer and lanes, design against mutant 9, for the miter below
module mutant_9_unit
  import fse_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
  input  logic                        clk,
  input  logic                        clk_quarter,
  input  logic                        rst,
  input  logic                        rst_core_n,
  input  logic                        scan_mode,
  input  logic                        quad_early_enable,
  input  logic                        quad_load_enable,
  input  logic                        frame_start,
  input  cfg_t                        cfg,
  input  logic [2:0]                  desc_valid,
  input  pixel_desc_t [2:0]           desc,
  output logic [2:0]                  desc_ready,
  input  logic [2:0][23:0]            slot_clear,
  input  bank_ret_t [NUM_BANKS-1:0]   ret,
  input  logic [2:0][QUAD_BITS-1:0]   lane_quad_data,
  output logic [2:0]                  consume,
  output logic [2:0][23:0]            consume_slots,
  output logic                        pix_valid,
  input  logic                        pix_ready,
  output logic [QUAD_BITS-1:0]        pix_data,
  output logic                        pix_sof,
  output logic                        pix_eol,
  output logic                        done_toggle,
  output logic                        stream_valid
);

  logic [2:0]                 quad_valid;
  logic [2:0][QUAD_BITS-1:0]  quad_data;
  logic [2:0]                 quad_ready;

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

  if (MUTANT) begin : g_packer
    fse_packer_mutant #(
      .NUM_LANES(3)
    ) u_packer (.*, .quad_data(lane_quad_data));
  end else begin : g_packer
    fse_packer #(
      .NUM_LANES(3)
    ) u_packer (.*, .quad_data(lane_quad_data));
  end

endmodule

// Miter of the packer and the three lanes, fse_packer against fse_packer_mutant.
// The checks are wires here and become assume and assert cells in the proof script, because
// the RTL has to be read with its own concurrent assertions ignored.
module mutant_9_miter
  import fse_pkg::*;
(
  input  logic                        clk,
  input  logic                        clk_quarter,
  input  logic                        rst,
  input  logic                        rst_core_n,
  input  logic                        scan_mode,
  input  logic                        quad_early_enable,
  input  logic                        quad_load_enable,
  input  logic                        frame_start,
  input  cfg_t                        cfg,
  input  logic [2:0]                  desc_valid,
  input  pixel_desc_t [2:0]           desc,
  input  logic [2:0][23:0]            slot_clear,
  input  bank_ret_t [NUM_BANKS-1:0]   ret,
  input  logic [2:0][QUAD_BITS-1:0]   quad_data,
  input  logic                        pix_ready,
  output logic                        assume_ok,
  output logic                        assert_ok,
  output logic                        state_ok
);

  logic [2:0]                 desc_ready [2];
  logic [2:0]                 consume [2];
  logic [2:0][23:0]           consume_slots [2];
  logic                       pix_valid [2];
  logic [QUAD_BITS-1:0]       pix_data [2];
  logic                       pix_sof [2];
  logic                       pix_eol [2];
  logic                       done_toggle [2];
  logic                       stream_valid [2];

  mutant_9_unit #(.MUTANT(1'b0)) u_design (
    .clk, .clk_quarter, .rst, .rst_core_n, .scan_mode, .quad_early_enable, .quad_load_enable, .frame_start, .cfg,
    .desc_valid, .desc, .desc_ready(desc_ready[0]), .slot_clear, .ret, .lane_quad_data(quad_data), .consume(consume[0]),
    .consume_slots(consume_slots[0]), .pix_valid(pix_valid[0]), .pix_ready, .pix_data(pix_data[0]),
    .pix_sof(pix_sof[0]), .pix_eol(pix_eol[0]), .done_toggle(done_toggle[0]),
    .stream_valid(stream_valid[0])
  );

  mutant_9_unit #(.MUTANT(1'b1)) u_mutant (
    .clk, .clk_quarter, .rst, .rst_core_n, .scan_mode, .quad_early_enable, .quad_load_enable, .frame_start, .cfg,
    .desc_valid, .desc, .desc_ready(desc_ready[1]), .slot_clear, .ret, .lane_quad_data(quad_data), .consume(consume[1]),
    .consume_slots(consume_slots[1]), .pix_valid(pix_valid[1]), .pix_ready, .pix_data(pix_data[1]),
    .pix_sof(pix_sof[1]), .pix_eol(pix_eol[1]), .done_toggle(done_toggle[1]),
    .stream_valid(stream_valid[1])
  );

  // First core edge
  // Nothing is compared before the first core edge, which must see the reset.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  // Register state of both copies
  // Every register is listed except the packer's active, the one the mutant changes.
  logic state_equal;
  logic active_equal;
  logic active_order;

  `define SAME(path) (u_design.path === u_mutant.path)

  always_comb begin
    state_equal = 1'b1;
    state_equal &= `SAME(g_packer.u_packer.macro_ce);
    state_equal &= `SAME(g_packer.u_packer.macro_we);
    state_equal &= `SAME(g_packer.u_packer.macro_addr);
    state_equal &= `SAME(g_packer.u_packer.macro_wdata);
    state_equal &= `SAME(g_packer.u_packer.checks_on);
    state_equal &= `SAME(g_packer.u_packer.run_lane);
    state_equal &= `SAME(g_packer.u_packer.run_quad);
    state_equal &= `SAME(g_packer.u_packer.quad_x);
    state_equal &= `SAME(g_packer.u_packer.row);
    state_equal &= `SAME(g_packer.u_packer.last_x);
    state_equal &= `SAME(g_packer.u_packer.last_row);
    state_equal &= `SAME(g_packer.u_packer.quad_count);
    state_equal &= `SAME(g_packer.u_packer.quad_reg);
    state_equal &= `SAME(g_packer.u_packer.write_pointer);
    state_equal &= `SAME(g_packer.u_packer.read_pointer);
    state_equal &= `SAME(g_packer.u_packer.room);
    state_equal &= `SAME(g_packer.u_packer.held_valid);
    state_equal &= `SAME(g_packer.u_packer.held);
    state_equal &= `SAME(g_packer.u_packer.tail_written);
    state_equal &= `SAME(g_packer.u_packer.streaming);
    state_equal &= `SAME(g_packer.u_packer.read_pending);
    state_equal &= `SAME(g_packer.u_packer.read_pending_macro);
    state_equal &= `SAME(g_packer.u_packer.out_count);
    state_equal &= `SAME(g_packer.u_packer.out_entry);
    state_equal &= `SAME(g_packer.u_packer.done_toggle);
    state_equal &= `SAME(g_packer.u_packer.u_port_reset.stage_n);
  end

  for (genvar l = 0; l < 3; l++) begin : g_lane_state
    logic equal;

    always_comb begin
      equal = 1'b1;
      equal &= `SAME(g_lane[l].u_lane.arrived);
      equal &= `SAME(g_lane[l].u_lane.desc_fifo);
      equal &= `SAME(g_lane[l].u_lane.desc_write);
      equal &= `SAME(g_lane[l].u_lane.desc_read);
      equal &= `SAME(g_lane[l].u_lane.desc_count);
      equal &= `SAME(g_lane[l].u_lane.head_valid);
      equal &= `SAME(g_lane[l].u_lane.head_mask);
      equal &= `SAME(g_lane[l].u_lane.pixels_held);
      equal &= `SAME(g_lane[l].u_lane.pixel_valid);
      equal &= `SAME(g_lane[l].u_lane.quad_write);
      equal &= `SAME(g_lane[l].u_lane.quad_read);
      equal &= `SAME(g_lane[l].u_lane.quad_count);
      equal &= `SAME(g_lane[l].u_lane.pixel_position);
    end
  end

  assign active_equal = `SAME(g_packer.u_packer.active);
  assign active_order = !u_design.g_packer.u_packer.active || u_mutant.g_packer.u_packer.active;

  `undef SAME

  // Design lanes offer nothing to an idle packer
  // Proved on the unmutated design by the lemmas of this proof.
  logic lanes_idle;

  assign lanes_idle = rst || u_design.g_packer.u_packer.active || (u_design.quad_valid == 3'b000);

  // Assumptions
  // The macros' read data is cut, and both copies read the same word. Each macro's word follows
  // from its pins in earlier cycles and its power-up contents, and the pins are asserted equal
  // below, so every real trace of the mutant meets this.
  logic macro_same;

  // scan_mode is 0 in function (interface specification, Ports). Both copies power up in one
  // state, and the first core edge sees the reset.
  assign macro_same = u_design.g_packer.u_packer.macro_rdata == u_mutant.g_packer.u_packer.macro_rdata;

  assign assume_ok = !scan_mode && macro_same
                     && (started || (state_equal && active_equal && g_lane_state[0].equal
                                     && g_lane_state[1].equal && g_lane_state[2].equal && rst))
                     && (!started || lanes_idle);

  // Every output in every cycle
  assign assert_ok = !started
                     || (desc_ready[0] == desc_ready[1] && consume[0] == consume[1]
                         && consume_slots[0] == consume_slots[1] && pix_valid[0] == pix_valid[1]
                         && pix_data[0] == pix_data[1] && pix_sof[0] == pix_sof[1]
                         && pix_eol[0] == pix_eol[1] && done_toggle[0] == done_toggle[1]
                         && stream_valid[0] == stream_valid[1]);

  // Helper invariants, proved with the outputs
  // The mutant's active is 1 after every core edge without reset, so it is never below the design's.
  assign state_ok = !started
                    || (state_equal && active_order && g_lane_state[0].equal && g_lane_state[1].equal
                        && g_lane_state[2].equal);

endmodule
