// Output packer: collects quads from the lanes in run order and streams them on clk_quarter.
// The core side pops lane (run mod NUM_LANES) for four quads per run and loads the quad register
// on the core edge just before a clk_quarter edge. The quarter side writes each quad into one of
// two 64 x 256 macros and streams a macro once it holds 64 quads or the frame's last quad.
module fse_packer
  import fse_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                                  clk,
  input  logic                                  clk_quarter,
  input  logic                                  rst,
  input  logic                                  rst_core_n,
  input  logic                                  scan_mode,
  input  logic                                  quad_load_enable,
  input  logic                                  frame_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  cfg_t                                  cfg,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [NUM_LANES-1:0]                  quad_valid,
  input  logic [NUM_LANES-1:0][QUAD_BITS-1:0]   quad_data,
  output logic [NUM_LANES-1:0]                  quad_ready,

  output logic                                  pix_valid,
  input  logic                                  pix_ready,
  output logic [QUAD_BITS-1:0]                  pix_data,
  output logic                                  pix_sof,
  output logic                                  pix_eol,

  output logic                                  done_toggle,
  output logic                                  stream_valid
);

  localparam int LANE_BITS = (NUM_LANES > 2) ? 2 : 1;

  typedef struct packed {
    logic                 last;
    logic                 eol;
    logic                 sof;
    logic [QUAD_BITS-1:0] data;
  } quad_t;

  localparam int ENTRY_BITS = $bits(quad_t);

  // Core side
  logic                 active;
  logic [LANE_BITS-1:0] run_lane;
  logic [1:0]           run_quad;
  logic [9:0]           quad_x;
  logic [11:0]          row;
  logic [9:0]           last_x;
  logic [11:0]          last_row;
  logic                 pop;
  logic                 lane_valid;
  logic [QUAD_BITS-1:0] lane_data;
  logic                 quad_reg_valid;
  quad_t                quad_reg;

  // Quarter side
  logic                 port_enable;
  logic                 room;
  logic [1:0]           full;
  logic [1:0][6:0]      count;
  logic                 write_buffer;
  logic [5:0]           write_address;
  logic                 read_buffer;
  logic [5:0]           read_address;
  logic                 issue;
  logic                 read_pending;
  logic                 read_pending_buffer;
  logic                 accept;
  logic                 out_free;
  logic                 out_valid_next;
  logic                 skid_valid_next;
  logic                 out_valid;
  quad_t                out_entry;
  logic                 skid_valid;
  quad_t                skid_entry;
  quad_t                read_entry;
  logic [1:0]           macro_ce;
  logic [1:0]           macro_we;
  logic [1:0][5:0]      macro_addr;
  logic [1:0][255:0]    macro_rdata;
  logic [255:0]         macro_wdata;

  // Run order
  always_comb begin
    lane_valid = 1'b0;
    lane_data = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      if (run_lane == LANE_BITS'(l)) begin
        lane_valid = quad_valid[l];
        lane_data = quad_data[l];
      end
    end
  end

  assign pop = quad_load_enable && active && room && lane_valid;

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++)
      quad_ready[l] = quad_load_enable && active && room && (run_lane == LANE_BITS'(l));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      run_lane <= '0;
      run_quad <= '0;
      quad_x <= '0;
      row <= '0;
      last_x <= '0;
      last_row <= '0;
    end else if (frame_start) begin
      active <= 1'b1;
      run_lane <= '0;
      run_quad <= '0;
      quad_x <= '0;
      row <= '0;
      last_x <= cfg.frame_width[11:2] - 10'd1;
      last_row <= cfg.frame_height - 12'd1;
    end else if (pop) begin
      run_quad <= run_quad + 2'd1;
      if (run_quad == 2'd3)
        run_lane <= (run_lane == LANE_BITS'(NUM_LANES - 1)) ? '0 : run_lane + 1'b1;
      if (quad_x == last_x) begin
        quad_x <= '0;
        row <= row + 12'd1;
        if (row == last_row)
          active <= 1'b0;
      end else begin
        quad_x <= quad_x + 10'd1;
      end
    end
  end

  // Quad register
  // Loaded only when the quarter side will take it at the next clk_quarter edge, then held for
  // the four core cycles of that edge's period.
  always_ff @(posedge clk) begin
    if (rst) begin
      quad_reg_valid <= 1'b0;
      quad_reg <= '0;
    end else if (quad_load_enable) begin
      quad_reg_valid <= pop;
      if (pop) begin
        quad_reg.data <= lane_data;
        quad_reg.sof <= (quad_x == '0) && (row == '0);
        quad_reg.eol <= (quad_x == last_x);
        quad_reg.last <= (quad_x == last_x) && (row == last_row);
      end
    end
  end

  // Ping-pong buffers, write side
  assign room = !full[write_buffer];

  // Read side: a read is issued only when the output and skid registers can hold its word even
  // if pix_ready stays low, because the macro's data is valid for one quarter cycle only.
  assign accept = out_valid && pix_ready;
  assign out_free = !out_valid || accept;
  assign out_valid_next = out_free ? (skid_valid || read_pending) : 1'b1;
  assign skid_valid_next = out_free ? (skid_valid && read_pending) : (skid_valid || read_pending);
  assign issue = full[read_buffer] && !(out_valid_next && skid_valid_next);

  always_ff @(posedge clk_quarter) begin
    if (rst) begin
      full <= '0;
      count <= '0;
      write_buffer <= 1'b0;
      write_address <= '0;
      read_buffer <= 1'b0;
      read_address <= '0;
      read_pending <= 1'b0;
      read_pending_buffer <= 1'b0;
    end else begin
      if (quad_reg_valid) begin
        if (write_address == 6'd63 || quad_reg.last) begin
          full[write_buffer] <= 1'b1;
          count[write_buffer] <= 7'(write_address) + 7'd1;
          write_buffer <= !write_buffer;
          write_address <= '0;
        end else begin
          write_address <= write_address + 6'd1;
        end
      end
      read_pending <= issue;
      read_pending_buffer <= read_buffer;
      if (issue) begin
        if (7'(read_address) + 7'd1 == count[read_buffer]) begin
          full[read_buffer] <= 1'b0;
          read_buffer <= !read_buffer;
          read_address <= '0;
        end else begin
          read_address <= read_address + 6'd1;
        end
      end
    end
  end

  assign macro_wdata = 256'(quad_reg);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      macro_we[b] = quad_reg_valid && (write_buffer == 1'(b));
      macro_ce[b] = macro_we[b] || (issue && read_buffer == 1'(b));
      macro_addr[b] = macro_we[b] ? write_address : read_address;
    end
  end

  fse_sram_64x256 u_buf0 (
    .clk(clk_quarter),
    .ce(macro_ce[0]),
    .we(macro_we[0]),
    .addr(macro_addr[0]),
    .wdata(macro_wdata),
    .rdata(macro_rdata[0])
  );

  fse_sram_64x256 u_buf1 (
    .clk(clk_quarter),
    .ce(macro_ce[1]),
    .we(macro_we[1]),
    .addr(macro_addr[1]),
    .wdata(macro_wdata),
    .rdata(macro_rdata[1])
  );

  assign read_entry = macro_rdata[read_pending_buffer][ENTRY_BITS-1:0];

  // Output and skid registers
  always_ff @(posedge clk_quarter) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_entry <= '0;
      skid_valid <= 1'b0;
      skid_entry <= '0;
      done_toggle <= 1'b0;
    end else begin
      if (accept && out_entry.last)
        done_toggle <= !done_toggle;
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      if (out_free) begin
        if (skid_valid) begin
          out_entry <= skid_entry;
          if (read_pending)
            skid_entry <= read_entry;
        end else if (read_pending) begin
          out_entry <= read_entry;
        end
      end else if (read_pending) begin
        skid_entry <= read_entry;
      end
    end
  end

  // Port reset
  // The asserted reset forces pix_valid low before any clock edge. The synchronizer runs on
  // clk_quarter, so its release is timed like every other stream output.
  fse_reset_sync u_port_reset (
    .clk(clk_quarter),
    .rst_in_n(rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(port_enable)
  );

  assign pix_valid = out_valid && port_enable;
  assign pix_data = out_entry.data;
  assign pix_sof = out_entry.sof;
  assign pix_eol = out_entry.eol;
  assign stream_valid = out_valid;

  // Checks
  write_has_room: assert property (@(posedge clk_quarter) disable iff (rst) quad_reg_valid |-> !full[write_buffer])
    else $error("quad register written into a full output buffer");

  stream_holds: assert property (@(posedge clk_quarter) disable iff (rst)
      pix_valid && !pix_ready |=> pix_valid && $stable(pix_data) && $stable(pix_sof) && $stable(pix_eol))
    else $error("pixel stream changed while pix_ready was low");

  pix_low_in_reset: assert property (@(posedge clk) !port_enable |-> !pix_valid)
    else $error("pix_valid high while the core reset is asserted");

endmodule
