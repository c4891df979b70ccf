// Bank slice of one ring bank
//
// Each lane has a two-entry request queue here. The arbiter grants one SRAM access a
// cycle, and the grant drives the SRAM pins in the cycle it is made. Every queued read
// carries its rank, the number of queued reads that arrived in earlier cycles, so the
// oldest queue heads are registered flags and the grant only picks the lowest lane
// among them. A fill write is held for two core cycles by the capture register beside
// the fill unit, so the bank keeps no copy: the write takes its first cycle when its
// stream is urgent or no read waits, and its second cycle in any case.
module fse_bank
  import fse_pkg::*;
#(
  parameter int NUM_LANES = 4,
  parameter int BANK_ID = 0
) (
  input  logic                           clk,
  input  logic                           rst,
  input  bank_req_t [NUM_LANES-1:0][3:0] req,
  input  fill_wr_t                       wr,
  input  logic                           urgent,
  output bank_ret_t                      ret,
  output logic [1:0]                     pending,
  output logic                           row_done,
  output logic                           row_done_half
);

  localparam bit COARSE = (BANK_ID % 6) >= 4;
  localparam int FIRST_TARGET = COARSE ? 2 : 0;
  localparam int READ_ENTRIES = 2 * NUM_LANES;
  localparam int RANK_BITS = $clog2(READ_ENTRIES);
  localparam int COUNT_BITS = $clog2(READ_ENTRIES + 1);

  logic [NUM_LANES-1:0]                     arrive;
  logic [NUM_LANES-1:0][7:0]                arrive_addr;

  logic [NUM_LANES-1:0][1:0]                queue_valid;
  logic [NUM_LANES-1:0][1:0][7:0]           queue_addr;
  logic [NUM_LANES-1:0][1:0][RANK_BITS-1:0] queue_rank;
  logic [NUM_LANES-1:0]                     oldest;
  logic [NUM_LANES-1:0]                     first_oldest;

  logic [NUM_LANES-1:0][1:0]                queue_valid_next;
  logic [NUM_LANES-1:0][1:0][7:0]           queue_addr_next;
  logic [NUM_LANES-1:0][1:0][RANK_BITS-1:0] queue_rank_next;
  logic [NUM_LANES-1:0]                     oldest_next;

  logic                                     write_arrive;
  logic                                     write_late;

  logic                                     head_present;
  logic                                     write_pending;
  logic                                     write_due;
  logic                                     write_grant;
  logic [NUM_LANES-1:0]                     read_grant;
  logic                                     read_pop;
  logic [7:0]                               read_addr;

  logic                                     sram_ce;
  logic                                     sram_we;
  logic [7:0]                               sram_addr;
  logic [WORD_BITS-1:0]                     sram_wdata;
  logic [WORD_BITS-1:0]                     sram_rdata;

  logic                                     issue_valid;
  logic [1:0]                               issue_lane;
  logic                                     issue_parity;
  logic [1:0]                               grant_lane;
  logic                                     ret_valid;
  logic [1:0]                               ret_lane;
  logic                                     ret_parity;
  logic [WORD_BITS-1:0]                     ret_data;

  // Requests for this bank
  // Targets 0 and 1 carry base rows and targets 2 and 3 coarse rows, so a bank
  // looks at two of them.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_take
    bank_req_t first;
    bank_req_t second;
    logic first_hit;
    logic second_hit;

    assign first = req[lane][FIRST_TARGET];
    assign second = req[lane][FIRST_TARGET+1];
    assign first_hit = first.valid && first.bank == 5'(BANK_ID);
    assign second_hit = second.valid && second.bank == 5'(BANK_ID);
    assign arrive[lane] = first_hit || second_hit;
    assign arrive_addr[lane] = first_hit ? first.addr : second.addr;

    assert property (@(posedge clk) disable iff (rst) !(first_hit && second_hit))
      else $error("bank %0d: lane %0d sent two requests in one cycle", BANK_ID, lane);

    assert property (@(posedge clk) disable iff (rst)
                     !(arrive[lane] && queue_valid[lane][1] && !read_grant[lane]))
      else $error("bank %0d: request queue of lane %0d overflowed", BANK_ID, lane);
  end

  // Arbiter
  // Oldest heads share rank 0 when they arrived together, and the lowest lane wins.
  always_comb begin
    logic taken;

    taken = 1'b0;
    head_present = 1'b0;
    read_addr = '0;
    grant_lane = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      first_oldest[lane] = oldest[lane] && !taken;
      taken = taken || oldest[lane];
      head_present = head_present | queue_valid[lane][0];
      read_addr = read_addr | (queue_addr[lane][0] & {8{first_oldest[lane]}});
      grant_lane = grant_lane | (2'(lane) & {2{first_oldest[lane]}});
    end
  end

  assign write_arrive = wr.valid && wr.bank == 5'(BANK_ID);
  assign write_pending = write_arrive || write_late;
  assign write_due = write_late;
  assign write_grant = write_pending && (urgent || write_due || !head_present);
  assign read_pop = head_present && !(write_pending && (urgent || write_due));
  assign read_grant = first_oldest & {NUM_LANES{read_pop}};

  // SRAM pins straight from the grant
  assign sram_ce = write_pending || head_present;
  assign sram_we = write_grant;
  assign sram_addr = write_grant ? wr.addr : read_addr;
  assign sram_wdata = wr.data;

  fse_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Queue update
  // A read's rank counts the queued reads that arrived in earlier cycles, so reads
  // that arrive together share a rank and the arbiter takes the lower lane first.
  // Granting a read of rank 0 moves every read of a later cycle up one rank. The
  // request bus only steers a new read into its queue, and its rank and oldest flag
  // come from the kept reads alone.
  always_comb begin
    logic [COUNT_BITS-1:0] queued;
    logic [COUNT_BITS-1:0] kept_reads;

    queued = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      queued = queued + COUNT_BITS'(queue_valid[lane][0]) + COUNT_BITS'(queue_valid[lane][1]);
    end
    kept_reads = queued - COUNT_BITS'(read_pop);

    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (read_grant[lane]) begin
        queue_valid_next[lane] = {1'b0, queue_valid[lane][1]};
        queue_addr_next[lane] = {queue_addr[lane][1], queue_addr[lane][1]};
        queue_rank_next[lane] = {queue_rank[lane][1], queue_rank[lane][1]};
        oldest_next[lane] = queue_valid[lane][1] && queue_rank[lane][1] == RANK_BITS'(1);
      end else begin
        queue_valid_next[lane] = queue_valid[lane];
        queue_addr_next[lane] = queue_addr[lane];
        queue_rank_next[lane] = queue_rank[lane];
        oldest_next[lane] = queue_valid[lane][0]
                            && (queue_rank[lane][0] == '0 || (read_pop && queue_rank[lane][0] == RANK_BITS'(1)));
      end
      for (int entry = 0; entry < 2; entry++) begin
        if (read_pop && queue_rank_next[lane][entry] != '0) begin
          queue_rank_next[lane][entry] = queue_rank_next[lane][entry] - 1'b1;
        end
      end

      if (arrive[lane]) begin
        if (queue_valid_next[lane][0]) begin
          queue_valid_next[lane][1] = 1'b1;
          queue_addr_next[lane][1] = arrive_addr[lane];
          queue_rank_next[lane][1] = RANK_BITS'(kept_reads);
        end else begin
          queue_valid_next[lane][0] = 1'b1;
          queue_addr_next[lane][0] = arrive_addr[lane];
          queue_rank_next[lane][0] = RANK_BITS'(kept_reads);
          oldest_next[lane] = kept_reads == '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
      oldest <= '0;
    end else begin
      queue_valid <= queue_valid_next;
      oldest <= oldest_next;
    end
  end

  always_ff @(posedge clk) begin
    queue_addr <= queue_addr_next;
    queue_rank <= queue_rank_next;
  end

  // Fill write
  always_ff @(posedge clk) begin
    if (rst) begin
      write_late <= 1'b0;
    end else begin
      write_late <= write_arrive && !write_grant;
    end
  end

  // Row completion
  always_ff @(posedge clk) begin
    if (rst) begin
      row_done <= 1'b0;
      row_done_half <= 1'b0;
    end else begin
      row_done <= write_grant && wr.last;
      row_done_half <= wr.addr[7];
    end
  end

  // Read return
  // The read data register loads every cycle, because ret_valid qualifies it.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      issue_lane <= '0;
      issue_parity <= 1'b0;
      ret_valid <= 1'b0;
      ret_lane <= '0;
      ret_parity <= 1'b0;
    end else begin
      issue_valid <= read_pop;
      issue_lane <= grant_lane;
      issue_parity <= read_addr[0];
      ret_valid <= issue_valid;
      ret_lane <= issue_lane;
      ret_parity <= issue_parity;
    end
  end

  always_ff @(posedge clk) begin
    ret_data <= sram_rdata;
  end

  assign ret = {ret_valid, ret_lane, ret_parity, ret_data};

  // Reads queued or arriving, per slot half
  always_comb begin
    logic [1:0] half;

    half = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int entry = 0; entry < 2; entry++) begin
        if (queue_valid[lane][entry]) begin
          half[queue_addr[lane][entry][7]] = 1'b1;
        end
      end
      if (arrive[lane]) begin
        half[arrive_addr[lane][7]] = 1'b1;
      end
    end
    pending = COARSE ? half : {1'b0, |half};
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst) sram_ce == (write_grant || read_pop))
    else $error("bank %0d: SRAM enable differs from the grant", BANK_ID);

  assert property (@(posedge clk) disable iff (rst) !(write_grant && read_pop) && (read_grant & (read_grant - 1'b1)) == '0)
    else $error("bank %0d: more than one grant in a cycle", BANK_ID);

  assert property (@(posedge clk) disable iff (rst) (|oldest) == head_present)
    else $error("bank %0d: queued reads but no oldest queue head", BANK_ID);

  assert property (@(posedge clk) disable iff (rst) !(write_arrive && write_late))
    else $error("bank %0d: fill write arrived while the previous one still waited", BANK_ID);

  // An urgent fill write that arrives in the grant cycle is contention too.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (rst)
                     read_grant[lane] || (write_arrive && urgent)
                     || !$past(arrive == NUM_LANES'(1 << lane) && queue_valid == '0 && !write_pending && !rst))
      else $error("bank %0d: uncontended request of lane %0d was not granted the next cycle", BANK_ID, lane);
  end

endmodule
