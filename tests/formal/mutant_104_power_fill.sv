// Fill side of bank 1: a VALID slot 1 of stream 0 has had every word of the frame's row width
// written since the last reset. Clock control, fill unit, sequencer and bank 1 are real RTL.
module mutant_104_power_fill
  import fse_pkg::*;
#(
  parameter bit LAST_RULE = 1'b1
) (
  input  logic                         clk_core,
  input  logic                         rst_core_n,
  input  logic                         div_sync,
  input  logic                         disp_vsync,
  input  cfg_t                         cfg,
  input  logic                         done_toggle,
  input  logic                         stream_valid,
  input  logic [11:0]                  walk_y,
  input  logic [11:0]                  release_y,
  input  logic                         underflow_stall,
  input  logic                         walk_done,
  input  logic [NUM_BANKS-1:0][1:0]    other_pending,
  input  logic [NUM_BANKS-1:0]         other_row_done,
  input  logic [NUM_BANKS-1:0]         other_row_done_half,
  input  bank_req_t [2:0][3:0]         req,
  input  logic                         axi_arready,
  input  logic                         axi_rvalid,
  input  logic [127:0]                 axi_rdata,
  input  logic [1:0]                   axi_rresp,
  input  logic                         axi_rlast,
  input  logic [3:0]                   axi_rid,
  output logic                         probe_clk,
  output logic                         assume_ok,
  output logic                         assert_ok,
  output logic                         guarantee_ok,
  output logic                         cover_ok
);

  logic clk;
  logic clk_half;
  logic clk_quarter;
  logic rst;
  logic locked;
  logic phase_mismatch;
  logic config_load;
  logic frame_start;
  logic frame_end;
  logic frame_overrun;
  logic frame_busy;
  logic capture_enable;
  logic quad_load_enable;
  logic half_closed;

  logic [11:0]                 ready_y;
  logic [NUM_RINGS-1:0]        ready_cur;
  logic [NUM_RINGS-1:0]        ready_next;
  logic [NUM_STREAMS-1:0]      urgent;
  logic [NUM_STREAMS-1:0]      fetch_valid;
  logic [NUM_STREAMS-1:0][9:0] fetch_row;
  logic [NUM_STREAMS-1:0][5:0] fetch_margin;
  logic                        take_valid;
  logic [2:0]                  take_stream;
  logic [9:0]                  take_row;
  logic                        fill_busy;
  logic                        rows_filling;
  logic [15:0]                 underflow_count;
  logic                        axi_error;
  fill_wr_t                    wr;
  logic                        axi_arvalid;
  logic [39:0]                 axi_araddr;
  logic [7:0]                  axi_arlen;
  logic [2:0]                  axi_arsize;
  logic [1:0]                  axi_arburst;
  logic [3:0]                  axi_arid;
  logic [3:0]                  axi_arcache;
  logic [2:0]                  axi_arprot;
  logic                        axi_rready;

  logic [NUM_BANKS-1:0][1:0]   pending;
  logic [NUM_BANKS-1:0]        row_done;
  logic [NUM_BANKS-1:0]        row_done_half;
  bank_ret_t                   bank_ret;
  logic [1:0]                  bank_pending;
  logic                        bank_row_done;
  logic                        bank_row_done_half;

  always_comb begin
    pending = other_pending;
    row_done = other_row_done;
    row_done_half = other_row_done_half;
    pending[1] = bank_pending;
    row_done[1] = bank_row_done;
    row_done_half[1] = bank_row_done_half;
  end

  fse_clock_ctrl u_clock_ctrl (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .div_sync         (div_sync),
    .scan_mode        (1'b0),
    .disp_vsync       (disp_vsync),
    .active_enable    (cfg.enable),
    .done_toggle      (done_toggle),
    .stream_valid     (stream_valid),
    .fill_busy        (fill_busy),
    .rows_filling     (rows_filling),
    .clk              (clk),
    .clk_half         (clk_half),
    .clk_quarter      (clk_quarter),
    .rst              (rst),
    .locked           (locked),
    .phase_mismatch   (phase_mismatch),
    .config_load      (config_load),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .frame_overrun    (frame_overrun),
    .frame_busy       (frame_busy),
    .capture_enable   (capture_enable),
    .quad_load_enable (quad_load_enable),
    .quad_early_enable(),
    .half_closed      (half_closed)
  );

  fse_frame_seq u_frame_seq (
    .clk             (clk),
    .rst             (rst),
    .cfg             (cfg),
    .frame_start     (frame_start),
    .capture_enable  (capture_enable),
    .walk_y          (walk_y),
    .release_y       (release_y),
    .underflow_stall (underflow_stall),
    .walk_done       (walk_done),
    .ready_y         (ready_y),
    .ready_cur       (ready_cur),
    .ready_next      (ready_next),
    .pending         (pending),
    .row_done        (row_done),
    .row_done_half   (row_done_half),
    .urgent          (urgent),
    .fetch_valid     (fetch_valid),
    .fetch_row       (fetch_row),
    .fetch_margin    (fetch_margin),
    .take_valid      (take_valid),
    .take_stream     (take_stream),
    .take_row        (take_row),
    .rows_filling    (rows_filling),
    .underflow_count (underflow_count)
  );

  fse_fill u_fill (
    .clk_half       (clk_half),
    .clk            (clk),
    .clk_core       (clk_core),
    .rst            (rst),
    .rst_core_n     (rst_core_n),
    .scan_mode      (1'b0),
    .capture_enable (capture_enable),
    .half_closed    (half_closed),
    .cfg            (cfg),
    .fetch_valid    (fetch_valid),
    .fetch_row      (fetch_row),
    .fetch_margin   (fetch_margin),
    .take_valid     (take_valid),
    .take_stream    (take_stream),
    .take_row       (take_row),
    .fill_busy      (fill_busy),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arid       (axi_arid),
    .axi_arcache    (axi_arcache),
    .axi_arprot     (axi_arprot),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rid        (axi_rid),
    .wr             (wr),
    .axi_error      (axi_error)
  );

  fse_bank #(
    .NUM_LANES (3),
    .BANK_ID   (1)
  ) u_bank (
    .clk           (clk),
    .rst           (rst),
    .req           (req),
    .wr            (wr),
    .urgent        (urgent[0]),
    .ret           (bank_ret),
    .pending       (bank_pending),
    .row_done      (bank_row_done),
    .row_done_half (bank_row_done_half)
  );

  assign probe_clk = clk;

  // First reset
  // The block specification (Resets) asks for at least 108 core cycles with clk_core and
  // div_sync running. We assume 8 from the start of the trace, which covers every longer one.
  // Later resets may have any length.
  logic [3:0] reset_cycles = 4'd0;

  always_ff @(posedge clk_core)
    if (reset_cycles != 4'd8)
      reset_cycles <= reset_cycles + 4'd1;

  // Divider phase
  // div_sync is high for one core cycle in four (interface specification, Ports) and can
  // change phase only while rst_core_n is low (Conflicts and ordering).
  logic [1:0] div_count;

  always_ff @(posedge clk_core)
    div_count <= div_sync ? 2'd0 : div_count + 2'd1;

  // Active configuration
  // The configuration crossing loads the active set only at a core edge with config_load or
  // the core reset (configuration lemma, mutant_104_config.sv, whose guarantee over the whole
  // set gives this one for ring 0's width). The other fields stay free.
  logic        config_seen = 1'b0;
  logic        load_q;
  logic [10:0] width_q;

  always_ff @(posedge clk_core) begin
    config_seen <= 1'b1;
    load_q <= config_load || rst;
    width_q <= cfg.ring[0].width;
  end

  // AXI4 read channel of ID 0
  // Each burst has exactly arlen + 1 beats with rlast on the last, and its beats come only
  // after its AR handshake (AMBA AXI4 protocol, read transactions). ARESETn is rst_core_n
  // (interface specification, Resets), so no burst is open after it. The fill samples the
  // channel only at clk_half edges, which are the core edges at which the half gate's latch is
  // open. The bad task drops the rlast rule, so a burst can end early, which must fail.
  logic       half_edge;
  logic       burst_open;
  logic [7:0] burst_length;
  logic [8:0] burst_beats;
  logic       ar_zero;
  logic       r_zero;

  assign half_edge = u_clock_ctrl.u_gate_half.u_icg.enable_latch;
  assign ar_zero = axi_arvalid && axi_arready && axi_arid == 4'd0;
  assign r_zero = axi_rvalid && axi_rready && axi_rid == 4'd0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      burst_open <= 1'b0;
      burst_beats <= '0;
    end else if (half_edge) begin
      if (r_zero) begin
        burst_beats <= burst_beats + 9'd1;
        if (axi_rlast)
          burst_open <= 1'b0;
      end
      if (ar_zero) begin
        burst_open <= 1'b1;
        burst_length <= axi_arlen;
        burst_beats <= '0;
      end
    end
  end

  // Words of bank 1 written since the last reset
  logic       reset_seen = 1'b0;
  logic [7:0] watch;
  logic       written = 1'b0;
  cfg_t       cfg_at_frame_start;
  logic [7:0] word_bound;

  always_ff @(posedge clk_core)
    watch <= watch;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      written <= 1'b0;
    end else if (reset_seen && u_bank.write_grant && wr.addr == watch) begin
      written <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      cfg_at_frame_start <= '0;
    else if (frame_start)
      cfg_at_frame_start <= cfg;
  end

  assign word_bound = 8'((cfg_at_frame_start.ring[0].width - 11'd1) >> 2);

  // Grants to bank 1 since the take of slot 1 of stream 0
  logic [8:0] next_word;

  always_ff @(posedge clk) begin
    if (rst || u_frame_seq.take_slot[0][1])
      next_word <= '0;
    else if (u_bank.write_grant)
      next_word <= next_word + 9'd1;
  end

  // Assumptions
  // The last line is lemma E1: outside RUN, or once stop_ready is high, the sequencer neither
  // runs nor asks for rows.
  assign assume_ok = (reset_cycles == 4'd8 || !rst_core_n)
                     && (!rst_core_n || div_sync == (div_count == 2'd3))
                     && (!config_seen || load_q || cfg.ring[0].width == width_q)
                     && (!r_zero || (burst_open && (!LAST_RULE || axi_rlast == (burst_beats == {1'b0, burst_length}))))
                     && (!(reset_seen && !rst && (u_clock_ctrl.state != 2'd3 || u_clock_ctrl.stop_ready))
                         || !(u_frame_seq.running || u_frame_seq.fetch_valid != '0));

  // A VALID slot 1 of stream 0 has had every word up to the frame's bound written since the
  // last reset.
  assign guarantee_ok = !(reset_seen && !rst)
                        || !(u_frame_seq.slot[0][1].state == 2'd2 && watch <= word_bound)
                        || written;

  // Helper invariants
  // Bank 1 is written only by the burst of stream 0 for slot 1, one beat after the other.
  // In the core cycle with capture_enable the beat in half_wr has not been captured yet, and
  // in the other cycle it is the one in wr.
  logic       slot_filling;
  logic       bank_write;
  logic       fresh_beat;
  logic [8:0] in_flight;
  logic       row_one;
  logic       fill_idle;
  logic       control_ok;
  logic       fill_ok;
  logic       write_ok;

  assign slot_filling = u_frame_seq.slot[0][1].state == 2'd1;
  assign bank_write = u_bank.write_arrive || u_bank.write_late;
  assign fresh_beat = u_fill.half_wr.valid && u_fill.half_wr.bank == 5'd1 && capture_enable;
  assign in_flight = next_word + 9'(fresh_beat) + 9'(bank_write);
  assign row_one = u_fill.row_low[0] == 2'd1;
  assign fill_idle = !u_fill.take_valid && !u_fill.select_valid && !u_fill.product_valid && !u_fill.ar_valid
                     && u_fill.request_valid == '0 && u_fill.outstanding == '0 && !u_fill.half_wr.valid
                     && !wr.valid && !u_bank.write_late && u_frame_seq.fetch_valid == '0;

  // Write-side lemma G1's helpers, and the clock control's frame states
  // Burst of stream 0 before its AR handshake
  logic burst_ahead;

  assign burst_ahead = (u_fill.select_valid && u_fill.select_stream == 3'd0)
                       || (u_fill.product_valid && u_fill.product_stream == 3'd0)
                       || (u_fill.ar_valid && u_fill.axi_arid == 4'd0);

  assign control_ok = (!(u_fill.outstanding[0] && row_one) || slot_filling)
                      && (!(burst_ahead && row_one) || slot_filling)
                      && (!(u_fill.half_wr.valid && u_fill.half_wr.bank == 5'd1) || slot_filling)
                      && (!(wr.valid && wr.bank == 5'd1) || slot_filling)
                      && (!u_bank.write_late || slot_filling)
                      && (!(u_bank.write_late && wr.bank != 5'd1))
                      && (!u_bank.row_done || slot_filling)
                      && u_frame_seq.slot[0][1].state != 2'd3
                      && (u_clock_ctrl.state == 2'd3 || fill_idle)
                      && (!config_load || u_clock_ctrl.state == 2'd1)
                      && (!frame_start || u_clock_ctrl.state == 2'd3)
                      && (u_clock_ctrl.state != 2'd3 || frame_start
                          || cfg.ring[0].width == cfg_at_frame_start.ring[0].width);

  // The burst of slot 1 from the take to its last beat
  assign fill_ok = (!u_fill.take_valid || u_fill.take_stream < 3'd6)
                   && (!u_fill.select_valid || u_fill.select_stream < 3'd6)
                   && (!u_fill.product_valid || u_fill.product_stream < 3'd6)
                   && (!u_fill.ar_valid || u_fill.axi_arid < 4'd6)
                   && (2'(u_fill.take_valid) + 2'(u_fill.select_valid) + 2'(u_fill.product_valid)
                    + 2'(u_fill.ar_valid) <= 2'd1)
                   && (!(u_fill.take_valid && u_fill.take_stream == 3'd0) || !u_fill.outstanding[0])
                   && (u_fill.outstanding[0] || u_fill.beat[0] == '0)
                   && (!(u_fill.select_valid && u_fill.select_stream == 3'd0)
                       || (!u_fill.outstanding[0] && !burst_open && u_fill.beat[0] == '0
                           && u_fill.row_low[0] == u_fill.select_row[1:0]))
                   && (!(u_fill.product_valid && u_fill.product_stream == 3'd0)
                       || (!u_fill.outstanding[0] && !burst_open && u_fill.beat[0] == '0))
                   && (!(u_fill.select_valid && u_fill.select_stream == 3'd0 && row_one)
                       || u_fill.select_width == cfg_at_frame_start.ring[0].width)
                   && (!(u_fill.product_valid && u_fill.product_stream == 3'd0 && row_one)
                       || u_fill.product_length == word_bound)
                   && (!(u_fill.ar_valid && u_fill.axi_arid == 4'd0)
                       || (!u_fill.outstanding[0] && !burst_open && u_fill.beat[0] == '0
                           && (!row_one || u_fill.axi_arlen == word_bound)))
                   && (!burst_open || (u_fill.outstanding[0] && burst_beats == {1'b0, u_fill.beat[0]}
                                       && burst_beats <= {1'b0, burst_length}))
                   && (!(burst_open && row_one) || burst_length == word_bound)
                   && (!(u_fill.outstanding[0] && row_one && !burst_open) || (u_fill.beat[0] == '0 && in_flight == '0))
                   && (!(burst_ahead && row_one) || in_flight == '0)
                   && (!(u_fill.outstanding[0] && row_one && burst_open)
                       || (in_flight == {1'b0, u_fill.beat[0]} && u_fill.beat[0] <= word_bound));

  // Writes in flight to bank 1 and the words already granted
  assign write_ok = (!slot_filling || ((watch >= next_word[7:0] && !next_word[8]) || written))
                    && (!slot_filling || next_word <= {1'b0, word_bound} + 9'd1)
                    && (!bank_write || (wr.addr == next_word[7:0] && !next_word[8]
                                        && wr.last == (wr.addr == word_bound)))
                    && (!fresh_beat || (u_fill.half_wr.addr == 8'(next_word + 9'(bank_write))
                                        && u_fill.half_wr.last == (u_fill.half_wr.addr == word_bound)))
                    && (!(u_fill.half_wr.valid && u_fill.half_wr.bank == 5'd1 && !capture_enable)
                        || (wr.valid && wr.bank == 5'd1 && wr.addr == u_fill.half_wr.addr
                            && wr.last == u_fill.half_wr.last))
                    && (!(slot_filling && !(u_fill.outstanding[0] && row_one))
                        || (u_fill.take_valid && u_fill.take_stream == 3'd0 && u_fill.take_row[1:0] == 2'd1
                            && in_flight == '0)
                        || (burst_ahead && row_one && in_flight == '0)
                        || in_flight == {1'b0, word_bound} + 9'd1)
                    && (!u_bank.row_done || next_word == {1'b0, word_bound} + 9'd1);

  // Reset episodes
  // The port's reset synchronizer on clk_half never releases before the core's, and the
  // fabric has no burst open while the core reset is on its way.
  logic reset_ok;

  assign reset_ok = (!u_fill.u_port_reset.stage_n[0] || u_clock_ctrl.u_reset_sync.stage_n[0])
                    && (!u_fill.u_port_reset.stage_n[1] || u_clock_ctrl.u_reset_sync.stage_n[1])
                    && (!(u_clock_ctrl.hold || rst) || !burst_open)
                    && (!(rst && u_fill.u_port_reset.stage_n[1]) || !u_fill.ar_valid);

  // The bad task checks the guarantee alone.
  assign assert_ok = !LAST_RULE || !reset_seen
                     || (reset_ok && (rst || u_clock_ctrl.hold || (control_ok && fill_ok && write_ok)));

  // Reach: a VALID slot with its last word watched
  assign cover_ok = reset_seen && !rst && u_frame_seq.slot[0][1].state == 2'd2 && watch == word_bound
                    && word_bound != '0 && written;

endmodule
