// Row fetch over the AXI4 read port, on clk_half.
// The scheduler picks one stream per decision, the one that has waited W decisions first and
// otherwise the smallest margin, and issues one INCR burst for its row with at most one burst
// outstanding per stream. Every R beat becomes a bank write, which one core register captures
// in the core cycle after the clk_half edge that launched it.
module fse_fill
  import fse_pkg::*;
(
  input  logic                        clk_half,
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        rst_core_n,
  input  logic                        scan_mode,
  input  logic                        capture_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                        cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [NUM_STREAMS-1:0]      fetch_valid,
  input  logic [NUM_STREAMS-1:0][9:0] fetch_row,
  input  logic [NUM_STREAMS-1:0][5:0] fetch_margin,
  output logic                        take_valid,
  output logic [2:0]                  take_stream,
  output logic [9:0]                  take_row,
  output logic                        fill_busy,

  output logic                        axi_arvalid,
  input  logic                        axi_arready,
  output logic [39:0]                 axi_araddr,
  output logic [7:0]                  axi_arlen,
  output logic [2:0]                  axi_arsize,
  output logic [1:0]                  axi_arburst,
  output logic [3:0]                  axi_arid,
  output logic [3:0]                  axi_arcache,
  output logic [2:0]                  axi_arprot,
  input  logic                        axi_rvalid,
  output logic                        axi_rready,
  input  logic [127:0]                axi_rdata,
  input  logic [1:0]                  axi_rresp,
  input  logic                        axi_rlast,
  input  logic [3:0]                  axi_rid,

  output fill_wr_t                    wr,
  output logic                        axi_error
);

  logic [NUM_STREAMS-1:0]      request_valid;
  logic [NUM_STREAMS-1:0][9:0] request_row;
  logic [NUM_STREAMS-1:0][5:0] request_margin;
  logic [NUM_STREAMS-1:0]      outstanding;
  logic [NUM_STREAMS-1:0][2:0] waited;
  logic [NUM_STREAMS-1:0][1:0] row_low;
  logic [NUM_STREAMS-1:0][7:0] beat;

  logic [NUM_STREAMS-1:0]      candidate;
  logic [NUM_STREAMS-1:0]      starving;
  logic                        decide;
  logic [NUM_STREAMS-1:0]      winner;
  logic [2:0]                  choice;
  logic [9:0]                  chosen_row;

  logic                        select_valid;
  logic [2:0]                  select_stream;
  logic [9:0]                  select_row;
  logic [7:0]                  select_pitch;
  logic [10:0]                 select_width;
  logic [27:0]                 select_base;
  logic                        product_valid;
  logic [2:0]                  product_stream;
  logic [13:0]                 product_low;
  logic [13:0]                 product_high;
  logic [27:0]                 product_base;
  logic [7:0]                  product_length;

  logic                        port_enable;
  logic                        ar_valid;
  logic                        rready;
  logic                        accept;
  logic                        known_id;
  logic [2:0]                  stream;
  logic [1:0]                  stream_row_low;
  logic [7:0]                  stream_beat;
  fill_wr_t                    half_wr;
  logic                        half_error;

  // Fetch requests from the core, sampled on clk_half
  always_ff @(posedge clk_half) begin
    if (rst) begin
      request_valid <= '0;
      request_row <= '0;
      request_margin <= '0;
    end else begin
      request_valid <= fetch_valid;
      request_row <= fetch_row;
      request_margin <= fetch_margin;
    end
  end

  // Scheduler
  // One burst moves through the decision, selection, address and AR stages at a time, which is
  // far more than the row rate needs.
  assign candidate = request_valid & ~outstanding;
  assign decide = (candidate != '0) && !take_valid && !select_valid && !product_valid && !ar_valid;

  // Every pair of streams is compared at once: a starving stream beats one that is not, then
  // the smaller margin wins, then the lower stream number.
  always_comb begin
    for (int s = 0; s < NUM_STREAMS; s++)
      starving[s] = candidate[s] && (waited[s] >= 3'(FILL_WINDOW));
    for (int a = 0; a < NUM_STREAMS; a++) begin
      winner[a] = candidate[a];
      for (int b = 0; b < NUM_STREAMS; b++) begin
        if (b != a) begin
          logic [6:0] key_a;
          logic [6:0] key_b;
          logic       beats;
          key_a = {!starving[a], request_margin[a]};
          key_b = {!starving[b], request_margin[b]};
          beats = (key_a < key_b) || (key_a == key_b && a < b);
          if (candidate[b] && !beats)
            winner[a] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    choice = '0;
    chosen_row = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      choice = choice | (3'(s) & {3{winner[s]}});
      chosen_row = chosen_row | (request_row[s] & {10{winner[s]}});
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst) begin
      take_valid <= 1'b0;
      take_stream <= '0;
      take_row <= '0;
      waited <= '0;
    end else begin
      take_valid <= decide;
      if (decide) begin
        take_stream <= choice;
        take_row <= chosen_row;
        for (int s = 0; s < NUM_STREAMS; s++) begin
          if (!candidate[s] || winner[s])
            waited[s] <= '0;
          else if (waited[s] < 3'(FILL_WINDOW))
            waited[s] <= waited[s] + 3'd1;
        end
      end
    end
  end

  // Stream parameters
  // The active set is launched on the core clock, so it is only selected here and registered on
  // clk_half before any arithmetic, which keeps the core-to-half path short.
  always_ff @(posedge clk_half) begin
    if (rst) begin
      select_valid <= 1'b0;
      select_stream <= '0;
      select_row <= '0;
      select_pitch <= '0;
      select_width <= '0;
      select_base <= '0;
    end else begin
      select_valid <= take_valid;
      if (take_valid) begin
        select_stream <= take_stream;
        select_row <= take_row;
        for (int k = 0; k < NUM_RINGS; k++) begin
          if (take_stream[2:1] == 2'(k)) begin
            if (take_stream[0]) begin
              select_pitch <= cfg.ring[k].coarse_pitch;
              select_width <= cfg.ring[k].width;
              select_base <= cfg.ring[k].coarse_addr;
            end else begin
              select_pitch <= cfg.ring[k].base_pitch;
              select_width <= cfg.ring[k].width;
              select_base <= cfg.ring[k].base_addr;
            end
          end
        end
      end
    end
  end

  // Address: base + row * pitch pages, the product split in two halves of the pitch
  always_ff @(posedge clk_half) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_stream <= '0;
      product_low <= '0;
      product_high <= '0;
      product_base <= '0;
      product_length <= '0;
    end else begin
      product_valid <= select_valid;
      if (select_valid) begin
        logic [10:0] width;
        width = select_stream[0] ? (select_width + 11'd1) >> 1 : select_width;
        product_stream <= select_stream;
        product_base <= select_base;
        product_low <= select_row * select_pitch[3:0];
        product_high <= select_row * select_pitch[7:4];
        product_length <= 8'((width - 11'd1) >> 2);
      end
    end
  end

  // Read address channel
  always_ff @(posedge clk_half) begin
    if (rst) begin
      ar_valid <= 1'b0;
      axi_araddr <= '0;
      axi_arlen <= '0;
      axi_arid <= '0;
    end else begin
      if (product_valid) begin
        ar_valid <= 1'b1;
        axi_araddr <= {product_base + 28'(product_low) + 28'({product_high, 4'b0}), 12'b0};
        axi_arlen <= product_length;
        axi_arid <= 4'(product_stream);
      end else if (axi_arready) begin
        ar_valid <= 1'b0;
      end
    end
  end

  // Port reset
  // The asserted reset forces both port controls low before any clock edge. The synchronizer
  // runs on clk_half, so its release is timed like every other AXI output.
  fse_reset_sync u_port_reset (
    .clk(clk_half),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(port_enable)
  );

  assign axi_arvalid = ar_valid && port_enable;
  assign axi_rready = rready && port_enable;
  assign axi_arsize = 3'd4;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;

  // Read data channel
  assign accept = axi_rvalid && axi_rready;
  assign stream = axi_rid[2:0];

  always_comb begin
    known_id = 1'b0;
    stream_row_low = '0;
    stream_beat = '0;
    for (int s = 0; s < NUM_STREAMS; s++) begin
      if (axi_rid == 4'(s)) begin
        known_id = outstanding[s];
        stream_row_low = row_low[s];
        stream_beat = beat[s];
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (rst) begin
      rready <= 1'b0;
      outstanding <= '0;
      row_low <= '0;
      beat <= '0;
      half_wr <= '0;
      half_error <= 1'b0;
    end else begin
      rready <= 1'b1;
      half_wr.valid <= accept && known_id;
      half_error <= accept && (!known_id || axi_rresp != 2'b00);
      if (take_valid) begin
        outstanding[take_stream] <= 1'b1;
        row_low[take_stream] <= take_row[1:0];
      end
      if (accept && known_id) begin
        half_wr.data <= axi_rdata;
        half_wr.last <= axi_rlast;
        if (stream[0]) begin
          half_wr.bank <= 5'(6 * stream[2:1] + 4) + 5'(stream_row_low[0]);
          half_wr.addr <= {stream_row_low[1], stream_beat[6:0]};
        end else begin
          half_wr.bank <= 5'(6 * stream[2:1]) + 5'(stream_row_low);
          half_wr.addr <= stream_beat;
        end
        for (int s = 0; s < NUM_STREAMS; s++) begin
          if (stream == 3'(s)) begin
            if (axi_rlast) begin
              outstanding[s] <= 1'b0;
              beat[s] <= '0;
            end else begin
              beat[s] <= stream_beat + 8'd1;
            end
          end
        end
      end
    end
  end

  assign fill_busy = (outstanding != '0) || (request_valid != '0) || take_valid || select_valid || product_valid || ar_valid
                     || half_wr.valid || half_error;

  // Core capture
  // Enabled in the core cycle right after each clk_half edge, so the crossing is a single
  // core-cycle path and the write reaches the banks as a one-cycle pulse.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr <= '0;
      axi_error <= 1'b0;
    end else begin
      wr.valid <= capture_enable && half_wr.valid;
      axi_error <= capture_enable && half_error;
      if (capture_enable) begin
        wr.bank <= half_wr.bank;
        wr.addr <= half_wr.addr;
        wr.last <= half_wr.last;
        wr.data <= half_wr.data;
      end
    end
  end

  // Checks
  write_every_second_cycle: assert property (@(posedge clk) disable iff (rst) wr.valid |=> !wr.valid)
    else $error("fill capture fired in two consecutive core cycles");

  ports_low_in_reset: assert property (@(posedge clk) !port_enable |-> !axi_arvalid && !axi_rready)
    else $error("AXI port control active while the core reset is asserted");

endmodule
