// Starthroat-FSE foveated scanout engine, top level
module fse_top
  import fse_pkg::*;
#(
  parameter int NUM_LANES = 3
) (
  input  logic                 clk_core,
  input  logic                 clk_apb,
  input  logic                 rst_core_n,
  input  logic                 rst_apb_n,
  input  logic                 div_sync,
  input  logic                 scan_mode,
  // Scan data and enable reach the flops only when the chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]          scan_out,

  input  logic                 apb_psel,
  input  logic                 apb_penable,
  input  logic                 apb_pwrite,
  input  logic [11:0]          apb_paddr,
  input  logic [31:0]          apb_pwdata,
  input  logic [3:0]           apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]           apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]          apb_prdata,
  output logic                 apb_pready,
  output logic                 apb_pslverr,
  output logic                 irq,

  output logic                 axi_arvalid,
  input  logic                 axi_arready,
  output logic [39:0]          axi_araddr,
  output logic [7:0]           axi_arlen,
  output logic [2:0]           axi_arsize,
  output logic [1:0]           axi_arburst,
  output logic [3:0]           axi_arid,
  output logic [3:0]           axi_arcache,
  output logic [2:0]           axi_arprot,
  input  logic                 axi_rvalid,
  output logic                 axi_rready,
  input  logic [127:0]         axi_rdata,
  input  logic [1:0]           axi_rresp,
  input  logic                 axi_rlast,
  input  logic [3:0]           axi_rid,

  output logic                 pix_valid,
  input  logic                 pix_ready,
  output logic [QUAD_BITS-1:0] pix_data,
  output logic                 pix_sof,
  output logic                 pix_eol,

  input  logic                 disp_vsync
);

  // Clocks, resets and frame control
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

  // Configuration and status
  logic        rst_apb;
  cfg_t        shadow;
  cfg_t        cfg;
  logic        commit;
  logic        commit_pending;
  logic        commit_queued;
  logic        status_update;
  logic [5:0]  status_events;
  logic [15:0] status_frame_count;
  logic [15:0] status_underflow_count;
  logic        status_core_reset;
  logic        status_locked;
  logic        status_active_enable;
  logic        status_frame_busy;

  // Rows and fill
  logic [11:0]                        walk_y;
  logic [11:0]                        release_y;
  logic                               underflow_stall;
  logic                               walk_done;
  logic [11:0]                        ready_y;
  logic [NUM_RINGS-1:0]               ready_cur;
  logic [NUM_RINGS-1:0]               ready_next;
  logic [NUM_STREAMS-1:0]             urgent;
  logic [NUM_STREAMS-1:0]             fetch_valid;
  logic [NUM_STREAMS-1:0][9:0]        fetch_row;
  logic [NUM_STREAMS-1:0][5:0]        fetch_margin;
  logic                               take_valid;
  logic [2:0]                         take_stream;
  logic [9:0]                         take_row;
  logic                               fill_busy;
  logic                               rows_filling;
  logic [15:0]                        underflow_count;
  logic                               axi_error;
  fill_wr_t                           wr;

  // Requests, returns and pixels
  bank_req_t [NUM_LANES-1:0][3:0]     req;
  logic [NUM_LANES-1:0]               desc_valid;
  pixel_desc_t [NUM_LANES-1:0]        desc;
  logic [NUM_LANES-1:0]               desc_ready;
  logic [NUM_LANES-1:0][23:0]         slot_clear;
  logic [NUM_LANES-1:0]               consume;
  logic [NUM_LANES-1:0][23:0]         consume_slots;
  bank_ret_t [NUM_BANKS-1:0]          ret;
  logic [NUM_BANKS-1:0][1:0]          pending;
  logic [NUM_BANKS-1:0]               row_done;
  logic [NUM_BANKS-1:0]               row_done_half;
  logic [NUM_LANES-1:0]               quad_valid;
  logic [NUM_LANES-1:0][QUAD_BITS-1:0] quad_data;
  logic [NUM_LANES-1:0]               quad_ready;
  logic                               done_toggle;
  logic                               stream_valid;

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

  fse_clock_ctrl u_clock_ctrl (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .div_sync(div_sync),
    .scan_mode(scan_mode),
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
    .quad_load_enable(quad_load_enable)
  );

  fse_apb_regs u_apb_regs (
    .clk(clk_apb),
    .rst_n(rst_apb_n),
    .scan_mode(scan_mode),
    .rst(rst_apb),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .pstrb(apb_pstrb),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .irq(irq),
    .shadow(shadow),
    .commit(commit),
    .commit_pending(commit_pending),
    .commit_queued(commit_queued),
    .status_update(status_update),
    .status_events(status_events),
    .status_frame_count(status_frame_count),
    .status_underflow_count(status_underflow_count),
    .status_core_reset(status_core_reset),
    .status_locked(status_locked),
    .status_active_enable(status_active_enable),
    .status_frame_busy(status_frame_busy)
  );

  fse_cfg_cdc u_cfg_cdc (
    .clk_apb(clk_apb),
    .rst_apb(rst_apb),
    .shadow(shadow),
    .commit(commit),
    .commit_pending(commit_pending),
    .commit_queued(commit_queued),
    .status_update(status_update),
    .status_events(status_events),
    .status_frame_count(status_frame_count),
    .status_underflow_count(status_underflow_count),
    .status_core_reset(status_core_reset),
    .status_locked(status_locked),
    .status_active_enable(status_active_enable),
    .status_frame_busy(status_frame_busy),
    .clk_core(clk_core),
    .rst_core(rst),
    .config_load(config_load),
    .frame_end(frame_end),
    .frame_overrun(frame_overrun),
    .phase_mismatch(phase_mismatch),
    .axi_error(axi_error),
    .underflow_count(underflow_count),
    .locked(locked),
    .frame_busy(frame_busy),
    .active(cfg)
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
    .rst(rst),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
    .capture_enable(capture_enable),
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

  fse_level_sel #(
    .NUM_LANES(NUM_LANES)
  ) u_level_sel (
    .clk(clk),
    .rst(rst),
    .cfg(cfg),
    .frame_start(frame_start),
    .ready_y(ready_y),
    .ready_cur(ready_cur),
    .ready_next(ready_next),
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

  // Bank slices
  // Stream 2k feeds base banks 6k..6k+3 and stream 2k+1 coarse banks 6k+4 and 6k+5.
  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_bank
    fse_bank #(
      .NUM_LANES(NUM_LANES),
      .BANK_ID(i)
    ) u_bank (
      .clk(clk),
      .rst(rst),
      .req(req),
      .wr(wr),
      .urgent(urgent[2 * (i / 6) + ((i % 6) >= 4 ? 1 : 0)]),
      .ret(ret[i]),
      .pending(pending[i]),
      .row_done(row_done[i]),
      .row_done_half(row_done_half[i])
    );
  end

  // Filter lanes
  // Every lane sees every bank's read register, which is the return crossbar.
  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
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

  fse_packer #(
    .NUM_LANES(NUM_LANES)
  ) u_packer (
    .clk(clk),
    .clk_quarter(clk_quarter),
    .rst(rst),
    .rst_core_n(rst_core_n),
    .scan_mode(scan_mode),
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

  // Return checks
  // A request that meets no other read of its bank, no queued read and no fill write in the
  // eight cycles before must be back in its lane's slot register within five core cycles, that
  // is, the bank's read register holds it at most four cycles after the request.
  // Banks 6k+p and 6k+p+2 share a lane's return port, so they must never return to one lane in
  // one cycle, or one word would be dropped.
  function automatic logic [3:0] bank_requests(input bank_req_t [NUM_TARGETS-1:0] bus, input logic [4:0] bank);
    logic [3:0] count;
    count = '0;
    for (int t = 0; t < NUM_TARGETS; t++)
      if (bus[t].valid && bus[t].bank == bank)
        count = count + 4'd1;
    return count;
  endfunction

  function automatic logic single_request(input bank_req_t [NUM_LANES-1:0][NUM_TARGETS-1:0] bus, input int lane,
                                          input logic [4:0] bank);
    logic [3:0] total;
    total = '0;
    for (int l = 0; l < NUM_LANES; l++)
      total = total + bank_requests(bus[l], bank);
    return (total == 4'd1) && (bank_requests(bus[lane], bank) == 4'd1);
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic write_to(input fill_wr_t write, input logic [4:0] bank);
    return write.valid && (write.bank == bank);
  endfunction

  function automatic logic return_to(input bank_ret_t word, input logic [1:0] lane);
    return word.valid && (word.lane == lane);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Checked four cycles after the request, looking back over the return window. The checks take
  // $past of the ports themselves and run on the ungated core clock, which the simulator samples
  // reliably. They stay off until the core reset is a known 0, so that a four-state run does not
  // check the unknown state before the first reset.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_return_check
    for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane_check
      /* verilator lint_off TICKCOUNT */
      return_in_time: assert property (@(posedge clk_core) disable iff (rst !== 1'b0)
          single_request($past(req, 4), l, 5'(b)) && $past(pending[b], 5) == 2'b00
          && !write_to($past(wr, 4), 5'(b)) && !write_to($past(wr, 5), 5'(b)) && !write_to($past(wr, 6), 5'(b))
          && !write_to($past(wr, 7), 5'(b)) && !write_to($past(wr, 8), 5'(b)) && !write_to($past(wr, 9), 5'(b))
          && !write_to($past(wr, 10), 5'(b)) && !write_to($past(wr, 11), 5'(b)) && !write_to($past(wr, 12), 5'(b))
          |-> return_to(ret[b], 2'(l)) || return_to($past(ret[b], 1), 2'(l)) || return_to($past(ret[b], 2), 2'(l))
              || return_to($past(ret[b], 3), 2'(l)))
        else $error("request of lane %0d to bank %0d not returned within five core cycles", l, b);
      /* verilator lint_on TICKCOUNT */

      if ((b % 6) < 2) begin : g_shared_port
        no_port_collision: assert property (@(posedge clk_core) disable iff (rst !== 1'b0)
            !(return_to(ret[b], 2'(l)) && return_to(ret[b + 2], 2'(l))))
          else $error("banks %0d and %0d returned to lane %0d in one cycle", b, b + 2, l);
      end
    end
  end

endmodule
