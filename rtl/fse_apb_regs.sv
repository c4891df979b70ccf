// APB4 register file with the shadow configuration, status and interrupt.
// Transfers have no wait states, except while the reset synchronizer holds pready low for two
// edges after rst_apb_n rises. Read data and the error response are registered at the end of the
// setup phase, because the port budget leaves no time for a path from apb_paddr to apb_prdata.
module fse_apb_regs
  import fse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  output logic        rst,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  output cfg_t        shadow,
  output logic        commit,
  input  logic        commit_pending,
  input  logic        commit_queued,
  input  logic        status_update,
  input  logic [5:0]  status_events,
  input  logic [15:0] status_frame_count,
  input  logic [15:0] status_underflow_count,
  input  logic        status_core_reset,
  input  logic        status_locked,
  input  logic        status_active_enable,
  input  logic        status_frame_busy
);

  localparam logic [31:0] ID_VALUE = 32'h4653_4501;

  // Word offsets
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_COMMIT = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] ADDR_FRAME_COUNT = 10'h006;
  localparam logic [9:0] ADDR_UNDERFLOW_COUNT = 10'h007;
  localparam logic [9:0] ADDR_FRAME_SIZE = 10'h008;
  localparam logic [9:0] ADDR_GAZE = 10'h009;
  localparam logic [9:0] ADDR_FOVEA_RADIUS_SQ = 10'h00A;
  localparam logic [9:0] ADDR_MIDDLE_RADIUS_SQ = 10'h00B;

  // Ring registers, word offset within the ring block
  localparam logic [3:0] RING_ORIGIN = 4'h0;
  localparam logic [3:0] RING_SIZE = 4'h1;
  localparam logic [3:0] RING_BASE_ADDR_LO = 4'h2;
  localparam logic [3:0] RING_BASE_ADDR_HI = 4'h3;
  localparam logic [3:0] RING_COARSE_ADDR_LO = 4'h4;
  localparam logic [3:0] RING_COARSE_ADDR_HI = 4'h5;
  localparam logic [3:0] RING_PITCH = 4'h6;
  localparam logic [3:0] RING_BAND_START = 4'h7;
  localparam logic [3:0] RING_BAND_SCALE = 4'h8;

  logic        rst_sync_n;
  logic [9:0]  word;
  logic        setup;
  logic        respond;
  logic        write;
  logic        ring_hit;
  logic [1:0]  ring;
  logic [3:0]  ring_word;
  logic        mapped;
  logic [31:0] read_value;
  logic [31:0] write_value;
  logic [31:0] write_mask;
  logic [5:0]  irq_status;
  logic [5:0]  irq_enable;
  logic [15:0] frame_count;
  logic [15:0] underflow_count;

  // Reset
  fse_reset_sync #(
    .STAGES(2)
  ) u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_sync_n)
  );

  assign rst = !rst_sync_n;
  assign pready = rst_sync_n;

  // Decode
  assign word = paddr[11:2];
  assign ring = word[5:4] - 2'd1;
  assign ring_word = word[3:0];
  assign ring_hit = (word[9:6] == '0) && (word[5:4] != 2'd0) && (ring_word <= RING_BAND_SCALE);
  assign mapped = ring_hit || (word <= ADDR_MIDDLE_RADIUS_SQ);
  assign setup = psel && !penable;
  assign write = psel && penable && pready && pwrite && mapped;

  always_comb begin
    for (int i = 0; i < 4; i++)
      write_mask[8*i +: 8] = {8{pstrb[i]}};
  end

  // Register images
  always_comb begin
    read_value = '0;
    if (ring_hit) begin
      for (int k = 0; k < NUM_RINGS; k++) begin
        if (ring == 2'(k)) begin
          case (ring_word)
            RING_ORIGIN: begin
              read_value[11:0] = shadow.ring[k].origin_x;
              read_value[27:16] = shadow.ring[k].origin_y;
            end
            RING_SIZE: begin
              read_value[10:0] = shadow.ring[k].width;
              read_value[26:16] = shadow.ring[k].height;
            end
            RING_BASE_ADDR_LO: read_value[31:12] = shadow.ring[k].base_addr[19:0];
            RING_BASE_ADDR_HI: read_value[7:0] = shadow.ring[k].base_addr[27:20];
            RING_COARSE_ADDR_LO: read_value[31:12] = shadow.ring[k].coarse_addr[19:0];
            RING_COARSE_ADDR_HI: read_value[7:0] = shadow.ring[k].coarse_addr[27:20];
            RING_PITCH: begin
              read_value[7:0] = shadow.ring[k].base_pitch;
              read_value[23:16] = shadow.ring[k].coarse_pitch;
            end
            RING_BAND_START: read_value[24:0] = shadow.ring[k].band_start;
            RING_BAND_SCALE: read_value[15:0] = shadow.ring[k].band_scale;
            default: ;
          endcase
        end
      end
    end else begin
      case (word)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_CTRL: read_value[0] = shadow.enable;
        ADDR_COMMIT: read_value[1:0] = {commit_queued, commit_pending};
        ADDR_STATUS: read_value[3:0] = {status_frame_busy, status_active_enable, status_locked, status_core_reset};
        ADDR_IRQ_STATUS: read_value[5:0] = irq_status;
        ADDR_IRQ_ENABLE: read_value[5:0] = irq_enable;
        ADDR_FRAME_COUNT: read_value[15:0] = frame_count;
        ADDR_UNDERFLOW_COUNT: read_value[15:0] = underflow_count;
        ADDR_FRAME_SIZE: begin
          read_value[11:0] = shadow.frame_width;
          read_value[27:16] = shadow.frame_height;
        end
        ADDR_GAZE: begin
          read_value[11:0] = shadow.gaze_x;
          read_value[27:16] = shadow.gaze_y;
        end
        ADDR_FOVEA_RADIUS_SQ: read_value[24:0] = shadow.fovea_radius_sq;
        ADDR_MIDDLE_RADIUS_SQ: read_value[24:0] = shadow.middle_radius_sq;
        default: ;
      endcase
    end
  end

  // Writes merge the strobed bytes into the current image of the addressed register.
  assign write_value = (read_value & ~write_mask) | (pwdata & write_mask);

  // Shadow set
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow <= '0;
    end else if (write) begin
      if (ring_hit) begin
        for (int k = 0; k < NUM_RINGS; k++) begin
          if (ring == 2'(k)) begin
            case (ring_word)
              RING_ORIGIN: begin
                shadow.ring[k].origin_x <= write_value[11:0];
                shadow.ring[k].origin_y <= write_value[27:16];
              end
              RING_SIZE: begin
                shadow.ring[k].width <= write_value[10:0];
                shadow.ring[k].height <= write_value[26:16];
              end
              RING_BASE_ADDR_LO: shadow.ring[k].base_addr[19:0] <= write_value[31:12];
              RING_BASE_ADDR_HI: shadow.ring[k].base_addr[27:20] <= write_value[7:0];
              RING_COARSE_ADDR_LO: shadow.ring[k].coarse_addr[19:0] <= write_value[31:12];
              RING_COARSE_ADDR_HI: shadow.ring[k].coarse_addr[27:20] <= write_value[7:0];
              RING_PITCH: begin
                shadow.ring[k].base_pitch <= write_value[7:0];
                shadow.ring[k].coarse_pitch <= write_value[23:16];
              end
              RING_BAND_START: shadow.ring[k].band_start <= write_value[24:0];
              RING_BAND_SCALE: shadow.ring[k].band_scale <= write_value[15:0];
              default: ;
            endcase
          end
        end
      end else begin
        case (word)
          ADDR_CTRL: shadow.enable <= write_value[0];
          ADDR_FRAME_SIZE: begin
            shadow.frame_width <= write_value[11:0];
            shadow.frame_height <= write_value[27:16];
          end
          ADDR_GAZE: begin
            shadow.gaze_x <= write_value[11:0];
            shadow.gaze_y <= write_value[27:16];
          end
          ADDR_FOVEA_RADIUS_SQ: shadow.fovea_radius_sq <= write_value[24:0];
          ADDR_MIDDLE_RADIUS_SQ: shadow.middle_radius_sq <= write_value[24:0];
          default: ;
        endcase
      end
    end
  end

  // Commit, interrupt and status
  // An event arriving in the cycle of a clearing write wins, so no interrupt is lost.
  // COMMIT reads back PENDING in bit 0, so the merged write value would commit again on a
  // write that leaves byte 0 unstrobed. Only a strobed 1 commits.
  assign commit = write && !ring_hit && (word == ADDR_COMMIT) && pstrb[0] && pwdata[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= '0;
      irq_status <= '0;
      frame_count <= '0;
      underflow_count <= '0;
    end else begin
      if (write && !ring_hit && (word == ADDR_IRQ_ENABLE))
        irq_enable <= write_value[5:0];
      if (write && !ring_hit && (word == ADDR_IRQ_STATUS))
        irq_status <= (irq_status & ~(pwdata[5:0] & write_mask[5:0])) | (status_update ? status_events : '0);
      else if (status_update)
        irq_status <= irq_status | status_events;
      if (status_update) begin
        frame_count <= status_frame_count;
        underflow_count <= status_underflow_count;
      end
    end
  end

  // Response
  // Loaded at the end of the setup phase and again in every wait state, and cleared otherwise.
  // These two registers have no reset: an access held by the synchronizer must complete with the
  // read image of the registers, and rst is still asserted at its last wait edge.
  assign respond = setup || (psel && !pready);

  always_ff @(posedge clk) begin
    prdata <= (respond && !pwrite && mapped) ? read_value : '0;
    pslverr <= respond && !mapped;
  end

  assign irq = rst_sync_n && ((irq_status & irq_enable) != '0);

endmodule
