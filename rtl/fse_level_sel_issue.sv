// Issue stage of one lane
// Pixels wait in a short queue, then one at a time in the issue register. There we
// compare the pixel's words with the lane's slot tags, send a request for each missing
// word once its slot is free (one word per target a cycle), and hand the descriptor to
// the lane when every word is tagged. Reference counts follow the lane's consumes, so a
// slot is overwritten only when no waiting pixel of the lane still reads it.
module fse_level_sel_issue
  import fse_pkg::*;
#(
  parameter int DEPTH = 6
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             frame_start,
  input  logic             push,
  input  logic [76:0]      push_entry,
  output logic             full,
  output logic             pending,
  output logic [11:0]      pending_row,
  output bank_req_t [3:0]  req,
  output logic             desc_valid,
  output pixel_desc_t      desc,
  input  logic             desc_ready,
  output logic [23:0]      slot_clear,
  input  logic             consume,
  input  logic [23:0]      consume_slots
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int SLOTS = 2 * NUM_PORTS;

  typedef struct packed {
    logic [9:0] u0;
    logic [3:0] fu;
    logic       u_step;
    logic [9:0] v0;
    logic [3:0] fv;
    logic       v_step;
  } base_pos_t;

  typedef struct packed {
    logic [8:0] u0;
    logic [3:0] fu;
    logic       u_step;
    logic [8:0] v0;
    logic [3:0] fv;
    logic       v_step;
  } coarse_pos_t;

  // The entry layout must match the one fse_level_sel packs into push_entry.
  typedef struct packed {
    logic [11:0] row;
    logic [1:0]  ring;
    logic [4:0]  blend;
    base_pos_t   base;
    coarse_pos_t coarse;
  } pixel_entry_t;

  // Words of a pixel, by view (level, row parity, word parity) within its ring. A tag
  // is row v >> 1 above word address >> 1, because the slot already fixes both low bits.
  typedef struct packed {
    logic [1:0][9:0] u0;
    logic [1:0]      u_step;
    logic [1:0][9:0] v0;
    logic [1:0]      v_step;
  } texels_t;

  function automatic texels_t texels(input base_pos_t base, input coarse_pos_t coarse);
    texels_t position;
    position.u0 = {{1'b0, coarse.u0}, base.u0};
    position.u_step = {coarse.u_step, base.u_step};
    position.v0 = {{1'b0, coarse.v0}, base.v0};
    position.v_step = {coarse.v_step, base.v_step};
    return position;
  endfunction

  function automatic logic [7:0] views_needed(input texels_t position);
    logic [7:0] needed;
    logic       straddle;
    logic [1:0] need_word;
    logic [1:0] need_row;
    for (int l = 0; l < 2; l++) begin
      straddle = position.u_step[l] && (position.u0[l][1:0] == 2'b11);
      need_word[0] = !position.u0[l][2] || straddle;
      need_word[1] = position.u0[l][2] || straddle;
      need_row[0] = !position.v0[l][0] || position.v_step[l];
      need_row[1] = position.v0[l][0] || position.v_step[l];
      for (int p = 0; p < 2; p++) begin
        for (int q = 0; q < 2; q++) begin
          needed[l*4+p*2+q] = need_row[p] && need_word[q];
        end
      end
    end
    return needed;
  endfunction

  function automatic logic [7:0][15:0] views_tag(input texels_t position);
    logic [7:0][15:0] tags;
    logic [1:0][6:0]  word_high;
    logic [1:0][8:0]  row_high;
    for (int l = 0; l < 2; l++) begin
      word_high[1] = position.u0[l][9:3];
      word_high[0] = position.u0[l][9:3] + 7'(position.u0[l][2]);
      row_high[1] = position.v0[l][9:1];
      row_high[0] = position.v0[l][9:1] + 9'(position.v0[l][0]);
      for (int p = 0; p < 2; p++) begin
        for (int q = 0; q < 2; q++) begin
          tags[l*4+p*2+q] = {row_high[p], word_high[q]};
        end
      end
    end
    return tags;
  endfunction

  function automatic level_desc_t level_fields(input logic [2:0] u0, input logic [3:0] fu,
                                               input logic u_step, input logic v0_parity,
                                               input logic [3:0] fv, input logic v_step);
    level_desc_t fields;
    fields.fu = fu;
    fields.fv = fv;
    fields.u0_texel = u0[1:0];
    fields.u1_texel = u0[1:0] + 2'(u_step);
    fields.u0_slot = u0[2];
    fields.u1_slot = u0[2] ^ (u_step && (u0[1:0] == 2'b11));
    fields.v0_parity = v0_parity;
    fields.v1_parity = v0_parity ^ v_step;
    return fields;
  endfunction

  // Pixel queue
  pixel_entry_t                 queue [DEPTH];
  logic [POINTER_BITS-1:0]      write_pointer;
  logic [POINTER_BITS-1:0]      read_pointer;
  logic [COUNT_BITS-1:0]        count;
  logic [COUNT_BITS-1:0]        count_next;
  logic                         queue_empty;
  logic                         pop;
  pixel_entry_t                 head;

  assign queue_empty = (count == '0);

  always_comb begin
    head = queue[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_pointer == POINTER_BITS'(e)) begin
        head = queue[e];
      end
    end
  end
  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      full <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      full <= (count_next == COUNT_BITS'(DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < DEPTH; e++) begin
        queue[e] <= '0;
      end
    end else if (push) begin
      queue[write_pointer] <= push_entry;
    end
  end

  // Issue register
  logic         current_valid;
  pixel_entry_t current;
  logic [7:0]   current_hit;
  logic [7:0]   current_needed;
  logic [7:0][15:0] current_tag;
  logic [7:0][15:0] head_tag;
  logic [7:0]       head_needed;

  assign current_tag = views_tag(texels(current.base, current.coarse));
  assign head_tag = views_tag(texels(head.base, head.coarse));
  assign head_needed = views_needed(texels(head.base, head.coarse));

  // Slot state
  logic [SLOTS-1:0][15:0] tag;
  logic [SLOTS-1:0]       tag_valid;
  logic [SLOTS-1:0][4:0]  references;
  logic [SLOTS-1:0]       unreferenced;
  logic [SLOTS-1:0]       outstanding;

  // Slots of the current pixel's ring
  logic [7:0]       ring_unreferenced;
  logic [7:0]       ring_outstanding;
  logic [7:0]       ring_bank_bit;
  logic [7:0][15:0] head_ring_tag;
  logic [7:0]       head_ring_valid;

  function automatic logic [7:0] ring_bits(input logic [SLOTS-1:0] bits, input logic [1:0] ring);
    case (ring)
      2'd0: return bits[7:0];
      2'd1: return bits[15:8];
      default: return bits[23:16];
    endcase
  endfunction

  function automatic logic [7:0][15:0] ring_tags(input logic [SLOTS-1:0][15:0] tags, input logic [1:0] ring);
    case (ring)
      2'd0: return tags[7:0];
      2'd1: return tags[15:8];
      default: return tags[23:16];
    endcase
  endfunction

  logic [7:0][15:0] current_ring_tag;

  assign ring_unreferenced = ring_bits(unreferenced, current.ring);
  assign ring_outstanding = ring_bits(outstanding, current.ring);
  assign current_ring_tag = ring_tags(tag, current.ring);
  assign head_ring_tag = ring_tags(tag, head.ring);
  assign head_ring_valid = ring_bits(tag_valid, head.ring);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      ring_bank_bit[j] = current_ring_tag[j][7];
    end
  end

  // Requests
  // A base port is shared by the banks of rows v and v+2, so a request waits while the
  // port has a word of the other bank outstanding. Words of one port go out one a
  // cycle, even parity first.
  logic [7:0] candidate;
  logic [7:0] request_view;
  logic [3:0] port_request;
  logic [3:0] port_parity;
  logic [1:0] other_bank_busy;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      other_bank_busy[p] = 1'b0;
      for (int q = 0; q < 2; q++) begin
        if (ring_outstanding[p*2+q] && ring_bank_bit[p*2+q] != current_tag[p*2][7]) begin
          other_bank_busy[p] = 1'b1;
        end
      end
    end
    for (int j = 0; j < 8; j++) begin
      candidate[j] = current_valid && current_needed[j] && !current_hit[j] && ring_unreferenced[j]
                     && (j >= 4 || !other_bank_busy[j/2]);
    end
    for (int port = 0; port < 4; port++) begin
      request_view[port*2] = candidate[port*2];
      request_view[port*2+1] = candidate[port*2+1] && !candidate[port*2];
      port_request[port] = candidate[port*2] || candidate[port*2+1];
      port_parity[port] = !candidate[port*2];
    end
  end

  logic [SLOTS-1:0] request_slot;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      request_slot[s] = request_view[s%8] && (current.ring == 2'(s/8));
    end
  end

  // Completion
  logic       complete;
  logic       load;
  logic [7:0] head_hit;
  logic       same_ring;

  assign complete = current_valid && (!desc_valid || desc_ready)
                    && ((current_needed & ~current_hit & ~request_view) == 8'd0);
  assign load = !current_valid || complete;
  assign pop = load && !queue_empty;
  assign same_ring = (current.ring == head.ring);

  // A slot written this cycle is compared with its new tag.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (request_view[j] && same_ring) begin
        head_hit[j] = (current_tag[j] == head_tag[j]);
      end else begin
        head_hit[j] = head_ring_valid[j] && (head_ring_tag[j] == head_tag[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      current_valid <= 1'b0;
      current <= '0;
      current_hit <= '0;
      current_needed <= '0;
    end else if (load) begin
      current_valid <= !queue_empty;
      current <= head;
      current_hit <= head_hit;
      current_needed <= head_needed;
    end else begin
      current_hit <= current_hit | request_view;
    end
  end

  assign pending = current_valid || !queue_empty;
  assign pending_row = current_valid ? current.row : head.row;

  // Slot tags and reference counts
  logic [SLOTS-1:0] increment;
  logic [SLOTS-1:0] decrement;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      increment[s] = complete && current_needed[s%8] && (current.ring == 2'(s/8));
      decrement[s] = consume && consume_slots[s];
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [4:0] count_up;
    logic [4:0] count_down;

    assign count_up = references[s] + 5'd1;
    assign count_down = references[s] - 5'd1;

    always_ff @(posedge clk) begin
      if (rst || frame_start) begin
        tag_valid[s] <= 1'b0;
        references[s] <= '0;
        unreferenced[s] <= 1'b1;
        outstanding[s] <= 1'b0;
      end else begin
        if (request_slot[s]) begin
          tag_valid[s] <= 1'b1;
        end
        if (increment[s] && !decrement[s]) begin
          references[s] <= count_up;
          unreferenced[s] <= 1'b0;
        end else if (decrement[s] && !increment[s]) begin
          references[s] <= count_down;
          unreferenced[s] <= (references[s] == 5'd1);
        end
        outstanding[s] <= request_slot[s] || (outstanding[s] && !decrement[s]);
      end
    end

    // Coarse rows stay below 512 and coarse words below 128, so those tags are two bits
    // shorter.
    if ((s % 8) >= 4) begin : g_coarse
      logic [13:0] stored;

      always_ff @(posedge clk) begin
        if (rst) begin
          stored <= '0;
        end else if (request_slot[s]) begin
          stored <= {current_tag[s%8][14:7], current_tag[s%8][5:0]};
        end
      end

      assign tag[s] = {1'b0, stored[13:6], 1'b0, stored[5:0]};
    end else begin : g_base
      always_ff @(posedge clk) begin
        if (rst) begin
          tag[s] <= '0;
        end else if (request_slot[s]) begin
          tag[s] <= current_tag[s%8];
        end
      end
    end
  end

  // Request and descriptor registers
  logic [4:0] ring_bank;
  logic       base_parity;
  logic       coarse_parity;

  assign ring_bank = 5'(current.ring) * 5'd6;
  assign base_parity = current.base.v0[0];
  assign coarse_parity = current.coarse.v0[0];

  // Port (level, parity) goes to target level * 2 when the parity is that of row v0.
  bank_req_t [3:0] port_word;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      port_word[port].valid = port_request[port];
      if (port < 2) begin
        port_word[port].bank = ring_bank + {3'b0, current_tag[port*2][7], 1'(port)};
        port_word[port].addr = {current_tag[port*2+int'(port_parity[port])][6:0], port_parity[port]};
      end else begin
        port_word[port].bank = ring_bank + 5'd4 + 5'(port % 2);
        port_word[port].addr = {current_tag[port*2][7], current_tag[port*2+int'(port_parity[port])][5:0],
                                port_parity[port]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      req <= '0;
      slot_clear <= '0;
    end else begin
      req[0] <= base_parity ? port_word[1] : port_word[0];
      req[1] <= base_parity ? port_word[0] : port_word[1];
      req[2] <= coarse_parity ? port_word[3] : port_word[2];
      req[3] <= coarse_parity ? port_word[2] : port_word[3];
      slot_clear <= request_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || frame_start) begin
      desc_valid <= 1'b0;
      desc <= '0;
    end else if (complete) begin
      desc_valid <= 1'b1;
      desc.ring <= current.ring;
      desc.blend <= current.blend;
      desc.level[0] <= level_fields(current.base.u0[2:0], current.base.fu, current.base.u_step,
                                    current.base.v0[0], current.base.fv, current.base.v_step);
      desc.level[1] <= level_fields(current.coarse.u0[2:0], current.coarse.fu,
                                    current.coarse.u_step, current.coarse.v0[0],
                                    current.coarse.fv, current.coarse.v_step);
    end else if (desc_ready) begin
      desc_valid <= 1'b0;
    end
  end

  // Checks
  for (genvar s = 0; s < SLOTS; s++) begin : g_check
    assert property (@(posedge clk) disable iff (rst || frame_start)
                     request_slot[s] |-> references[s] == 5'd0)
      else $error("request to slot %0d while %0d waiting pixels still reference its word",
                  s, references[s]);
    assert property (@(posedge clk) disable iff (rst || frame_start)
                     current_valid && current_needed[s%8] && current_hit[s%8]
                     && current.ring == 2'(s/8)
                     |-> tag_valid[s] && tag[s] == current_tag[s%8])
      else $error("pixel references slot %0d whose tag holds another word", s);
    assert property (@(posedge clk) disable iff (rst || frame_start)
                     decrement[s] |-> references[s] != 5'd0 || increment[s])
      else $error("consume of slot %0d that no pixel references", s);
    assert property (@(posedge clk) disable iff (rst || frame_start)
                     increment[s] |-> references[s] != 5'd31)
      else $error("reference count of slot %0d overflows", s);
    if ((s % 8) < 4) begin : g_port_check
      assert property (@(posedge clk) disable iff (rst || frame_start)
                       request_slot[s] |-> !(outstanding[s^1] && tag[s^1][7] != current_tag[s%8][7]))
        else $error("two banks outstanding on base port %0d", s / 2);
    end
  end

  assert property (@(posedge clk) disable iff (rst || frame_start) push |-> !full)
    else $error("pixel queue overflow");

endmodule
