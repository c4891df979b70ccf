// Bank 1 miter from one arbitrary power-up state, through the first reset
// Before the core reset has acted, the mutant can write a word that the design only reads,
// so the two SRAMs can differ in a word or two. We watch one word at a constant address and
// show that the outputs agree from the first reset on, given that every read of that word
// after the reset was preceded by a write of it.
module mutant_104_power_bank
  import fse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  bank_req_t [2:0][3:0] req,
  input  fill_wr_t             wr,
  input  logic                 urgent,
  input  logic                 slot_valid,
  input  logic [7:0]           word_bound,
  output logic                 assume_ok,
  output logic                 assume_written,
  output logic                 assert_outputs,
  output logic                 assert_ok
);

  bank_ret_t  design_ret;
  logic [1:0] design_pending;
  logic       design_row_done;
  logic       design_row_done_half;
  bank_ret_t  mutant_ret;
  logic [1:0] mutant_pending;
  logic       mutant_row_done;
  logic       mutant_row_done_half;

  fse_bank #(
    .NUM_LANES(3),
    .BANK_ID(1)
  ) u_design (
    .clk(clk),
    .rst(rst),
    .req(req),
    .wr(wr),
    .urgent(urgent),
    .ret(design_ret),
    .pending(design_pending),
    .row_done(design_row_done),
    .row_done_half(design_row_done_half)
  );

  fse_bank_mutant #(
    .NUM_LANES(3),
    .BANK_ID(1)
  ) u_mutant (
    .clk(clk),
    .rst(rst),
    .req(req),
    .wr(wr),
    .urgent(urgent),
    .ret(mutant_ret),
    .pending(mutant_pending),
    .row_done(mutant_row_done),
    .row_done_half(mutant_row_done_half)
  );

  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  // Watched word
  // The address is any value, fixed for the whole trace.
  logic [7:0] watch;

  always_ff @(posedge clk)
    watch <= watch;

  // Reset seen, and watched word written since the last reset cycle
  // A later reset can meet a fill write in its first cycle as the power-up state can, so
  // written is cleared by every reset.
  logic reset_seen = 1'b0;
  logic written = 1'b0;
  logic after_reset;

  assign after_reset = reset_seen && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      written <= 1'b0;
    end else if (reset_seen && u_design.write_grant && wr.addr == watch) begin
      written <= 1'b1;
    end
  end

  // Reads of the watched word, followed to the return
  logic watched_issue = 1'b0;
  logic watched_return = 1'b0;

  always_ff @(posedge clk) begin
    watched_issue <= after_reset && u_design.read_pop && u_design.read_addr == watch;
    watched_return <= watched_issue;
  end

  // One start state
  logic state_equal;
  logic memory_equal;

  assign state_equal = u_design.queue_valid == u_mutant.queue_valid
                       && u_design.queue_addr == u_mutant.queue_addr
                       && u_design.queue_rank == u_mutant.queue_rank
                       && u_design.oldest == u_mutant.oldest
                       && u_design.write_late == u_mutant.write_late
                       && u_design.row_done == u_mutant.row_done
                       && u_design.row_done_half == u_mutant.row_done_half
                       && u_design.issue_valid == u_mutant.issue_valid
                       && u_design.issue_lane == u_mutant.issue_lane
                       && u_design.issue_parity == u_mutant.issue_parity
                       && u_design.ret_valid == u_mutant.ret_valid
                       && u_design.ret_lane == u_mutant.ret_lane
                       && u_design.ret_parity == u_mutant.ret_parity;
  assign memory_equal = u_design.u_sram.u_macro.word == u_mutant.u_sram.u_macro.word
                        && u_design.u_sram.u_macro.rd_out == u_mutant.u_sram.u_macro.rd_out
                        && u_design.ret_data == u_mutant.ret_data;

  // Inputs after the reset
  // After the reset, no fill write reaches bank 1 while it has a read queued or arriving
  // (write-side lemma F). A read arrives at bank 1 only while slot 1 of stream 0 is VALID
  // (selector and sequencer lemma R1), with a word address at most word_bound, which is
  // ((width - 1) >> 2) of ring 0 at the frame start (selector lemma of these proofs).
  // slot_valid and word_bound stand for the sequencer's slot state and that bound.
  logic arrivals_ok;

  always_comb begin
    arrivals_ok = 1'b1;
    for (int lane = 0; lane < 3; lane++) begin
      for (int target = 0; target < 2; target++) begin
        if (req[lane][target].valid && req[lane][target].bank == 5'd1)
          arrivals_ok = arrivals_ok && slot_valid && req[lane][target].addr <= word_bound;
      end
    end
  end

  // Before the reset, bank 1's clock has at most one edge with rst low, the first one (clock
  // lemma of these proofs).
  assign assume_ok = (!first || (state_equal && memory_equal))
                     && (first || reset_seen || rst)
                     && u_design.u_sram.u_macro.watch_address == watch
                     && u_mutant.u_sram.u_macro.watch_address == watch
                     && (!after_reset || !(wr.valid && wr.bank == 5'd1 && design_pending[0]))
                     && (!after_reset || arrivals_ok);

  // A VALID slot 1 of stream 0 has had every word up to the bound written since the reset
  // (fill lemma of these proofs).
  assign assume_written = !after_reset || !(slot_valid && watch <= word_bound) || written;

  // Outputs from the first reset on
  // Read data counts when a return is valid, because the lanes load a word only then. A
  // return of another word is covered by another value of watch.
  logic outputs_equal;

  assign outputs_equal = design_ret.valid == mutant_ret.valid
                         && design_ret.lane == mutant_ret.lane
                         && design_ret.parity == mutant_ret.parity
                         && (!(design_ret.valid && watched_return) || design_ret.data == mutant_ret.data)
                         && design_pending == mutant_pending
                         && design_row_done == mutant_row_done
                         && design_row_done_half == mutant_row_done_half;

  // Helper invariants
  // The queue's address and rank fields are not reset, so they agree only where an entry is valid.
  logic pins_equal;
  logic control_equal;
  logic queue_written;

  assign control_equal = u_design.queue_valid == u_mutant.queue_valid
                         && u_design.oldest == u_mutant.oldest
                         && u_design.write_late == u_mutant.write_late
                         && u_design.issue_valid == u_mutant.issue_valid
                         && u_design.issue_lane == u_mutant.issue_lane
                         && u_design.issue_parity == u_mutant.issue_parity;

  assign pins_equal = u_design.sram_ce == u_mutant.sram_ce
                      && u_design.sram_we == u_mutant.sram_we
                      && u_design.sram_addr == u_mutant.sram_addr
                      && u_design.sram_wdata == u_mutant.sram_wdata;

  // A pop with no oldest flag would read word 0, so with any read queued word 0 has been
  // written too. Every arrival found a VALID slot, whose words from 0 up are written.
  always_comb begin
    queue_written = !(u_design.read_pop && u_design.read_addr == watch) || written;
    queue_written = queue_written && (u_design.queue_valid == '0 || watch != '0 || written);
    for (int lane = 0; lane < 3; lane++) begin
      queue_written = queue_written && (!u_design.oldest[lane] || u_design.queue_valid[lane][0]);
      for (int entry = 0; entry < 2; entry++) begin
        if (u_design.queue_valid[lane][entry]) begin
          queue_written = queue_written
                          && u_design.queue_addr[lane][entry] == u_mutant.queue_addr[lane][entry]
                          && u_design.queue_rank[lane][entry] == u_mutant.queue_rank[lane][entry]
                          && (u_design.queue_addr[lane][entry] != watch || written);
        end
      end
    end
  end

  // Outputs before the reset
  // The returns agree, so the lanes load equal words. row_done and row_done_half can differ
  // in the cycle of the first reset edge, where the sequencer, which reads them, is in reset.
  logic early_equal;

  assign early_equal = design_ret.valid == mutant_ret.valid
                       && design_ret.lane == mutant_ret.lane
                       && design_ret.parity == mutant_ret.parity
                       && (!design_ret.valid || design_ret.data == mutant_ret.data)
                       && design_pending == mutant_pending
                       && (rst || (design_row_done == mutant_row_done
                                   && design_row_done_half == mutant_row_done_half));

  assign assert_outputs = reset_seen ? outputs_equal : early_equal;

  assign assert_ok = !reset_seen
                     || ((rst || pins_equal) && control_equal && queue_written
                         && (!written || u_design.u_sram.u_macro.word == u_mutant.u_sram.u_macro.word)
                         && (!watched_issue || u_design.u_sram.u_macro.rd_out == u_mutant.u_sram.u_macro.rd_out)
                         && (!watched_return || u_design.ret_data == u_mutant.ret_data));

endmodule
