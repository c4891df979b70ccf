// Write-side lemma of mutant 104 on the clock control, fill unit, frame sequencer and bank 1:
// no fill write meets a read queued or arriving at bank 1
module mutant_104_write
  import fse_pkg::*;
(
  input  logic                      clk_core,
  input  logic                      rst_core_n,
  input  logic                      div_sync,
  input  logic                      disp_vsync,
  input  cfg_t                      cfg,
  input  logic                      done_toggle,
  input  logic                      stream_valid,
  input  logic [11:0]               walk_y,
  input  logic [11:0]               release_y,
  input  logic                      underflow_stall,
  input  logic                      walk_done,
  input  logic [NUM_BANKS-1:0][1:0] other_pending,
  input  logic [NUM_BANKS-1:0]      other_row_done,
  input  logic [NUM_BANKS-1:0]      other_row_done_half,
  input  bank_req_t [2:0][3:0]      req,
  input  logic                      axi_arready,
  input  logic                      axi_rvalid,
  input  logic [127:0]              axi_rdata,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast,
  input  logic [3:0]                axi_rid,
  output logic                      reset_seen,
  output logic                      bank_reset_seen,
  output logic                      checking,
  output logic                      assume_ok,
  output logic                      read_ok,
  output logic                      write_ok,
  output logic                      take_ok,
  output logic                      meet_ok,
  output logic                      queued_meet_ok,
  output logic                      slot_ok,
  output logic                      clock_ok,
  output logic                      reset_ok,
  output logic                      axi_ok,
  output logic                      since_ok,
  output logic                      queue_ok,
  output logic                      drain_ok,
  output logic [2:0]                reach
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
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .div_sync(div_sync),
    .scan_mode(1'b0),
    .disp_vsync(disp_vsync),
    .active_enable(cfg.enable),
    .done_toggle(done_toggle),
    .stream_valid(stream_valid),
    .fill_busy(fill_busy),
    .rows_filling(rows_filling),
    .clk(clk),
    .clk_half(clk_half),
    .clk_quarter(clk_quarter),
    .rst(rst),
    .locked(locked),
    .phase_mismatch(phase_mismatch),
    .config_load(config_load),
    .frame_start(frame_start),
    .frame_end(frame_end),
    .frame_overrun(frame_overrun),
    .frame_busy(frame_busy),
    .capture_enable(capture_enable),
    .quad_load_enable(quad_load_enable),
    .quad_early_enable(),
    .half_closed(half_closed)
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

  fse_fill u_fill (
    .clk_half(clk_half),
    .clk(clk),
    .clk_core(clk_core),
    .rst(rst),
    .rst_core_n(rst_core_n),
    .scan_mode(1'b0),
    .capture_enable(capture_enable),
    .half_closed(half_closed),
    .cfg(cfg),
    .fetch_valid(fetch_valid),
    .fetch_row(fetch_row),
    .fetch_margin(fetch_margin),
    .take_valid(take_valid),
    .take_stream(take_stream),
    .take_row(take_row),
    .fill_busy(fill_busy),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arid(axi_arid),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rid(axi_rid),
    .wr(wr),
    .axi_error(axi_error)
  );

  fse_bank #(
    .NUM_LANES(3),
    .BANK_ID(1)
  ) u_bank (
    .clk(clk),
    .rst(rst),
    .req(req),
    .wr(wr),
    .urgent(urgent[0]),
    .ret(bank_ret),
    .pending(bank_pending),
    .row_done(bank_row_done),
    .row_done_half(bank_row_done_half)
  );

  // First reset
  logic seen = 1'b0;

  always_ff @(posedge clk_core)
    if (rst)
      seen <= 1'b1;

  assign reset_seen = seen;

  // The same at an edge of the gated clk, which the bank sees
  logic bank_seen = 1'b0;

  always_ff @(posedge clk)
    if (rst)
      bank_seen <= 1'b1;

  assign bank_reset_seen = bank_seen;

  assign checking = reset_seen && !rst;

  // Divider phase as the assumption in the clock module counts it
  logic [1:0] div_count;
  logic       div_seen = 1'b0;

  always_ff @(posedge clk_core) begin
    div_count <= div_sync ? 2'd0 : div_count + 2'd1;
    if (div_sync)
      div_seen <= 1'b1;
  end

  // Clk edges since the last frame_start or core reset
  logic [4:0] since;

  always_ff @(posedge clk)
    if (rst || frame_start)
      since <= '0;
    else if (since != 5'd31)
      since <= since + 5'd1;

  // Read bursts of ID 0 that the fabric has accepted and not yet finished
  // The fabric is reset with rst_core_n (interface specification, Resets).
  logic [1:0] open_bursts;

  always_ff @(posedge clk_half or negedge rst_core_n)
    if (!rst_core_n)
      open_bursts <= '0;
    else if (axi_arvalid && axi_arready && axi_arid == 4'd0)
      open_bursts <= (open_bursts == 2'd3) ? open_bursts : open_bursts + 2'd1;
    else if (axi_rvalid && axi_rready && axi_rid == 4'd0 && axi_rlast && open_bursts != '0)
      open_bursts <= open_bursts - 2'd1;

  // Assumptions
  logic stopped;
  logic sequencer_quiet;
  logic read_arrives;

  assign stopped = u_clock_ctrl.state != 2'd3 || u_clock_ctrl.stop_ready;
  assign sequencer_quiet = !u_frame_seq.running && u_frame_seq.fetch_valid == '0;

  always_comb begin
    read_arrives = 1'b0;
    for (int lane = 0; lane < 3; lane++)
      for (int target = 0; target < 2; target++)
        read_arrives |= req[lane][target].valid && req[lane][target].bank == 5'd1;
  end

  // Outside a running frame, or once it may stop, the sequencer is quiet (control lemma). The
  // fabric sends R data of an ID only after the AR handshake of its burst (AXI4 protocol, the
  // interface specification's AXI4 read port).
  assign assume_ok = (!reset_seen || rst || !stopped || sequencer_quiet)
                     && !(axi_rvalid && axi_rid == 4'd0 && open_bursts == '0);

  // A read reaches bank 1 only while its slot is valid (read lemma R1).
  assign read_ok = !bank_reset_seen || rst || !read_arrives || u_frame_seq.slot[0][1].state == 2'd2;

  // Guarantees
  logic slot_filling;
  logic slot_valid;
  logic bank_write;

  assign slot_filling = u_frame_seq.slot[0][1].state == 2'd1;
  assign slot_valid = u_frame_seq.slot[0][1].state == 2'd2;
  assign bank_write = wr.valid && wr.bank == 5'd1;

  assign write_ok = !(bank_write && slot_valid);
  assign take_ok = !(capture_enable && take_valid && u_frame_seq.slot[take_stream][take_row[1:0]].state != 2'd0);
  assign meet_ok = !(bank_write && bank_pending[0]);

  // The same for queued reads alone, also in cycles with rst high. There the request bus is free,
  // and the bank's grant looks only at its queue.
  assign queued_meet_ok = !(bank_write && u_bank.queue_valid != '0);

  // Slot 1 of stream 0 against the write path
  logic half_idle;
  logic fill_idle;

  assign half_idle = !u_fill.take_valid && !u_fill.select_valid && !u_fill.product_valid && !u_fill.ar_valid
                     && u_fill.request_valid == '0 && u_fill.outstanding == '0 && !u_fill.half_wr.valid;
  assign fill_idle = half_idle && !wr.valid && !u_bank.write_late && u_frame_seq.fetch_valid == '0;

  // Burst of stream 0 before its AR handshake
  logic burst_ahead;

  assign burst_ahead = (u_fill.select_valid && u_fill.select_stream == 3'd0)
                       || (u_fill.product_valid && u_fill.product_stream == 3'd0)
                       || (u_fill.ar_valid && u_fill.axi_arid == 4'd0);

  assign slot_ok = (!(u_fill.outstanding[0] && u_fill.row_low[0] == 2'd1) || slot_filling)
                   && (!(burst_ahead && u_fill.row_low[0] == 2'd1) || slot_filling)
                   && (!(u_fill.half_wr.valid && u_fill.half_wr.bank == 5'd1) || slot_filling)
                   && (!bank_write || slot_filling)
                   && (!u_bank.write_late || slot_filling)
                   && !(u_bank.write_late && wr.bank != 5'd1)
                   && (!u_bank.row_done || slot_filling)
                   && u_frame_seq.slot[0][1].state != 2'd3
                   && (u_clock_ctrl.state == 2'd3 || fill_idle)
                   && (!frame_start || fill_idle);

  // Clocks
  // In a frame the half gate passes every second clk edge, and capture_enable marks the cycle
  // after each of them. Outside a frame a half edge that the closed gate held back has no capture.
  assign clock_ok = div_seen
                    && (!capture_enable || !u_clock_ctrl.phase[0])
                    && (u_clock_ctrl.state != 2'd3 || capture_enable == !u_clock_ctrl.phase[0])
                    && (u_clock_ctrl.state[1] == 1'b0 || (u_clock_ctrl.gate_core_en
                                                          && u_clock_ctrl.gate_half_en == u_clock_ctrl.phase[0]))
                    && (clk_core || (u_clock_ctrl.u_gate_core.u_icg.enable_latch == u_clock_ctrl.gate_core_en
                                     && u_clock_ctrl.u_gate_half.u_icg.enable_latch == u_clock_ctrl.gate_half_en));

  // Reset synchronizers and open bursts
  // The fill port's synchronizer runs on clk_half, so it releases no earlier than the core's.
  // Its first release edge clears the fill, because the core reset is already set by then.
  logic [1:0] core_stage;
  logic [1:0] port_stage;

  assign core_stage = u_clock_ctrl.u_reset_sync.stage_n;
  assign port_stage = u_fill.u_port_reset.stage_n;

  assign reset_ok = core_stage != 2'b10 && port_stage != 2'b10
                    && (port_stage & ~core_stage) == '0
                    && (port_stage == 2'b11 || open_bursts == '0)
                    && open_bursts <= 2'd1
                    && (open_bursts == '0 || u_fill.outstanding[0])
                    && (!div_seen || u_clock_ctrl.phase == div_count)
                    && (!(rst && port_stage == 2'b11) || (half_idle && open_bursts == '0));

  // Bursts of stream 0
  // A stream is outstanding from its AR handshake to its last beat, and the handshake marks the
  // stream of its ID.
  assign axi_ok = (!u_fill.take_valid || u_fill.take_stream < 3'd6)
                  && (!u_fill.select_valid || u_fill.select_stream < 3'd6)
                  && (!u_fill.product_valid || u_fill.product_stream < 3'd6)
                  && (!u_fill.ar_valid || u_fill.axi_arid < 4'd6)
                  && (!(u_fill.take_valid && u_fill.take_stream == 3'd0) || (!u_fill.outstanding[0] && open_bursts == '0))
                  && (!burst_ahead || (!u_fill.outstanding[0] && open_bursts == '0));

  // Earliest cycle of each step of a fill after frame_start
  // A register on clk_half first holds a new frame's value in a cycle with capture_enable,
  // so "first at n" reads: since > n, or since == n and capture_enable.
  function automatic logic first_at(input logic [4:0] count, input logic enable, input int n);
    return count > 5'(n) || (count == 5'(n) && enable);
  endfunction

  assign since_ok = (since > 5'd4 || (u_frame_seq.stage_valid >> since) == '0)
                    && (u_frame_seq.fetch_valid == '0 || since >= 5'd6)
                    && (u_fill.request_valid == '0 || first_at(since, capture_enable, 7))
                    && (!u_fill.take_valid || first_at(since, capture_enable, 9))
                    && (!u_fill.select_valid || first_at(since, capture_enable, 11))
                    && (!u_fill.product_valid || first_at(since, capture_enable, 13))
                    && (!u_fill.ar_valid || first_at(since, capture_enable, 15))
                    && (open_bursts == '0 || first_at(since, capture_enable, 17))
                    && (!(u_fill.half_wr.valid && u_fill.half_wr.bank == 5'd1) || first_at(since, capture_enable, 19))
                    && (!bank_write || since >= 5'd20)
                    && (!u_bank.write_late || since >= 5'd21)
                    && (!u_bank.row_done || since >= 5'd21)
                    && (!slot_valid || since >= 5'd22);

  // Bank 1 queue
  // A lane's second entry needs its first, every queued read has a rank of at most 6, and an
  // oldest flag sits only on a head of rank 0. A head of rank 0 without the flag (a lag) is
  // left only by a grant whose second entry had rank 0, so there is at most one.
  logic [2:0] lag;
  logic [3:0] queued;
  logic [2:0] top_rank;

  always_comb begin
    queued = '0;
    top_rank = '0;
    for (int lane = 0; lane < 3; lane++) begin
      lag[lane] = u_bank.queue_valid[lane][0] && u_bank.queue_rank[lane][0] == '0 && !u_bank.oldest[lane];
      for (int entry = 0; entry < 2; entry++) begin
        if (u_bank.queue_valid[lane][entry]) begin
          queued = queued + 4'd1;
          if (u_bank.queue_rank[lane][entry] > top_rank)
            top_rank = u_bank.queue_rank[lane][entry];
        end
      end
    end
  end

  always_comb begin
    queue_ok = top_rank <= 3'd6 && (lag & (lag - 3'd1)) == '0;
    for (int lane = 0; lane < 3; lane++)
      queue_ok &= (!u_bank.queue_valid[lane][1] || u_bank.queue_valid[lane][0])
                  && (!u_bank.oldest[lane] || (u_bank.queue_valid[lane][0] && u_bank.queue_rank[lane][0] == '0));
  end

  // Drain after frame_start
  // With no arrival and no write, every cycle with a queued read lowers 2 * queued + lags +
  // top_rank, which starts at 19 or less. Reads queued later arrived while the slot was valid,
  // and a read queued or arriving keeps it valid (no release while pending, no take unless free).
  logic [5:0] drain;

  assign drain = 6'({queued, 1'b0}) + 6'(lag != '0) + 6'(top_rank);

  assign drain_ok = (since > 5'd19 || 6'(since) + drain <= 6'd19)
                    && (since < 5'd19 || queued == '0 || slot_valid);

  // Reach: a write to bank 1, reads queued at a frame start, a read queued while the slot is valid
  assign reach = {checking && since >= 5'd22 && queued != '0 && slot_valid,
                  checking && frame_start && queued != '0,
                  checking && bank_write};

endmodule
